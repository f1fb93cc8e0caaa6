// Register file
// Accesses are served on cfg_clk. CTRL is carried to the clk domain, and a
// snapshot of the status and counters back, by two toggle handshakes that
// restart as soon as they finish. Either side can be reset alone. A sender
// in reset only pauses, so an open transfer completes with its value, and a
// receiver in reset goes on echoing the toggle and only stops loading.
module dcmp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        ctrl_enable,
  output logic [7:0]  ctrl_lane_mask,

  input  logic        status_busy,
  input  logic        status_lanes_on,
  input  logic [5:0]  status_window,
  input  logic [3:0]  status_requests,
  input  logic        chunk_retired,
  input  logic        chunk_error,
  input  logic        beat_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4443_0001;

  // cfg_clk side
  logic        cfg_enable;
  logic [7:0]  cfg_lane_mask;
  logic        ctrl_toggle;
  logic [8:0]  ctrl_hold;
  logic        ctrl_echo_sync;
  logic        status_toggle_sync;
  logic        status_echo;
  logic [1:0]  cfg_lanes_status;
  logic [5:0]  cfg_window;
  logic [3:0]  cfg_requests;
  logic [31:0] cfg_chunks;
  logic [31:0] cfg_beats;
  logic [31:0] cfg_errors;
  logic        access;
  logic [31:0] read_value;

  logic         ctrl_toggle_sync;
  logic         ctrl_echo;
  logic         status_toggle;
  logic         status_echo_sync;
  logic [107:0] status_hold;
  logic [31:0]  chunks;
  logic [31:0]  beats;
  logic [31:0]  errors;

  assign access = reg_req && !reg_ack;

  always_comb begin
    case (reg_addr[7:2])
      6'h00: read_value = BLOCK_ID;
      6'h01: read_value = {16'd0, cfg_lane_mask, 7'd0, cfg_enable};
      6'h02: read_value = {12'd0, cfg_requests, 2'd0, cfg_window, 6'd0, cfg_lanes_status};
      6'h03: read_value = cfg_chunks;
      6'h04: read_value = cfg_beats;
      6'h05: read_value = cfg_errors;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      cfg_enable <= 1'b1;
      cfg_lane_mask <= 8'hff;
    end else begin
      reg_ack <= access;
      reg_rdata <= (access && !reg_we) ? read_value : '0;
      if (access && reg_we && reg_addr[7:2] == 6'h01) begin
        cfg_enable <= reg_wdata[0];
        cfg_lane_mask <= reg_wdata[15:8];
      end
    end
  end

  // The toggles, echoes and hold registers have no reset. A reset that moved
  // a hold register could change it under the other side's load, and a
  // toggle or echo forced back could meet one still on its way and pass for
  // the end of a transfer that is still open. A sender pauses on a copy of
  // its reset taken through two flops, because the reset is asserted
  // asynchronously and would otherwise reach the toggle and hold register
  // inside one edge's setup window.
  logic [1:0] cfg_run;

  always_ff @(posedge cfg_clk) begin
    cfg_run <= {cfg_run[0], cfg_rst_n};
  end

  // CTRL to clk: a new value is offered each time the echo comes back
  always_ff @(posedge cfg_clk) begin
    if (cfg_run[1] && ctrl_echo_sync == ctrl_toggle) begin
      ctrl_toggle <= !ctrl_toggle;
      ctrl_hold <= {cfg_lane_mask, cfg_enable};
    end
  end

  // status from clk
  always_ff @(posedge cfg_clk) begin
    status_echo <= status_toggle_sync;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_lanes_status <= '0;
      cfg_window <= '0;
      cfg_requests <= '0;
      cfg_chunks <= '0;
      cfg_beats <= '0;
      cfg_errors <= '0;
    end else if (status_toggle_sync != status_echo) begin
      {cfg_lanes_status, cfg_window, cfg_requests, cfg_chunks, cfg_beats, cfg_errors} <= status_hold;
    end
  end

  // synchronisers
  dcmp_sync #(
    .WIDTH (2)
  ) u_to_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({status_echo, ctrl_toggle}),
    .q     ({status_echo_sync, ctrl_toggle_sync})
  );

  dcmp_sync #(
    .WIDTH (2)
  ) u_to_cfg (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     ({status_toggle, ctrl_echo}),
    .q     ({status_toggle_sync, ctrl_echo_sync})
  );

  // clk side
  logic [1:0] run;

  always_ff @(posedge clk) begin
    run <= {run[0], rst_n};
  end

  always_ff @(posedge clk) begin
    ctrl_echo <= ctrl_toggle_sync;
  end

  // Until the first transfer after rst_n arrives, nothing is dispatched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_lane_mask <= '0;
    end else if (ctrl_toggle_sync != ctrl_echo) begin
      {ctrl_lane_mask, ctrl_enable} <= ctrl_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (run[1] && status_echo_sync == status_toggle) begin
      status_toggle <= !status_toggle;
      status_hold <= {status_lanes_on, status_busy, status_window, status_requests, chunks, beats, errors};
    end
  end

  // hold registers stable while the other side may load them
  // Checked from the second cycle out of the receiver's reset: before reset
  // has acted, and at the first edge, where $past has no earlier value, a
  // start state can show a change that no transfer sees.
  ctrl_hold_stable: assert property (@(posedge clk)
    !rst_n || !$past(rst_n) || ctrl_toggle_sync == ctrl_echo || ctrl_hold == $past(ctrl_hold));

  status_hold_stable: assert property (@(posedge cfg_clk)
    !cfg_rst_n || !$past(cfg_rst_n) || status_toggle_sync == status_echo
    || status_hold == $past(status_hold));

  // counters
  // Each counter steps its low byte alone and its upper bits only when the
  // low byte is full, which is kept in a flag, so no 32-bit carry sits behind
  // the event. The events are registered first.
  logic [2:0]       count_step;
  logic [2:0][31:0] counters;
  logic [2:0]       low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step <= '0;
      counters <= '0;
      low_full <= '0;
    end else begin
      count_step <= {chunk_error, beat_sent, chunk_retired};
      for (int c = 0; c < 3; c++) begin
        if (count_step[c]) begin
          counters[c][7:0] <= counters[c][7:0] + 8'd1;
        end
        if (count_step[c] && low_full[c]) begin
          counters[c][31:8] <= counters[c][31:8] + 24'd1;
        end
        low_full[c] <= count_step[c] ? counters[c][7:0] == 8'hfe : counters[c][7:0] == 8'hff;
      end
    end
  end

  assign chunks = counters[0];
  assign beats = counters[1];
  assign errors = counters[2];

endmodule
