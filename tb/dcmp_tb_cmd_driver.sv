// Command driver: sends the case's commands in order, each after its waits
`timescale 1ns/1ps

module dcmp_tb_cmd_driver
  import dcmp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  typedef enum int {WAIT_EVENTS, WAIT_BEATS, WAIT_GAP, SEND} state_t;

  state_t state = WAIT_EVENTS;
  longint beat_base = 0;
  longint descriptor_base = 0;
  int gap = 0;
  bit first_after_reset = 0;
  bit sent_since_release = 0;
  longint shown_cycle = 0;

  initial begin
    cmd_valid = 0;
    cmd_data = '0;
  end

  function automatic void accepted(logic [255:0] record);
    longint when;
    when = cycle + 1;
    if (record[0] == 0) begin
      int request = requests_accepted;
      if (request >= request_count) begin
        fail("more submits than requests in the case");
      end else begin
        if (int'(record[15:8]) != int'(request_table[request][7:0])) begin
          fail($sformatf("submit %0d carries ID %02h, the case expects %02h", request, record[15:8], request_table[request][7:0]));
        end
        request_id[request] = int'(record[15:8]);
        request_accepted[request] = 1;
        request_accept_cycle[request] = when;
        requests_accepted++;
      end
    end else begin
      for (int request = 0; request < requests_accepted; request++) begin
        if (request_id[request] == int'(record[15:8]) && !request_completed[request]
            && !request_discarded[request] && request_cancel_cycle[request] < 0) begin
          request_cancel_cycle[request] = when;
        end
      end
    end

    // a command waiting at the release of reset goes in the first cycle of
    // cmd_ready, which must come within 8 cycles of the release
    if (first_after_reset && shown_cycle <= reset_release_cycle && when > reset_release_cycle + 9) begin
      fail($sformatf("first command after reset accepted in cycle %0d, after cycle %0d (reset released in cycle %0d)",
                     when, reset_release_cycle + 9, reset_release_cycle));
    end
    first_after_reset = 0;
    descriptor_base = descriptor_beats_in;
    commands_issued++;
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 0;
      if (state == SEND) begin
        state = WAIT_EVENTS;
      end
      first_after_reset = 1;
    end else if (commands_issued < command_count) begin
      logic [255:0] record;
      record = command_table[commands_issued];

      if (state == WAIT_EVENTS) begin
        int event_number;
        event_number = int'(record[199:192]);
        if (completions >= longint'(record[159:144]) && (event_number == 0 || events[event_number])
            && (!record[200] || descriptor_beats_in > descriptor_base)) begin
          beat_base = w_beats;
          state = WAIT_BEATS;
        end
      end
      if (state == WAIT_BEATS && w_beats - beat_base >= longint'(record[191:160])) begin
        gap = int'(record[143:128]);
        state = WAIT_GAP;
      end
      if (state == WAIT_GAP) begin
        if (gap == 0) begin
          state = SEND;
          shown_cycle = cycle;
        end else begin
          gap--;
        end
      end

      if (state == SEND) begin
        cmd_valid <= 1;
        cmd_data <= record[127:0];
        if (cmd_ready) begin
          accepted(record);
          state = WAIT_EVENTS;
        end
      end else begin
        cmd_valid <= 0;
      end
    end else begin
      cmd_valid <= 0;
    end
  end

endmodule
