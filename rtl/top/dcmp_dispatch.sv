// Dispatcher
// The oldest queued chunk goes to a lane that holds fewer than two chunks,
// idle lanes first, once that lane has issued every read of its previous chunk.
// Each lane then reads its chunk in two-beat bursts while it has input credits,
// and the bursts of all lanes and the descriptor fetch share the AR port in
// rotation. A cancelled chunk still queued is dropped here, and one that a lane
// holds gets a flush. Cancels are looked up by request slot and kept in
// registered copies next to the chunks they mark, and the lane choice and the
// read requests are registered a cycle ahead, so each decision starts from
// flops.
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
  output logic [NUM_LANES-1:0]       read_drop,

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

  input  logic                       ar_free,
  output logic                       ar_push,
  output logic [39:0]                ar_push_addr,
  output logic [3:0]                 ar_push_id,
  output logic [7:0]                 ar_push_len,

  output logic                       lanes_idle
);

  localparam int READERS = NUM_LANES + 1;
  // descriptor reads carry ARID 8 with any lane count
  localparam logic [3:0] DESC_ID = 4'd8;
  localparam logic [5:0] INPUT_CREDITS = 6'd34;

  // Round robin over a registered mask of the requesters after the last
  // grant, so no index arithmetic sits in the request path.
  function automatic logic [15:0] first_one(input logic [15:0] request);
    return request & ~(request - 16'd1);
  endfunction

  function automatic logic [15:0] rotate_pick(input logic [15:0] request, input logic [15:0] after);
    logic [15:0] masked;
    masked = request & after;
    return (masked != '0) ? first_one(masked) : first_one(request);
  endfunction

  function automatic logic [15:0] above(input logic [15:0] onehot);
    logic [15:0] mask;
    mask = '0;
    for (int k = 1; k < 16; k++) begin
      mask[k] = mask[k-1] | onehot[k-1];
    end
    return mask;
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

  // registered control
  logic       enable;
  logic [7:0] lane_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      lane_mask <= '0;
    end else begin
      enable <= ctrl_enable;
      lane_mask <= ctrl_lane_mask;
    end
  end

  // candidate chunk
  logic        cand_valid;
  logic        cand_cancel;
  logic [39:0] cand_src;
  logic [16:0] cand_clen;
  logic [16:0] cand_dlen;
  logic [31:0] cand_crc;
  logic        cand_fence;
  logic [4:0]  cand_entry;
  logic [2:0]  cand_slot;

  logic cand_cancel_now;
  logic cand_drop;
  logic cand_dispatch;
  logic cand_take;

  // lane state
  logic [NUM_LANES-1:0][1:0]       held_valid;
  logic [NUM_LANES-1:0][1:0][4:0]  held_entry;
  logic [NUM_LANES-1:0][1:0][2:0]  held_slot;
  logic [NUM_LANES-1:0][1:0]       held_cancel;
  logic [NUM_LANES-1:0]            held_flushed;
  logic [NUM_LANES-1:0]            cur_valid;
  logic [NUM_LANES-1:0][4:0]       cur_entry;
  logic [NUM_LANES-1:0][2:0]       cur_slot;
  logic [NUM_LANES-1:0]            cur_cancel;
  logic [NUM_LANES-1:0][33:0]      cur_addr;
  logic [NUM_LANES-1:0][10:0]      cur_left;
  logic [NUM_LANES-1:0][4:0]       cur_out;
  logic [NUM_LANES-1:0]            old_valid;
  logic [NUM_LANES-1:0][4:0]       old_entry;
  logic [NUM_LANES-1:0][2:0]       old_slot;
  logic [NUM_LANES-1:0]            old_cancel;
  logic [NUM_LANES-1:0][4:0]       old_out;
  logic [NUM_LANES-1:0]            old_last;
  logic [NUM_LANES-1:0][5:0]       credits;
  logic [NUM_LANES-1:0]            flush_busy;
  logic [NUM_LANES-1:0]            read_ready;

  logic [NUM_LANES-1:0]            eligible;
  logic [NUM_LANES-1:0]            idle;
  logic [NUM_LANES-1:0]            eligible_now;
  logic [NUM_LANES-1:0]            pick;
  logic [NUM_LANES-1:0]            lane_after;
  logic [NUM_LANES-1:0]            take;
  logic [NUM_LANES-1:0]            issue;
  logic [NUM_LANES-1:0]            flush_issue;
  logic [NUM_LANES-1:0][4:0]       flush_target;
  logic [NUM_LANES-1:0]            lane_quiet;
  logic [NUM_LANES-1:0][31:0]      lane_reading_clear;
  logic [NUM_LANES-1:0][31:0]      lane_flush_set;
  logic [NUM_LANES-1:0][31:0]      lane_flush_clear;

  // dispatch decision
  // The lane choice reads eligible and idle bits registered in the cycle
  // before. Without a dispatch to it a lane only gains eligibility, so the
  // registered bits are safe, and a lane that takes a chunk drops out of them
  // for one cycle.
  logic [NUM_LANES-1:0] idle_pick;
  logic [NUM_LANES-1:0] any_pick;

  assign idle_pick = NUM_LANES'(rotate_pick(16'(idle), 16'(lane_after)));
  assign any_pick = NUM_LANES'(rotate_pick(16'(eligible), 16'(lane_after)));
  assign pick = (idle != '0) ? idle_pick : any_pick;

  assign cand_drop = cand_valid && cand_cancel;
  assign cand_dispatch = cand_valid && !cand_cancel
                         && (!cand_fence || window_head == cand_entry)
                         && enable && lanes_run && eligible != '0;
  assign cand_take = cand_drop || cand_dispatch;
  assign queue_pop = queue_valid && (!cand_valid || cand_take);
  assign take = cand_dispatch ? pick : '0;
  assign cand_cancel_now = cand_cancel || slot_cancel[cand_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      lane_after <= '0;
    end else begin
      if (queue_pop) begin
        cand_valid <= 1'b1;
      end else if (cand_take) begin
        cand_valid <= 1'b0;
      end

      if (cand_dispatch) begin
        lane_after <= NUM_LANES'(above(16'(pick)));
      end
    end
  end

  // The candidate's cancel bit follows its slot a cycle late. A chunk started
  // in that cycle carries the bit to its lane slot and is flushed from there.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {cand_slot, cand_entry, cand_fence, cand_crc, cand_dlen, cand_clen, cand_src} <= queue_head;
      cand_cancel <= slot_cancel[queue_head[114:112]];
    end else begin
      cand_cancel <= cand_cancel_now;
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
      chunk_valid <= take;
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
  // The AR request is registered here and the read master returns a credit
  // for each request that leaves its port. Two credits cover the three-cycle
  // loop at the rate the R bus can use.
  logic [15:0]          reader_req;
  logic [15:0]          reader_grant;
  logic [READERS-1:0]   reader_after;
  logic [1:0]           ar_credits;
  logic                 ar_ok;
  logic                 ar_grant;
  logic [33:0]          lane_addr;

  assign ar_ok = ar_credits != '0 || ar_free;
  assign reader_req = 16'({desc_req, read_ready});
  assign reader_grant = ar_ok ? rotate_pick(reader_req, 16'(reader_after)) : '0;
  assign desc_grant = reader_grant[NUM_LANES];
  assign issue = reader_grant[NUM_LANES-1:0];
  assign ar_grant = reader_grant != '0;

  always_comb begin
    lane_addr = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_addr = lane_addr | ({34{issue[l]}} & cur_addr[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_after <= '0;
      ar_credits <= 2'd2;
      ar_push <= 1'b0;
    end else begin
      if (ar_grant) begin
        reader_after <= READERS'(above(reader_grant));
      end
      ar_credits <= ar_credits + {1'b0, ar_free} - {1'b0, ar_grant};
      ar_push <= ar_grant;
    end
  end

  always_ff @(posedge clk) begin
    ar_push_addr <= desc_grant ? desc_addr : {lane_addr, 6'd0};
    ar_push_id <= desc_grant ? DESC_ID : encode(reader_grant);
    ar_push_len <= desc_grant ? desc_len : 8'd1;
  end

  // per lane
  logic lane_rst_n;

  assign lane_rst_n = rst_n && !lane_clear;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [1:0] held_cancel_now;
    logic       cur_cancel_now;
    logic       old_cancel_now;
    logic       old_ending;
    logic       read_old;

    logic [1:0]      held_valid_next;
    logic [1:0][4:0] held_entry_next;
    logic [1:0][2:0] held_slot_next;
    logic [1:0]      held_cancel_next;
    logic            held_flushed_next;
    logic            cur_valid_next;
    logic [4:0]      cur_entry_next;
    logic [2:0]      cur_slot_next;
    logic            cur_cancel_next;
    logic [33:0]     cur_addr_next;
    logic [10:0]     cur_left_next;
    logic [4:0]      cur_out_next;
    logic            old_valid_next;
    logic [4:0]      old_entry_next;
    logic [2:0]      old_slot_next;
    logic            old_cancel_next;
    logic [4:0]      old_out_next;
    logic            old_done;
    logic            cur_done;
    logic [5:0]      credits_in;
    logic            left_next;
    logic            credits_next;

    assign held_cancel_now[0] = held_cancel[l][0] || slot_cancel[held_slot[l][0]];
    assign held_cancel_now[1] = held_cancel[l][1] || slot_cancel[held_slot[l][1]];
    assign cur_cancel_now = cur_cancel[l] || slot_cancel[cur_slot[l]];
    assign old_cancel_now = old_cancel[l] || slot_cancel[old_slot[l]];

    // Bursts return in issue order, so the previous chunk's come first. The
    // burst ends arrive a cycle late, and a lane whose previous chunk has
    // just had its last burst end already reads for the current one.
    assign old_ending = burst_done[l] && old_last[l];
    assign read_old = old_valid[l] && !old_ending;
    assign read_entry[l] = read_old ? old_entry[l] : cur_entry[l];
    assign read_drop[l] = read_old ? old_cancel[l] : cur_cancel[l];

    // Only the older held chunk is flushed. A lane acknowledges a flush when
    // the flushed chunk ends, so a flush of the chunk queued behind would
    // wait for the older chunk, whose reads a cancel may already have stopped.
    assign flush_issue[l] = lanes_on && !flush_busy[l] && held_valid[l][0] && !held_flushed[l]
                            && held_cancel[l][0];
    assign flush_target[l] = held_entry[l][0];

    always_comb begin
      held_valid_next = held_valid[l];
      held_entry_next = held_entry[l];
      held_slot_next = held_slot[l];
      held_cancel_next = held_cancel_now;
      held_flushed_next = held_flushed[l];

      if (flush_issue[l]) begin
        held_flushed_next = 1'b1;
      end

      if (done_valid[l]) begin
        if (held_valid_next[0] && held_entry_next[0] == done_entry[l]) begin
          held_valid_next[0] = held_valid_next[1];
          held_entry_next[0] = held_entry_next[1];
          held_slot_next[0] = held_slot_next[1];
          held_cancel_next[0] = held_cancel_next[1];
          held_flushed_next = 1'b0;
          held_valid_next[1] = 1'b0;
        end else if (held_valid_next[1] && held_entry_next[1] == done_entry[l]) begin
          held_valid_next[1] = 1'b0;
        end
      end

      if (take[l]) begin
        if (!held_valid_next[0]) begin
          held_valid_next[0] = 1'b1;
          held_entry_next[0] = cand_entry;
          held_slot_next[0] = cand_slot;
          held_cancel_next[0] = cand_cancel_now;
          held_flushed_next = 1'b0;
        end else begin
          held_valid_next[1] = 1'b1;
          held_entry_next[1] = cand_entry;
          held_slot_next[1] = cand_slot;
          held_cancel_next[1] = cand_cancel_now;
        end
      end
    end

    // Every value that an issue changes is formed for both outcomes, and the
    // late grant only selects. An issue leaves a burst outstanding, so the
    // current chunk cannot end in the cycle of an issue.
    logic            burst_old;
    logic            burst_cur;
    logic [4:0]      old_out_kept;
    logic [4:0]      cur_out_idle;
    logic [4:0]      cur_out_busy;
    logic [4:0]      cur_out_step;
    logic [10:0]     cur_left_idle;
    logic [10:0]     cur_left_busy;
    logic [10:0]     cur_left_step;
    logic            cur_done_idle;
    logic            cur_stays;
    logic            cur_moves;
    logic            old_last_next;

    assign burst_old = burst_done[l] && old_valid[l];
    assign burst_cur = burst_done[l] && !old_valid[l];
    assign old_out_kept = old_out[l] - {4'd0, burst_old};
    assign cur_out_idle = cur_out[l] - {4'd0, burst_cur};
    assign cur_out_busy = cur_out[l] + 5'd1 - {4'd0, burst_cur};
    assign cur_left_idle = cur_cancel[l] ? '0 : cur_left[l];
    assign cur_left_busy = cur_cancel[l] ? '0 : cur_left[l] - 11'd1;
    assign cur_out_step = issue[l] ? cur_out_busy : cur_out_idle;
    assign cur_left_step = issue[l] ? cur_left_busy : cur_left_idle;

    // a chunk stops reading once all its bursts are issued and back
    assign old_done = old_valid[l] && old_out_kept == '0;
    assign cur_done_idle = cur_valid[l] && cur_left_idle == '0 && cur_out_idle == '0;
    assign cur_done = cur_done_idle && !issue[l];
    assign cur_stays = cur_valid[l] && !cur_done;
    assign cur_moves = take[l] && cur_stays;

    assign old_valid_next = cur_moves || (old_valid[l] && !old_done);
    assign old_entry_next = cur_moves ? cur_entry[l] : old_entry[l];
    assign old_slot_next = cur_moves ? cur_slot[l] : old_slot[l];
    assign old_cancel_next = cur_moves ? cur_cancel_now : old_cancel_now;
    assign old_out_next = cur_moves ? cur_out_step : old_out_kept;
    assign old_last_next = cur_moves ? (issue[l] ? cur_out_busy == 5'd1 : cur_out_idle == 5'd1)
                                     : old_out_kept == 5'd1;

    assign cur_valid_next = take[l] || cur_stays;
    assign cur_entry_next = take[l] ? cand_entry : cur_entry[l];
    assign cur_slot_next = take[l] ? cand_slot : cur_slot[l];
    assign cur_cancel_next = take[l] ? cand_cancel_now : cur_cancel_now;
    assign cur_addr_next = take[l] ? cand_src[39:6] : (issue[l] ? cur_addr[l] + 34'd1 : cur_addr[l]);
    assign cur_left_next = take[l] ? burst_bytes[16:6] : cur_left_step;
    assign cur_out_next = take[l] ? '0 : cur_out_step;

    // The read request for the next cycle is formed from the candidate next
    // states, with the late grant and dispatch choosing among them at the end.
    assign credits_in = credits[l] + {5'd0, src_credit[l]} + {5'd0, drop_credit[l]};
    assign left_next = take[l] || (!cur_cancel[l] && (issue[l] ? cur_left[l] > 11'd1 : cur_left[l] != '0));
    assign credits_next = issue[l] ? credits_in >= 6'd4 : credits_in >= 6'd2;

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

    assign eligible_now[l] = lane_mask[l] && !held_valid[l][1] && cur_left[l] == '0
                             && (!cur_valid[l] || cur_out[l] == '0 || !old_valid[l]);

    always_ff @(posedge clk) begin
      if (!lane_rst_n) begin
        held_valid[l] <= '0;
        held_flushed[l] <= 1'b0;
        cur_valid[l] <= 1'b0;
        cur_left[l] <= '0;
        cur_out[l] <= '0;
        old_valid[l] <= 1'b0;
        old_out[l] <= '0;
        old_last[l] <= 1'b0;
        credits[l] <= INPUT_CREDITS;
        flush_busy[l] <= 1'b0;
        flush_valid[l] <= 1'b0;
        read_ready[l] <= 1'b0;
        eligible[l] <= 1'b0;
        idle[l] <= 1'b0;
      end else begin
        held_valid[l] <= held_valid_next;
        held_flushed[l] <= held_flushed_next;
        cur_valid[l] <= cur_valid_next;
        cur_left[l] <= cur_left_next;
        cur_out[l] <= cur_out_next;
        old_valid[l] <= old_valid_next;
        old_out[l] <= old_out_next;
        old_last[l] <= old_last_next;
        credits[l] <= credits_in - (issue[l] ? 6'd2 : 6'd0);
        flush_busy[l] <= flush_issue[l] || (flush_busy[l] && !flush_ack[l]);
        flush_valid[l] <= flush_issue[l];
        read_ready[l] <= lanes_on && left_next && !cur_cancel_next && credits_next;
        eligible[l] <= eligible_now[l] && !take[l];
        idle[l] <= eligible_now[l] && !held_valid[l][0] && !take[l];
      end
    end

    // entries, slots, cancel copies and addresses follow their valid bits
    always_ff @(posedge clk) begin
      held_entry[l] <= held_entry_next;
      held_slot[l] <= held_slot_next;
      held_cancel[l] <= held_cancel_next;
      cur_entry[l] <= cur_entry_next;
      cur_slot[l] <= cur_slot_next;
      cur_cancel[l] <= cur_cancel_next;
      cur_addr[l] <= cur_addr_next;
      old_entry[l] <= old_entry_next;
      old_slot[l] <= old_slot_next;
      old_cancel[l] <= old_cancel_next;
      if (flush_issue[l]) begin
        flush_entry[l] <= flush_target[l];
      end
    end

    assign lane_quiet[l] = !held_valid[l][0] && !cur_valid[l] && !old_valid[l] && !flush_busy[l]
                           && credits[l] == INPUT_CREDITS;
  end

  logic [31:0] reading_done;

  always_comb begin
    reading_done = '0;
    flush_set = '0;
    flush_clear = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      reading_done = reading_done | lane_reading_clear[l];
      flush_set = flush_set | lane_flush_set[l];
      flush_clear = flush_clear | lane_flush_clear[l];
    end
  end

  // The end of a chunk's reads reaches the window a cycle late, which only
  // holds its retirement back, and keeps the read grant out of the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_clear <= '0;
    end else begin
      reading_clear <= reading_done;
    end
  end

  assign lanes_idle = &lane_quiet;

endmodule
