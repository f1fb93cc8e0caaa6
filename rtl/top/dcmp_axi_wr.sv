// AXI4 write master
// Beats from the root land in a queue whose room the root holds as credits,
// each with its chunk's destination and length looked up as it arrives. The
// queue head is loaded into the launch stage, which opens one AW burst per
// line with its two W beats, or drops a line of a cancelled chunk or one past
// the chunk's length. A line is launched only when
// the previous AW has been accepted, so W never leads AW by more than a burst.
module dcmp_axi_wr #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         link_valid,
  input  logic [271:0] link_beat,
  output logic         link_credit,

  output logic [4:0]   lookup_entry,
  input  logic [33:0]  lookup_dst,
  input  logic [15:0]  lookup_dlen_m1,
  input  logic [31:0]  entry_cancel,

  output logic         axiw_awvalid,
  input  logic         axiw_awready,
  output logic [39:0]  axiw_awaddr,
  output logic [3:0]   axiw_awid,
  output logic [7:0]   axiw_awlen,
  output logic [2:0]   axiw_awsize,
  output logic [1:0]   axiw_awburst,
  output logic         axiw_wvalid,
  input  logic         axiw_wready,
  output logic [255:0] axiw_wdata,
  output logic [31:0]  axiw_wstrb,
  output logic         axiw_wlast,
  input  logic         axiw_bvalid,
  output logic         axiw_bready,
  input  logic [3:0]   axiw_bid,
  input  logic [1:0]   axiw_bresp,

  output logic         drop_valid,
  output logic [4:0]   drop_entry,
  output logic         bresp_valid,
  output logic [4:0]   bresp_entry,
  output logic         bresp_error,
  output logic         beat_sent
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  assign axiw_awid = 4'd0;
  assign axiw_awlen = 8'd1;
  assign axiw_awsize = 3'd5;
  assign axiw_awburst = 2'd1;

  // input queue
  // The destination and length are looked up when a beat arrives rather than
  // at the queue head, so that the window's 32-way table read stays out of the
  // launch cycle. An entry is not reused while one of its lines is queued, so
  // the values stay valid.
  logic [321:0]           queue_head;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic                   queue_pop;

  dcmp_fifo #(
    .WIDTH (322),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (link_valid),
    .push_data ({lookup_dlen_m1, lookup_dst, link_beat}),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign lookup_entry = link_beat[260:256];

  // launch stage, loaded from the queue head with its chunk's destination
  // The looked-up destination and length pass two compares and the low
  // address sum before the launch register. The upper address and the strobes
  // are formed after it.
  logic         launch_valid;
  logic [255:0] launch_data;
  logic         launch_last;
  logic [4:0]   launch_entry;
  logic [33:0]  launch_dst;
  logic [10:0]  launch_low;
  logic         launch_below;
  logic         launch_beyond;
  logic [5:0]   launch_tail;
  logic         launch_cancel;
  logic         launch_free;

  assign queue_pop = queue_count != '0 && launch_free;

  logic [9:0]  head_index;
  logic        head_last;
  logic [4:0]  head_entry;
  logic [9:0]  last_line;
  logic [10:0] head_low;
  logic [33:0] head_dst;
  logic [15:0] head_dlen_m1;

  assign head_index = queue_head[270:261];
  assign head_last = queue_head[271];
  assign head_entry = queue_head[260:256];
  assign head_dst = queue_head[305:272];
  assign head_dlen_m1 = queue_head[321:306];
  assign last_line = head_dlen_m1[15:6];
  assign head_low = {1'b0, head_dst[9:0]} + {1'b0, head_index};

  // the wide launch register has its reset folded into the load selects
  logic         take;
  logic         hold;
  logic [315:0] launch_next;
  logic [315:0] launch_reg;

  assign take = rst_n && launch_free;
  assign hold = rst_n && !launch_free;
  assign launch_next = {queue_pop, queue_head[255:0], head_last, head_entry, head_dst, head_low,
                        head_index < last_line, head_index > last_line, head_dlen_m1[5:0]};

  always_ff @(posedge clk) begin
    launch_reg <= ({316{take}} & launch_next) | ({316{hold}} & launch_reg);
  end

  assign {launch_valid, launch_data, launch_last, launch_entry, launch_dst, launch_low,
          launch_below, launch_beyond, launch_tail} = launch_reg;

  // The cancel bit of the launch stage's entry is registered too, which adds
  // one cycle to the cancel pipeline and keeps the 32-way lookup out of the
  // launch decision.
  always_ff @(posedge clk) begin
    launch_cancel <= launch_free ? entry_cancel[head_entry] : entry_cancel[launch_entry];
  end

  // strobes
  logic [31:0] tail_mask;
  logic [31:0] strb;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      tail_mask[j] = 5'(j) <= launch_tail[4:0];
    end
    if (launch_below) begin
      strb = '1;
    end else if (!launch_last) begin
      strb = launch_tail[5] ? '1 : tail_mask;
    end else begin
      strb = launch_tail[5] ? tail_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 1'b0;
    end else begin
      link_credit <= queue_pop;
    end
  end

  // launch
  logic                   w_space;
  logic                   aw_pending;
  logic                   dropping;
  logic [5:0]             bursts_open;
  logic                   bursts_full;
  logic                   drop_now;
  logic                   launch;
  logic                   second;
  logic                   skip;
  logic                   w_push;

  // The cancel bit is read at the launch stage, so a cancel also stops lines
  // that are already queued in the write master.
  assign drop_now = launch_valid && !launch_last && (launch_cancel || launch_beyond);
  assign launch = launch_valid && !launch_last && !drop_now && w_space && !aw_pending
                  && !bursts_full;
  assign second = launch_valid && launch_last && !dropping && w_space;
  assign skip = launch_valid && launch_last && dropping;
  assign w_push = launch || second;
  assign launch_free = !launch_valid || drop_now || launch || second || skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      aw_pending <= 1'b0;
    end else begin
      if (drop_now) begin
        dropping <= 1'b1;
      end else if (skip) begin
        dropping <= 1'b0;
      end

      aw_pending <= launch || (aw_pending && !axiw_awready);
    end
  end

  // AWADDR as a carry select on the registered low sum. The register follows
  // the launch stage whenever no AW is pending, which is also the case in any
  // cycle that launches, so its enable stays off the launch decision.
  logic [23:0] line_high;

  assign line_high = launch_dst[33:10] + 24'd1;

  always_ff @(posedge clk) begin
    if (!aw_pending) begin
      axiw_awaddr <= {launch_low[10] ? line_high : launch_dst[33:10], launch_low[9:0], 6'd0};
    end
  end

  assign axiw_awvalid = aw_pending;

  // W port
  dcmp_outbuf #(
    .WIDTH (289)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_push),
    .in_data   ({launch_last, strb, launch_data}),
    .space     (w_space),
    .out_valid (axiw_wvalid),
    .out_data  ({axiw_wlast, axiw_wstrb, axiw_wdata}),
    .out_ready (axiw_wready)
  );

  // B responses, in launch order
  logic       b_valid;
  logic       b_error;
  logic [4:0] b_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axiw_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axiw_bready <= 1'b1;
      b_valid <= axiw_bvalid && axiw_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_error <= axiw_bresp[1];
  end

  dcmp_fifo #(
    .WIDTH (5),
    .DEPTH (32)
  ) u_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (launch),
    .push_data (launch_entry),
    .pop       (b_valid),
    .head      (b_entry),
    .count     (bursts_open)
  );

  // outstanding limit, registered from the next count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_full <= 1'b0;
    end else begin
      bursts_full <= launch ? bursts_open - {5'd0, b_valid} == 6'd31
                            : bursts_open - {5'd0, b_valid} == 6'd32;
    end
  end

  // events to the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      bresp_valid <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      drop_valid <= drop_now;
      bresp_valid <= b_valid;
      beat_sent <= axiw_wvalid && axiw_wready;
    end
  end

  always_ff @(posedge clk) begin
    drop_entry <= launch_entry;
    bresp_entry <= b_entry;
    bresp_error <= b_error;
  end

endmodule
