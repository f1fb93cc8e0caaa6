// Line arbiter
// The root at the spine centre notes the complete line waiting in each landing
// queue and grants one whole line every other cycle, round robin, while
// the write master's input queue has room for it. Grants reach every column
// with the same latency, so granted lines never meet at the merges and each
// merge is a plain select.
module dcmp_line_arb #(
  parameter int NUM_LANES = 8,
  parameter int LINK_CREDITS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lane_clear,

  input  logic [NUM_LANES-1:0]        line_valid,
  input  logic [NUM_LANES-1:0][271:0] line_beat,
  output logic [NUM_LANES-1:0]        line_credit,

  output logic [NUM_LANES-1:0]        first_valid,
  output logic [NUM_LANES-1:0][4:0]   first_entry,

  output logic                        link_valid,
  output logic [271:0]                link_beat,
  input  logic                        link_credit,

  output logic                        lines_idle
);

  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  // Round robin over a registered mask of the lanes after the last grant, so
  // the pick is a pair of priority encoders with no index arithmetic.
  function automatic logic [7:0] first_one(input logic [7:0] request);
    return request & ~(request - 8'd1);
  endfunction

  function automatic logic [7:0] above(input logic [7:0] onehot);
    logic [7:0] mask;
    mask = '0;
    for (int k = 1; k < 8; k++) begin
      mask[k] = mask[k-1] | onehot[k-1];
    end
    return mask;
  endfunction

  // columns
  logic [3:0]        col_grant;
  logic [3:0]        col_grant_south;
  logic [3:0]        col_valid;
  logic [3:0][271:0] col_beat;
  logic [7:0]        ready_event;
  logic [7:0]        first_event;
  logic [7:0][4:0]   first_event_entry;
  logic [7:0]        queue_empty;
  logic [7:0]        credit;

  for (genvar c = 0; c < 4; c++) begin : g_col
    localparam bit HAS_SOUTH = (c + 4) < NUM_LANES;
    localparam int SOUTH = HAS_SOUTH ? c + 4 : c;

    logic [1:0]        valid;
    logic [1:0][271:0] beat;
    logic [1:0]        col_credit;
    logic [1:0]        col_ready;
    logic [1:0]        col_first;
    logic [1:0][4:0]   col_first_entry;
    logic [1:0]        col_empty;

    assign valid[0] = line_valid[c];
    assign beat[0] = line_beat[c];
    assign valid[1] = HAS_SOUTH ? line_valid[SOUTH] : 1'b0;
    assign beat[1] = HAS_SOUTH ? line_beat[SOUTH] : '0;

    dcmp_line_col #(
      .HAS_SOUTH (HAS_SOUTH)
    ) u_col (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_clear  (lane_clear),
      .line_valid  (valid),
      .line_beat   (beat),
      .line_credit (col_credit),
      .grant_valid (col_grant[c]),
      .grant_south (col_grant_south[c]),
      .out_valid   (col_valid[c]),
      .out_beat    (col_beat[c]),
      .ready_event (col_ready),
      .first_event (col_first),
      .first_entry (col_first_entry),
      .empty       (col_empty)
    );

    assign credit[c] = col_credit[0];
    assign ready_event[c] = col_ready[0];
    assign first_event[c] = col_first[0];
    assign first_event_entry[c] = col_first_entry[0];
    assign queue_empty[c] = col_empty[0];
    assign credit[c+4] = col_credit[1];
    assign ready_event[c+4] = col_ready[1];
    assign first_event[c+4] = col_first[1];
    assign first_event_entry[c+4] = col_first_entry[1];
    assign queue_empty[c+4] = col_empty[1];
  end

  assign line_credit = credit[NUM_LANES-1:0];
  assign lines_idle = &queue_empty;

  assign first_valid = first_event[NUM_LANES-1:0];
  assign first_entry = first_event_entry[NUM_LANES-1:0];

  // merges at columns 1 and 2, then the root
  logic         west_valid;
  logic [271:0] west_beat;
  logic         east_valid;
  logic [271:0] east_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= col_valid[0] || col_valid[1];
      east_valid <= col_valid[2] || col_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    west_beat <= col_valid[0] ? col_beat[0] : col_beat[1];
    east_beat <= col_valid[3] ? col_beat[3] : col_beat[2];
  end

  // The root select goes up to the write master's queue unregistered. The
  // distance to the north edge fits in the cycle, and a register here would
  // lengthen the credit loop and the queue behind it by one beat.
  assign link_valid = west_valid || east_valid;
  assign link_beat = west_valid ? west_beat : east_beat;

  // root grant
  // Whether a grant happens depends only on the waiting bits and the credit
  // flag, so the credit count and the grant flag stay clear of the pick.
  logic [NUM_LANES-1:0]   waiting;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credits_ok;
  logic                   granted;
  logic [7:0]             after;
  logic [7:0]             want;
  logic [7:0]             masked;
  logic [7:0]             pick;
  logic [7:0]             grant;
  logic                   can_grant;
  logic                   grant_any;
  logic                   lane_rst_n;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_spent;

  assign lane_rst_n = rst_n && !lane_clear;
  assign can_grant = credits_ok && !granted;
  assign grant_any = can_grant && waiting != '0;

  assign want = 8'(waiting);
  assign masked = want & after;
  assign pick = (masked != '0) ? first_one(masked) : first_one(want);
  assign grant = can_grant ? pick : '0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      waiting <= '0;
      after <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        waiting[l] <= ready_event[l] || (waiting[l] && !grant[l]);
      end
      if (grant_any) begin
        after <= above(pick);
      end
    end
  end

  assign credits_kept = credits + {{(CREDIT_BITS-1){1'b0}}, link_credit};
  assign credits_spent = credits_kept - CREDIT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LINK_CREDITS);
      credits_ok <= LINK_CREDITS >= 2;
      granted <= 1'b0;
      col_grant <= '0;
      col_grant_south <= '0;
    end else begin
      credits <= grant_any ? credits_spent : credits_kept;
      credits_ok <= grant_any ? credits_spent >= CREDIT_BITS'(2) : credits_kept >= CREDIT_BITS'(2);
      granted <= grant_any;
      for (int c = 0; c < 4; c++) begin
        col_grant[c] <= grant[c] || grant[c+4];
        col_grant_south[c] <= grant[c+4];
      end
    end
  end

endmodule
