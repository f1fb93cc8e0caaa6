// Power controller model for the lane rail handshake, with its checks
`timescale 1ns/1ps

module dcmp_tb_pwr_ctrl
  import dcmp_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic pwr_off_req,
  input  logic pwr_off_ack
);

  localparam int ACK_AFTER_RESET = 24;
  localparam int ACK_AFTER_POWER_UP = 64;

  logic ack_before = 0;
  int   low_edges = 0;
  bit   reset_acted = 0;
  int   since_release = -1;
  int   since_request_low = -1;
  bit   ack_expected_after_reset = 0;

  initial begin
    pwr_off_req = 0;
  end

  // the request moves at a time unrelated to either clock
  task automatic set_request(input logic value);
    #(0.05 + ($urandom % 997) / 997.0 * 3.1);
    pwr_off_req = value;
  endtask

  task automatic set_request_now(input logic value);
    pwr_off_req = value;
  endtask

  task automatic wait_ack(input logic value, input int limit);
    int waited = 0;
    while (pwr_off_ack !== value) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pwr_off_ack not %b within %0d cycles", value, limit));
        break;
      end
    end
  endtask

  // every chunk that has started must have all its lines written
  function automatic void check_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_beats_outstanding[lane] != 0) begin
        fail($sformatf("pwr_off_ack rose with %0d data beats outstanding on lane %0d", lane_beats_outstanding[lane], lane));
      end
    end
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (chunk_reads[chunk] > 0 && live_chunk(chunk) && (chunk_flags[chunk] & FLAG_FULL) != 0
          && request_cancel_cycle[chunk_request[chunk]] < 0 && chunk_written[chunk] != chunk_lines[chunk]) begin
        fail($sformatf("pwr_off_ack rose with chunk %0d at %0d of %0d lines", chunk, chunk_written[chunk], chunk_lines[chunk]));
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      low_edges++;
      since_release = 0;
      ack_before = 0;
      lanes_off = 0;
      if (low_edges >= 2) begin
        reset_acted = 1;
        if (pwr_off_ack) begin
          fail("pwr_off_ack high in reset");
        end
      end
    end else if (reset_acted) begin
      low_edges = 0;
      if (since_release == 0) begin
        ack_expected_after_reset = pwr_off_req;
      end
      since_release++;

      if (pwr_off_ack && !ack_before) begin
        if (!pwr_off_req) begin
          fail("pwr_off_ack rose without pwr_off_req");
        end
        if (!ack_expected_after_reset) begin
          check_drained();
        end
        ack_expected_after_reset = 0;
      end
      if (!pwr_off_ack && ack_before && pwr_off_req) begin
        fail("pwr_off_ack fell while pwr_off_req is high");
      end
      if (ack_expected_after_reset && since_release > ACK_AFTER_RESET) begin
        fail($sformatf("pwr_off_ack not raised within %0d cycles of reset with pwr_off_req high", ACK_AFTER_RESET));
        ack_expected_after_reset = 0;
      end

      if (pwr_off_ack && !pwr_off_req) begin
        since_request_low++;
        if (since_request_low == ACK_AFTER_POWER_UP) begin
          fail($sformatf("pwr_off_ack still high %0d cycles after pwr_off_req fell", ACK_AFTER_POWER_UP));
        end
      end else begin
        since_request_low = 0;
      end

      ack_before = pwr_off_ack;
      lanes_off = pwr_off_ack;
    end
  end

endmodule
