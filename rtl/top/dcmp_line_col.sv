// Column stage of the line path
// Each lane of the column lands its beats in its own two-beat queue, which
// backs the lane's two line credits. A grant from the root names one of the
// two lanes, and both beats of that lane's oldest line leave in this and the
// next cycle, straight from the queue to the merge register. The credit goes
// back to the lane as each beat leaves.
module dcmp_line_col #(
  parameter bit HAS_SOUTH = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lane_clear,

  input  logic [1:0]        line_valid,
  input  logic [1:0][271:0] line_beat,
  output logic [1:0]        line_credit,

  input  logic              grant_valid,
  input  logic              grant_south,

  output logic              out_valid,
  output logic [271:0]      out_beat,

  output logic [1:0]        ready_event,
  output logic [1:0]        first_event,
  output logic [1:0][4:0]   first_entry,
  output logic [1:0]        empty
);

  localparam int LANES = HAS_SOUTH ? 2 : 1;

  logic              send;
  logic              send_south;
  logic              second;
  logic              second_south;
  logic [1:0][271:0] head;
  logic              lane_rst_n;

  assign lane_rst_n = rst_n && !lane_clear;
  assign send = grant_valid || second;
  assign send_south = grant_valid ? grant_south : second_south;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    if (l < LANES) begin : g_queue
      logic [1:0] count;

      dcmp_fifo #(
        .WIDTH (272),
        .DEPTH (2)
      ) u_queue (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .push      (line_valid[l]),
        .push_data (line_beat[l]),
        .pop       (send && send_south == l[0]),
        .head      (head[l]),
        .count     (count)
      );

      assign empty[l] = count == '0;
    end else begin : g_none
      assign head[l] = '0;
      assign empty[l] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      second <= 1'b0;
      second_south <= 1'b0;
      line_credit <= '0;
      ready_event <= '0;
      first_event <= '0;
    end else begin
      second <= grant_valid;
      second_south <= grant_south;
      line_credit[0] <= send && !send_south;
      line_credit[1] <= send && send_south;
      for (int l = 0; l < 2; l++) begin
        ready_event[l] <= line_valid[l] && line_beat[l][271];
        first_event[l] <= line_valid[l] && !line_beat[l][271];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      first_entry[l] <= line_beat[l][260:256];
    end
  end

  assign out_valid = send;
  assign out_beat = head[send_south];

endmodule
