// AXI4 read master
// R beats are registered at the north edge and written to a shared queue at the
// spine centre. rready is a flop that stays high only while the queue has room
// for every beat that may still arrive, counted from the pin. The oldest beat
// whose lane has a free staging slot goes to that lane, and a beat of a
// cancelled chunk is dropped with its input credit returned.
module dcmp_axi_rd #(
  parameter int NUM_LANES = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lane_clear,

  output logic                      axir_arvalid,
  input  logic                      axir_arready,
  output logic [39:0]               axir_araddr,
  output logic [3:0]                axir_arid,
  output logic [7:0]                axir_arlen,
  output logic [2:0]                axir_arsize,
  output logic [1:0]                axir_arburst,
  input  logic                      axir_rvalid,
  output logic                      axir_rready,
  input  logic [255:0]              axir_rdata,
  input  logic [3:0]                axir_rid,
  input  logic [1:0]                axir_rresp,
  input  logic                      axir_rlast,

  input  logic                      ar_push,
  input  logic [39:0]               ar_push_addr,
  input  logic [3:0]                ar_push_id,
  input  logic [7:0]                ar_push_len,
  output logic                      ar_free,

  output logic                      desc_valid,
  output logic [255:0]              desc_data,
  output logic                      desc_error,

  input  logic [NUM_LANES-1:0][4:0] read_entry,
  input  logic [NUM_LANES-1:0]      read_drop,
  input  logic [NUM_LANES-1:0]      src_free,
  output logic [NUM_LANES-1:0]      burst_done,
  output logic [NUM_LANES-1:0]      drop_credit,
  output logic [NUM_LANES-1:0]      src_valid,
  output logic [255:0]              src_data,
  output logic [4:0]                src_entry,
  output logic                      read_err_valid,
  output logic [4:0]                read_err_entry,
  output logic                      staging_idle
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // AR port
  // The dispatcher holds one credit for each place in this buffer, so its
  // space output is not needed.
  dcmp_outbuf #(
    .WIDTH (52)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_push),
    .in_data   ({ar_push_len, ar_push_id, ar_push_addr}),
    .space     (),
    .out_valid (axir_arvalid),
    .out_data  ({axir_arlen, axir_arid, axir_araddr}),
    .out_ready (axir_arready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_free <= 1'b0;
    end else begin
      ar_free <= axir_arvalid && axir_arready;
    end
  end

  assign axir_arsize = 3'd5;
  assign axir_arburst = 2'd1;

  // R port register
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [3:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic         beat_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axir_rvalid && axir_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axir_rdata;
    beat_id <= axir_rid;
    beat_error <= axir_rresp[1];
    beat_last <= axir_rlast;
  end

  assign beat_desc = beat_id == 4'd8;
  assign desc_valid = beat_valid && beat_desc;
  assign desc_data = beat_data;
  assign desc_error = beat_error;

  // Room counts every beat from its acceptance at the pin until it leaves the
  // queue. Descriptor beats never enter the queue and give theirs back at once.
  logic [COUNT_WIDTH-1:0] room;
  logic [COUNT_WIDTH:0]   room_next;
  logic                   popped;

  assign room_next = {1'b0, room} - {{COUNT_WIDTH{1'b0}}, axir_rvalid && axir_rready}
                     + {{COUNT_WIDTH{1'b0}}, desc_valid} + {{COUNT_WIDTH{1'b0}}, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= COUNT_WIDTH'(QUEUE_DEPTH);
      axir_rready <= 1'b0;
    end else begin
      room <= room_next[COUNT_WIDTH-1:0];
      axir_rready <= room_next != '0;
    end
  end

  // R queue
  // The oldest beat whose lane can take it leaves first, so a lane with both
  // staging slots busy holds up only its own beats. Beats of one lane still
  // leave in order, because every beat of a lane waits on the same condition.
  logic [QUEUE_DEPTH-1:0][260:0] entry;
  logic [COUNT_WIDTH-1:0]        count;
  logic [NUM_LANES-1:0]          lane_open;
  logic [QUEUE_DEPTH-1:0][NUM_LANES-1:0] entry_lane;
  logic [QUEUE_DEPTH-1:0]        entry_drop;
  logic [QUEUE_DEPTH-1:0][4:0]   entry_target;
  logic [QUEUE_DEPTH-1:0]        eligible;
  logic [QUEUE_DEPTH-1:0]        pick;
  logic [QUEUE_DEPTH-1:0]        shift;
  logic [260:0]                  chosen;
  logic [4:0]                    chosen_entry;
  logic [NUM_LANES-1:0]          lane_pick;
  logic [NUM_LANES-1:0]          lane_last;
  logic [NUM_LANES-1:0]          lane_dropped;
  logic                          push;
  logic                          pop;
  logic [NUM_LANES-1:0][1:0]     staging;

  // Each entry looks up its own lane's state, so the pick selects finished
  // per-entry values instead of looking up the chosen lane after it.
  // A beat of a cancelled chunk also waits for a free slot of its lane, so
  // that the pick starts from the staging counts alone. With the drop term
  // from the dispatcher it missed setup by 162 ps at placement with twelve
  // entries. The lane frees its slots whatever its chunk, so the beat still
  // leaves.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_open[l] = staging[l] != '0;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_lane[i] = NUM_LANES'(1) << entry[i][258:256];
      entry_drop[i] = read_drop[entry[i][258:256]];
      entry_target[i] = read_entry[entry[i][258:256]];
      eligible[i] = COUNT_WIDTH'(i) < count && lane_open[entry[i][258:256]];
    end
  end

  assign pick = eligible & ~(eligible - 1'b1);
  assign pop = eligible != '0;
  assign push = beat_valid && !beat_desc;

  // entries at and above the one that leaves move down
  always_comb begin
    shift = '0;
    chosen = '0;
    chosen_entry = '0;
    lane_pick = '0;
    lane_last = '0;
    lane_dropped = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      chosen = chosen | ({261{pick[i]}} & entry[i]);
      chosen_entry = chosen_entry | ({5{pick[i]}} & entry_target[i]);
      lane_pick = lane_pick | ({NUM_LANES{pick[i] && !entry_drop[i]}} & entry_lane[i]);
      lane_last = lane_last | ({NUM_LANES{pick[i] && entry[i][259]}} & entry_lane[i]);
      lane_dropped = lane_dropped | ({NUM_LANES{pick[i] && entry_drop[i]}} & entry_lane[i]);
      shift[i] = eligible[i] || (i > 0 && shift[i > 0 ? i - 1 : 0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Each entry takes the new beat, its successor or itself, one AND-OR gate
  // per bit. Entries beyond the count hold stale data that nothing reads.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic         fill_popped;
    logic         fill_kept;
    logic         fill;
    logic         move;
    logic         hold;
    logic [260:0] next;

    // both write positions are decoded ahead of the late pop
    assign fill_popped = push && count == COUNT_WIDTH'(i + 1);
    assign fill_kept = push && count == COUNT_WIDTH'(i);
    assign fill = pop ? fill_popped : fill_kept;
    assign move = shift[i] && !fill_popped;
    assign hold = !shift[i] && !fill;

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign next = '0;
    end else begin : g_inner
      assign next = entry[i+1];
    end

    always_ff @(posedge clk) begin
      entry[i] <= ({261{fill}} & {beat_error, beat_last, beat_id[2:0], beat_data})
                  | ({261{move}} & next) | ({261{hold}} & entry[i]);
    end
  end

  // Burst ends and dropped credits go back registered. The dispatcher
  // allows for the burst end that is still on its way when it tags a beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_done <= '0;
      drop_credit <= '0;
      popped <= 1'b0;
      src_valid <= '0;
      read_err_valid <= 1'b0;
    end else begin
      burst_done <= lane_last;
      drop_credit <= lane_dropped;
      popped <= pop;
      src_valid <= lane_pick;
      read_err_valid <= pop && chosen[260];
    end
  end

  always_ff @(posedge clk) begin
    src_data <= chosen[255:0];
    src_entry <= chosen_entry;
    read_err_entry <= chosen_entry;
  end

  // staging slots of each lane
  logic lane_rst_n;

  assign lane_rst_n = rst_n && !lane_clear;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      staging <= {NUM_LANES{2'd2}};
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        staging[l] <= staging[l] + {1'b0, src_free[l]} - {1'b0, lane_pick[l]};
      end
    end
  end

  always_comb begin
    staging_idle = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (staging[l] != 2'd2) begin
        staging_idle = 1'b0;
      end
    end
  end

endmodule
