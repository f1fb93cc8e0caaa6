// Dispatcher
// The oldest queued chunk goes to a lane that holds fewer than two chunks,
// idle lanes first, once that lane has issued every read of its previous chunk.
// Each lane then reads its chunk in two-beat bursts while it has input credits,
// and the bursts of all lanes and the descriptor fetch share the AR port in
// rotation. A cancelled chunk still queued is dropped here, and one that a lane
// holds gets a flush. Cancels are looked up by request slot.
module dcmp_dispatch #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       ctrl_enable,
  input  logic [7:0]                 ctrl_lane_mask,
  input  logic                       lanes_run,
  input  logic                       lanes_on,
  input  logic                       lane_clear,

  input  logic                       queue_valid,
  input  logic [114:0]               queue_head,
  output logic                       queue_pop,

  input  logic [7:0]                 slot_cancel,
  input  logic [4:0]                 window_head,
  output logic [31:0]                reading_set,
  output logic [31:0]                reading_clear,
  output logic [31:0]                finish_set,
  output logic [31:0]                flush_set,
  output logic [31:0]                flush_clear,

  input  logic [NUM_LANES-1:0]       done_valid,
  input  logic [NUM_LANES-1:0][4:0]  done_entry,
  input  logic [NUM_LANES-1:0]       flush_ack,
  input  logic [NUM_LANES-1:0]       src_credit,

  input  logic [NUM_LANES-1:0]       burst_done,
  input  logic [NUM_LANES-1:0]       drop_credit,
  output logic [NUM_LANES-1:0][4:0]  read_entry,
  output logic [NUM_LANES-1:0][2:0]  read_slot,

  output logic [NUM_LANES-1:0]       chunk_valid,
  output logic [4:0]                 chunk_entry,
  output logic [5:0]                 chunk_offset,
  output logic [16:0]                chunk_clen,
  output logic [16:0]                chunk_dlen,
  output logic [31:0]                chunk_crc,
  output logic [NUM_LANES-1:0]       flush_valid,
  output logic [NUM_LANES-1:0][4:0]  flush_entry,

  input  logic                       desc_req,
  input  logic [39:0]                desc_addr,
  input  logic [7:0]                 desc_len,
  output logic                       desc_grant,

  input  logic                       ar_space,
  output logic                       ar_push,
  output logic [39:0]                ar_push_addr,
  output logic [3:0]                 ar_push_id,
  output logic [7:0]                 ar_push_len,

  output logic                       lanes_idle
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int READERS = NUM_LANES + 1;
  localparam int READER_BITS = $clog2(READERS);
  localparam logic [5:0] INPUT_CREDITS = 6'd34;

  function automatic logic [15:0] rotate_pick(input logic [15:0] request, input int unsigned start,
                                              input int unsigned size);
    logic [15:0]  grant;
    int unsigned  index;
    grant = '0;
    for (int unsigned k = 0; k < 16; k++) begin
      index = start + k;
      if (index >= size) begin
        index = index - size;
      end
      if (k < size && grant == '0 && request[index[3:0]]) begin
        grant[index[3:0]] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  // candidate chunk
  logic        cand_valid;
  logic [39:0] cand_src;
  logic [16:0] cand_clen;
  logic [16:0] cand_dlen;
  logic [31:0] cand_crc;
  logic        cand_fence;
  logic [4:0]  cand_entry;
  logic [2:0]  cand_slot;

  logic cand_drop;
  logic cand_dispatch;
  logic cand_take;

  // lane state
  logic [NUM_LANES-1:0][1:0]       held_valid;
  logic [NUM_LANES-1:0][1:0][4:0]  held_entry;
  logic [NUM_LANES-1:0][1:0][2:0]  held_slot;
  logic [NUM_LANES-1:0][1:0]       held_flushed;
  logic [NUM_LANES-1:0]            cur_valid;
  logic [NUM_LANES-1:0][4:0]       cur_entry;
  logic [NUM_LANES-1:0][2:0]       cur_slot;
  logic [NUM_LANES-1:0][33:0]      cur_addr;
  logic [NUM_LANES-1:0][10:0]      cur_left;
  logic [NUM_LANES-1:0][4:0]       cur_out;
  logic [NUM_LANES-1:0]            old_valid;
  logic [NUM_LANES-1:0][4:0]       old_entry;
  logic [NUM_LANES-1:0][2:0]       old_slot;
  logic [NUM_LANES-1:0][4:0]       old_out;
  logic [NUM_LANES-1:0][5:0]       credits;
  logic [NUM_LANES-1:0]            flush_busy;

  logic [NUM_LANES-1:0]            eligible;
  logic [NUM_LANES-1:0]            idle;
  logic [NUM_LANES-1:0]            pick;
  logic [LANE_BITS-1:0]            lane_rotate;
  logic [NUM_LANES-1:0]            read_req;
  logic [NUM_LANES-1:0]            issue;
  logic [NUM_LANES-1:0]            flush_issue;
  logic [NUM_LANES-1:0][4:0]       flush_target;
  logic [NUM_LANES-1:0]            lane_quiet;
  logic [NUM_LANES-1:0][31:0]      lane_reading_clear;
  logic [NUM_LANES-1:0][31:0]      lane_flush_set;
  logic [NUM_LANES-1:0][31:0]      lane_flush_clear;

  // dispatch decision
  logic [NUM_LANES-1:0] idle_pick;
  logic [NUM_LANES-1:0] any_pick;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      eligible[l] = ctrl_lane_mask[l] && !held_valid[l][1] && cur_left[l] == '0
                    && (!cur_valid[l] || cur_out[l] == '0 || !old_valid[l]);
      idle[l] = eligible[l] && !held_valid[l][0];
    end
  end

  assign idle_pick = NUM_LANES'(rotate_pick(16'(idle), 32'(lane_rotate), NUM_LANES));
  assign any_pick = NUM_LANES'(rotate_pick(16'(eligible), 32'(lane_rotate), NUM_LANES));
  assign pick = (idle != '0) ? idle_pick : any_pick;

  assign cand_drop = cand_valid && slot_cancel[cand_slot];
  assign cand_dispatch = cand_valid && !slot_cancel[cand_slot]
                         && (!cand_fence || window_head == cand_entry)
                         && ctrl_enable && lanes_run && eligible != '0;
  assign cand_take = cand_drop || cand_dispatch;
  assign queue_pop = queue_valid && (!cand_valid || cand_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      lane_rotate <= '0;
    end else begin
      if (queue_pop) begin
        cand_valid <= 1'b1;
      end else if (cand_take) begin
        cand_valid <= 1'b0;
      end

      if (cand_dispatch) begin
        lane_rotate <= (encode(16'(pick)) == 4'(NUM_LANES - 1)) ? '0
                       : LANE_BITS'(encode(16'(pick)) + 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {cand_slot, cand_entry, cand_fence, cand_crc, cand_dlen, cand_clen, cand_src} <= queue_head;
    end
  end

  always_comb begin
    reading_set = '0;
    finish_set = '0;
    if (cand_dispatch) begin
      reading_set[cand_entry] = 1'b1;
    end
    if (cand_drop) begin
      finish_set[cand_entry] = 1'b1;
    end
  end

  // chunk bus
  logic [16:0] burst_bytes;

  assign burst_bytes = {11'd0, cand_src[5:0]} + cand_clen + 17'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= '0;
    end else begin
      chunk_valid <= cand_dispatch ? pick : '0;
    end
  end

  // The chunk bus loads only with a dispatch, so it does not toggle with
  // every new candidate.
  always_ff @(posedge clk) begin
    if (cand_dispatch) begin
      chunk_entry <= cand_entry;
      chunk_offset <= cand_src[5:0];
      chunk_clen <= cand_clen;
      chunk_dlen <= cand_dlen;
      chunk_crc <= cand_crc;
    end
  end

  // read arbitration
  logic [15:0]            reader_req;
  logic [15:0]            reader_grant;
  logic [READER_BITS-1:0] reader_rotate;
  logic [3:0]             granted;

  assign reader_req = 16'({desc_req, read_req});
  assign reader_grant = ar_space ? rotate_pick(reader_req, 32'(reader_rotate), READERS) : '0;
  assign granted = encode(reader_grant);
  assign desc_grant = reader_grant[NUM_LANES];
  assign issue = reader_grant[NUM_LANES-1:0];
  assign ar_push = reader_grant != '0;
  assign ar_push_addr = desc_grant ? desc_addr : {cur_addr[granted[LANE_BITS-1:0]], 6'd0};
  assign ar_push_id = desc_grant ? 4'd8 : granted;
  assign ar_push_len = desc_grant ? desc_len : 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_rotate <= '0;
    end else if (ar_push) begin
      reader_rotate <= (granted == 4'(READERS - 1)) ? '0 : READER_BITS'(granted + 4'd1);
    end
  end

  // per lane
  logic lane_rst_n;

  assign lane_rst_n = rst_n && !lane_clear;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [1:0] want_flush;
    logic       flush_slot;
    logic       take;

    logic [1:0]      held_valid_next;
    logic [1:0][4:0] held_entry_next;
    logic [1:0][2:0] held_slot_next;
    logic [1:0]      held_flushed_next;
    logic            cur_valid_next;
    logic [4:0]      cur_entry_next;
    logic [2:0]      cur_slot_next;
    logic [33:0]     cur_addr_next;
    logic [10:0]     cur_left_next;
    logic [4:0]      cur_out_next;
    logic            old_valid_next;
    logic [4:0]      old_entry_next;
    logic [2:0]      old_slot_next;
    logic [4:0]      old_out_next;
    logic            old_done;
    logic            cur_done;

    assign take = cand_dispatch && pick[l];
    assign read_req[l] = lanes_on && cur_left[l] != '0 && !slot_cancel[cur_slot[l]] && credits[l] >= 6'd2;

    // bursts return in issue order, so the previous chunk's come first
    assign read_entry[l] = old_valid[l] ? old_entry[l] : cur_entry[l];
    assign read_slot[l] = old_valid[l] ? old_slot[l] : cur_slot[l];

    // flush one cancelled chunk at a time
    assign want_flush[0] = held_valid[l][0] && !held_flushed[l][0] && slot_cancel[held_slot[l][0]];
    assign want_flush[1] = held_valid[l][1] && !held_flushed[l][1] && slot_cancel[held_slot[l][1]];
    assign flush_slot = !want_flush[0];
    assign flush_issue[l] = lanes_on && !flush_busy[l] && want_flush != '0;
    assign flush_target[l] = held_entry[l][flush_slot];

    always_comb begin
      held_valid_next = held_valid[l];
      held_entry_next = held_entry[l];
      held_slot_next = held_slot[l];
      held_flushed_next = held_flushed[l];

      if (flush_issue[l]) begin
        held_flushed_next[flush_slot] = 1'b1;
      end

      if (done_valid[l]) begin
        if (held_valid_next[0] && held_entry_next[0] == done_entry[l]) begin
          held_valid_next[0] = held_valid_next[1];
          held_entry_next[0] = held_entry_next[1];
          held_slot_next[0] = held_slot_next[1];
          held_flushed_next[0] = held_flushed_next[1];
          held_valid_next[1] = 1'b0;
          held_flushed_next[1] = 1'b0;
        end else if (held_valid_next[1] && held_entry_next[1] == done_entry[l]) begin
          held_valid_next[1] = 1'b0;
          held_flushed_next[1] = 1'b0;
        end
      end

      if (take) begin
        if (!held_valid_next[0]) begin
          held_valid_next[0] = 1'b1;
          held_entry_next[0] = cand_entry;
          held_slot_next[0] = cand_slot;
          held_flushed_next[0] = 1'b0;
        end else begin
          held_valid_next[1] = 1'b1;
          held_entry_next[1] = cand_entry;
          held_slot_next[1] = cand_slot;
          held_flushed_next[1] = 1'b0;
        end
      end
    end

    always_comb begin
      cur_valid_next = cur_valid[l];
      cur_entry_next = cur_entry[l];
      cur_slot_next = cur_slot[l];
      cur_addr_next = cur_addr[l];
      cur_left_next = cur_left[l];
      cur_out_next = cur_out[l];
      old_valid_next = old_valid[l];
      old_entry_next = old_entry[l];
      old_slot_next = old_slot[l];
      old_out_next = old_out[l];

      if (issue[l]) begin
        cur_left_next = cur_left_next - 11'd1;
        cur_addr_next = cur_addr_next + 34'd1;
        cur_out_next = cur_out_next + 5'd1;
      end

      if (burst_done[l]) begin
        if (old_valid[l]) begin
          old_out_next = old_out_next - 5'd1;
        end else begin
          cur_out_next = cur_out_next - 5'd1;
        end
      end

      if (slot_cancel[cur_slot[l]]) begin
        cur_left_next = '0;
      end

      // a chunk stops reading once all its bursts are issued and back
      old_done = old_valid_next && old_out_next == '0;
      if (old_done) begin
        old_valid_next = 1'b0;
      end
      cur_done = cur_valid_next && cur_left_next == '0 && cur_out_next == '0;
      if (cur_done) begin
        cur_valid_next = 1'b0;
      end

      if (take) begin
        if (cur_valid_next) begin
          old_valid_next = 1'b1;
          old_entry_next = cur_entry_next;
          old_slot_next = cur_slot_next;
          old_out_next = cur_out_next;
        end
        cur_valid_next = 1'b1;
        cur_entry_next = cand_entry;
        cur_slot_next = cand_slot;
        cur_addr_next = cand_src[39:6];
        cur_left_next = burst_bytes[16:6];
        cur_out_next = '0;
      end
    end

    always_comb begin
      lane_reading_clear[l] = '0;
      lane_flush_set[l] = '0;
      lane_flush_clear[l] = '0;
      if (old_done) begin
        lane_reading_clear[l][old_entry[l]] = 1'b1;
      end
      if (cur_done) begin
        lane_reading_clear[l][cur_entry[l]] = 1'b1;
      end
      if (flush_issue[l]) begin
        lane_flush_set[l][flush_target[l]] = 1'b1;
      end
      if (flush_busy[l] && flush_ack[l]) begin
        lane_flush_clear[l][flush_entry[l]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        held_valid[l] <= '0;
        held_flushed[l] <= '0;
        cur_valid[l] <= 1'b0;
        cur_left[l] <= '0;
        cur_out[l] <= '0;
        old_valid[l] <= 1'b0;
        old_out[l] <= '0;
        credits[l] <= INPUT_CREDITS;
        flush_busy[l] <= 1'b0;
        flush_valid[l] <= 1'b0;
      end else begin
        held_valid[l] <= held_valid_next;
        held_flushed[l] <= held_flushed_next;
        cur_valid[l] <= cur_valid_next;
        cur_left[l] <= cur_left_next;
        cur_out[l] <= cur_out_next;
        old_valid[l] <= old_valid_next;
        old_out[l] <= old_out_next;
        credits[l] <= credits[l] + {5'd0, src_credit[l]} + {5'd0, drop_credit[l]} - (issue[l] ? 6'd2 : 6'd0);
        flush_busy[l] <= flush_issue[l] || (flush_busy[l] && !flush_ack[l]);
        flush_valid[l] <= flush_issue[l];
      end
    end

    // entries, slots and addresses follow their valid bits
    always_ff @(posedge clk) begin
      held_entry[l] <= held_entry_next;
      held_slot[l] <= held_slot_next;
      cur_entry[l] <= cur_entry_next;
      cur_slot[l] <= cur_slot_next;
      cur_addr[l] <= cur_addr_next;
      old_entry[l] <= old_entry_next;
      old_slot[l] <= old_slot_next;
      if (flush_issue[l]) begin
        flush_entry[l] <= flush_target[l];
      end
    end

    assign lane_quiet[l] = !held_valid[l][0] && !cur_valid[l] && !old_valid[l] && !flush_busy[l]
                           && credits[l] == INPUT_CREDITS;
  end

  always_comb begin
    reading_clear = '0;
    flush_set = '0;
    flush_clear = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      reading_clear = reading_clear | lane_reading_clear[l];
      flush_set = flush_set | lane_flush_set[l];
      flush_clear = flush_clear | lane_flush_clear[l];
    end
  end

  assign lanes_idle = &lane_quiet;

endmodule
