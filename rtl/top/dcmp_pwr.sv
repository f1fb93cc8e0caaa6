// Power sequencer for the lane rail
// After rst_n the lanes are held clamped and in reset with their clocks
// running until the request synchroniser has refilled. A request then stops
// dispatch, waits for the lanes and their writes to drain, and clamps, resets
// and stops the lanes before raising the acknowledge. Its release runs the
// clocks with reset held, releases reset, then the clamps, then the acknowledge.
module dcmp_pwr #(
  parameter int NUM_LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic pwr_off_req,
  output logic pwr_off_ack,

  input  logic lanes_idle,
  output logic [NUM_LANES-1:0] clamp_pass,
  output logic lane_clk_en,
  output logic [NUM_LANES-1:0] lane_rst_n,
  output logic lane_clear,
  output logic lanes_on,
  output logic lanes_run
);

  typedef enum logic [3:0] {
    INIT,
    RESET_HOLD,
    RESET_RELEASE,
    CLAMP_RELEASE,
    ON,
    DRAIN,
    CLAMP,
    RESET,
    OFF
  } state_t;

  localparam logic [4:0] FILL_CYCLES = 5'd4;
  localparam logic [4:0] HOLD_CYCLES = 5'd16;
  localparam logic [4:0] SETTLE_CYCLES = 5'd4;

  logic   request;
  logic   idle;
  state_t state;
  state_t state_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [NUM_LANES-1:0] pass;

  dcmp_sync #(
    .WIDTH (1)
  ) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_off_req),
    .q     (request)
  );

  always_comb begin
    state_next = state;
    count_next = count + 5'd1;
    case (state)
      INIT: begin
        if (count == FILL_CYCLES - 5'd1) begin
          state_next = request ? OFF : RESET_HOLD;
          count_next = '0;
        end
      end
      RESET_HOLD: begin
        if (count == HOLD_CYCLES - 5'd1) begin
          state_next = RESET_RELEASE;
        end
      end
      RESET_RELEASE: begin
        state_next = CLAMP_RELEASE;
      end
      CLAMP_RELEASE: begin
        state_next = ON;
      end
      ON: begin
        count_next = '0;
        if (request) begin
          state_next = DRAIN;
        end
      end
      // lanes_run is registered, so the dispatcher can still start a chunk
      // in the last ON cycle. That chunk shows in lanes_idle one cycle later
      // and in idle one more, so the first DRAIN cycle ignores idle. No other
      // term of lanes_idle lags: each one shows a chunk's work before the
      // term that held it lets go.
      DRAIN: begin
        count_next = 5'd1;
        if (idle && count != '0) begin
          state_next = CLAMP;
          count_next = '0;
        end
      end
      CLAMP: begin
        if (count == SETTLE_CYCLES - 5'd1) begin
          state_next = RESET;
          count_next = '0;
        end
      end
      RESET: begin
        if (count == SETTLE_CYCLES - 5'd1) begin
          state_next = OFF;
        end
      end
      OFF: begin
        count_next = '0;
        if (!request) begin
          state_next = RESET_HOLD;
        end
      end
      default: begin
        state_next = INIT;
        count_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      count <= '0;
      idle <= 1'b0;
      lane_clk_en <= 1'b1;
      lane_clear <= 1'b1;
      pwr_off_ack <= 1'b0;
      lanes_on <= 1'b0;
      lanes_run <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      idle <= lanes_idle;
      lane_clk_en <= state_next != OFF;
      lane_clear <= !(state_next == RESET_RELEASE || state_next == CLAMP_RELEASE
                      || state_next == ON || state_next == DRAIN || state_next == CLAMP);
      pwr_off_ack <= state_next == OFF || (pwr_off_ack && state_next != ON);
      lanes_on <= state_next == ON || state_next == DRAIN;
      lanes_run <= state_next == ON;
    end
  end

  // One lane reset register per lane, so that each can be placed beside its
  // own lane: from one register the reset crossed the die through three
  // buffers (424 ps) before the lane's own reset tree (412 ps), and flat
  // timing missed setup by 72.1 ps at SS (top-route-14). keep stops synthesis
  // from merging them into one.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_rst
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_rst_n[l] <= 1'b0;
      end else begin
        lane_rst_n[l] <= state_next == RESET_RELEASE || state_next == CLAMP_RELEASE
                         || state_next == ON || state_next == DRAIN || state_next == CLAMP;
      end
    end
  end

  // One clamp enable register per lane, so that each can be placed beside its
  // own lane's clamps. keep stops synthesis from merging them into one.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_pass
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass[l] <= 1'b0;
      end else begin
        pass[l] <= state_next == CLAMP_RELEASE || state_next == ON || state_next == DRAIN;
      end
    end
  end

  // scan shifts through the lane boundary, so test mode holds the clamps open
  assign clamp_pass = pass | {NUM_LANES{test_mode}};

endmodule
