// Input buffer: a two-beat staging queue in front of a 1 KB SRAM of 32 beat
// slots. Only the words of a beat that hold bytes of its chunk are written, and
// each slot is tagged with the lane chunk slot it belongs to. The parser reads
// the words of its own chunk in order, and slots of a chunk that ended early are
// marked dead and freed unread. Reads take the single port first, writes the
// cycles they leave.
module dcmp_lane_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         src_valid,
  input  logic [255:0] src_data,
  input  logic [4:0]   src_entry,
  output logic         src_free,
  output logic         src_credit,

  input  logic [1:0]   chunk_alloc,
  input  logic [1:0]   chunk_held,
  input  logic [1:0]   chunk_flushed,
  input  logic [4:0]   entry0,
  input  logic [4:0]   entry1,
  input  logic [5:0]   offset0,
  input  logic [5:0]   offset1,
  input  logic [16:0]  clen0,
  input  logic [16:0]  clen1,

  input  logic         rd_start,
  input  logic         rd_tag,
  input  logic [1:0]   rd_first_word,
  input  logic [13:0]  rd_words,
  input  logic         rd_release,
  input  logic         rd_word_free,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic         word_tag
);

  // Staging queue
  logic [255:0] stage_data  [2];
  logic [4:0]   stage_entry [2];
  logic [1:0]   stage_full;
  logic         stage_head;
  logic         stage_tail;
  logic         stage_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= '0;
      stage_head <= 1'b0;
      stage_tail <= 1'b0;
      src_free <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        stage_data[e] <= '0;
        stage_entry[e] <= '0;
      end
    end else begin
      if (src_valid) begin
        stage_data[stage_tail] <= src_data;
        stage_entry[stage_tail] <= src_entry;
        stage_full[stage_tail] <= 1'b1;
        stage_tail <= !stage_tail;
      end
      if (stage_pop) begin
        stage_full[stage_head] <= 1'b0;
        stage_head <= !stage_head;
      end
      src_free <= stage_pop;
    end
  end

  // Per chunk slot: next beat position and end of useful data, in words
  logic [14:0] beat_word [2];
  logic [13:0] end_word  [2];
  logic [1:0]  dead;
  logic        alloc_q;
  logic        alloc_qq;
  logic        alloc_slot_q;
  logic [2:0]  range_lo [2];
  logic [2:0]  range_hi [2];

  // Classify the head beat
  logic [4:0]  head_entry;
  logic [1:0]  hit;
  logic        hit_slot;
  logic        live;
  logic [2:0]  lo;
  logic [2:0]  hi;
  logic        classify;

  assign head_entry = stage_entry[stage_head];
  assign hit[0] = chunk_held[0] && (entry0 == head_entry) && !chunk_flushed[0] && !dead[0];
  assign hit[1] = chunk_held[1] && (entry1 == head_entry) && !chunk_flushed[1] && !dead[1];
  assign hit_slot = hit[1];
  assign live = hit[0] || hit[1];
  assign lo = range_lo[hit_slot];
  assign hi = range_hi[hit_slot];

  // The word range of each chunk slot's next beat is registered one cycle
  // after its position moves. That is early enough, because a slot takes at
  // most one beat every two cycles.
  logic [2:0]  fw [2];

  assign fw[0] = offset0[5:3];
  assign fw[1] = offset1[5:3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        range_lo[c] <= '0;
        range_hi[c] <= '0;
      end else begin
        if (beat_word[c] >= {12'd0, fw[c]}) begin
          range_lo[c] <= 3'd0;
        end else begin
          range_lo[c] <= fw[c] - beat_word[c][2:0];
        end
        if ({1'b0, end_word[c]} >= beat_word[c] + 15'd4) begin
          range_hi[c] <= 3'd4;
        end else if ({1'b0, end_word[c]} <= beat_word[c]) begin
          range_hi[c] <= 3'd0;
        end else begin
          range_hi[c] <= 3'(end_word[c] - beat_word[c][13:0]);
        end
      end
    end
  end

  logic       cls_valid;
  logic       cls_drop;
  logic       cls_slot;
  logic [1:0] cls_word;
  logic [1:0] cls_last;

  assign classify = !cls_valid && stage_full[stage_head] && !alloc_q && !alloc_qq;

  // SRAM slots
  logic [31:0] slot_full;
  logic [31:0] slot_dead;
  logic [31:0] slot_tag;
  logic [4:0]  wr_slot;
  logic [4:0]  rd_slot;
  logic [5:0]  occupied;

  // Port requests
  logic wr_req;
  logic rd_req;
  logic wr_grant;
  logic rd_grant;
  logic wr_done;

  logic        rd_active;
  logic        rd_tag_q;
  logic [13:0] rd_left;
  logic [1:0]  rd_word;
  logic [1:0]  rd_credit;
  logic        head_full;
  logic        head_dead;
  logic        dead_skip;
  logic        rd_free;

  assign head_full = slot_full[rd_slot];
  assign head_dead = slot_dead[rd_slot];
  assign dead_skip = head_full && head_dead;
  assign rd_req = rd_active && (rd_left != 14'd0) && (rd_credit != 2'd0) && head_full && !head_dead && (slot_tag[rd_slot] == rd_tag_q);
  assign wr_req = cls_valid && !cls_drop && (occupied != 6'd32);
  // Reads go first. A write only refills the buffer, while a parser that waits
  // on the port stops the lane, which happens most as the buffer fills at the
  // start of a chunk.
  assign wr_grant = wr_req && !rd_req;
  assign rd_grant = rd_req;
  assign wr_done = wr_grant && (cls_word == cls_last);
  assign rd_free = rd_grant && ((rd_word == 2'd3) || (rd_left == 14'd1));
  assign stage_pop = (cls_valid && cls_drop) || wr_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
      cls_drop <= 1'b0;
      cls_slot <= 1'b0;
      cls_word <= '0;
      cls_last <= '0;
      dead <= '0;
      alloc_q <= 1'b0;
      alloc_qq <= 1'b0;
      alloc_slot_q <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        beat_word[c] <= '0;
        end_word[c] <= '0;
      end
    end else begin
      alloc_q <= chunk_alloc != 2'b00;
      alloc_qq <= alloc_q;
      alloc_slot_q <= chunk_alloc[1];
      if (alloc_q) begin
        end_word[alloc_slot_q] <= 14'(({15'd0, alloc_slot_q ? offset1 : offset0} + {4'd0, alloc_slot_q ? clen1 : clen0} + 21'd7) >> 3);
      end

      for (int c = 0; c < 2; c++) begin
        if (chunk_alloc[c]) begin
          dead[c] <= 1'b0;
          beat_word[c] <= '0;
        end else if (rd_release && rd_tag == 1'(c)) begin
          dead[c] <= 1'b1;
        end
      end

      if (classify) begin
        cls_valid <= 1'b1;
        cls_drop <= !live || (lo >= hi);
        cls_slot <= hit_slot;
        cls_word <= lo[1:0];
        cls_last <= 2'(hi - 3'd1);
        if (live) begin
          beat_word[hit_slot] <= beat_word[hit_slot] + 15'd4;
        end
      end else if (stage_pop) begin
        cls_valid <= 1'b0;
      end else if (wr_grant) begin
        cls_word <= cls_word + 2'd1;
      end
    end
  end

  // Slot ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_dead <= '0;
      slot_tag <= '0;
      wr_slot <= '0;
      rd_slot <= '0;
      occupied <= '0;
      rd_active <= 1'b0;
      rd_tag_q <= 1'b0;
      rd_left <= '0;
      rd_word <= '0;
      rd_credit <= '0;
    end else begin
      occupied <= occupied + {5'd0, wr_done} - {5'd0, rd_free || dead_skip};

      if (rd_release) begin
        for (int s = 0; s < 32; s++) begin
          if (slot_full[s] && slot_tag[s] == rd_tag) begin
            slot_dead[s] <= 1'b1;
          end
        end
      end

      if (wr_done) begin
        slot_full[wr_slot] <= 1'b1;
        slot_tag[wr_slot] <= cls_slot;
        slot_dead[wr_slot] <= dead[cls_slot] || (rd_release && rd_tag == cls_slot);
        wr_slot <= wr_slot + 5'd1;
      end

      if (rd_free || dead_skip) begin
        slot_full[rd_slot] <= 1'b0;
        rd_slot <= rd_slot + 5'd1;
      end

      if (rd_start) begin
        rd_active <= 1'b1;
        rd_tag_q <= rd_tag;
        rd_left <= rd_words;
        rd_word <= rd_first_word;
        rd_credit <= 2'd2;
      end else begin
        if (rd_release && rd_tag == rd_tag_q) begin
          rd_active <= 1'b0;
        end
        if (rd_free || (rd_release && rd_tag == rd_tag_q)) begin
          rd_word <= '0;
        end else if (rd_grant) begin
          rd_word <= rd_word + 2'd1;
        end
        if (rd_grant) begin
          rd_left <= rd_left - 14'd1;
        end
        rd_credit <= rd_credit + {1'b0, rd_word_free} - {1'b0, rd_grant};
      end
    end
  end

  // Input SRAM
  logic        mem_ce;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign mem_ce = wr_grant || rd_grant;
  assign mem_addr = wr_grant ? {wr_slot, cls_word} : {rd_slot, rd_word};
  assign mem_wdata = stage_data[stage_head][64*cls_word +: 64];

  dcmp_sram_128x64 u_buffer (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (wr_grant),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_tag <= 1'b0;
    end else begin
      word_valid <= rd_grant;
      word_tag <= rd_tag_q;
    end
  end

  assign word_data = mem_rdata;

  // Credits back to the top, one pulse a cycle
  logic [5:0] credit_pend;
  logic [1:0] credit_add;

  assign credit_add = {1'b0, cls_valid && cls_drop} + {1'b0, rd_free || dead_skip};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pend <= '0;
      src_credit <= 1'b0;
    end else begin
      credit_pend <= credit_pend + {4'd0, credit_add} - {5'd0, credit_pend != 6'd0};
      src_credit <= credit_pend != 6'd0;
    end
  end

endmodule
