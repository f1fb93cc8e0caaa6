// Decompressor lane: input buffer, LZ4 parser, copy engine, CRC-32C and line
// assembler. The lane holds at most two chunks, in two slots taken in turn, and
// every unit works on them in the order they were given.
module dcmp_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chunk_valid,
  input  logic [4:0]   chunk_entry,
  input  logic [5:0]   chunk_offset,
  input  logic [16:0]  chunk_clen,
  input  logic [16:0]  chunk_dlen,
  input  logic [31:0]  chunk_crc,

  input  logic         src_valid,
  input  logic [255:0] src_data,
  input  logic [4:0]   src_entry,
  output logic         src_free,
  output logic         src_credit,

  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [4:0]   line_entry,
  output logic [9:0]   line_index,
  output logic         line_last,
  input  logic         line_credit,

  output logic         done_valid,
  output logic [4:0]   done_entry,
  output logic [1:0]   done_status,

  input  logic         flush_valid,
  input  logic [4:0]   flush_entry,
  output logic         flush_ack,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Chunk slots
  logic [1:0]  held;
  logic [1:0]  pending;
  logic [1:0]  flushed;
  logic [4:0]  entry  [2];
  logic [5:0]  offset [2];
  logic [16:0] clen   [2];
  logic [16:0] dlen   [2];
  logic [31:0] crc    [2];
  logic        alloc_ptr;
  logic [1:0]  alloc;
  logic [1:0]  ack_owed [2];

  logic        take;
  logic        parse_slot;
  logic        done_fire;
  logic        done_slot;

  assign alloc[0] = chunk_valid && !alloc_ptr;
  assign alloc[1] = chunk_valid && alloc_ptr;

  // Flush, compared one cycle after it arrives
  logic       flush_q;
  logic [4:0] flush_entry_q;
  logic [1:0] flush_hit;
  logic [2:0] ack_pend;
  logic [2:0] ack_add;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      flush_hit[c] = flush_q && held[c] && (entry[c] == flush_entry_q) && !(done_fire && done_slot == 1'(c));
    end
  end

  assign ack_add = {2'd0, flush_q && (flush_hit == 2'b00)} + (done_fire ? {1'b0, ack_owed[done_slot]} : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      flush_entry_q <= '0;
      ack_pend <= '0;
      flush_ack <= 1'b0;
    end else begin
      flush_q <= flush_valid;
      flush_entry_q <= flush_entry;
      ack_pend <= ack_pend + ack_add - {2'd0, ack_pend != 3'd0};
      flush_ack <= ack_pend != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      pending <= '0;
      flushed <= '0;
      alloc_ptr <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        entry[c] <= '0;
        offset[c] <= '0;
        clen[c] <= '0;
        dlen[c] <= '0;
        crc[c] <= '0;
        ack_owed[c] <= '0;
      end
    end else begin
      if (chunk_valid) begin
        alloc_ptr <= !alloc_ptr;
      end
      for (int c = 0; c < 2; c++) begin
        if (alloc[c]) begin
          held[c] <= 1'b1;
          pending[c] <= 1'b1;
          flushed[c] <= 1'b0;
          entry[c] <= chunk_entry;
          offset[c] <= chunk_offset;
          clen[c] <= chunk_clen;
          dlen[c] <= chunk_dlen;
          crc[c] <= chunk_crc;
        end else if (done_fire && done_slot == 1'(c)) begin
          held[c] <= 1'b0;
          flushed[c] <= 1'b0;
        end else if (flush_hit[c]) begin
          flushed[c] <= 1'b1;
        end
        if (take && parse_slot == 1'(c)) begin
          pending[c] <= 1'b0;
        end
        if (done_fire && done_slot == 1'(c)) begin
          ack_owed[c] <= '0;
        end else if (flush_hit[c] && ack_owed[c] != 2'd3) begin
          ack_owed[c] <= ack_owed[c] + 2'd1;
        end
      end
    end
  end

  // Input buffer
  logic        rd_start;
  logic [1:0]  rd_first_word;
  logic [13:0] rd_words;
  logic        rd_release;
  logic        rd_word_free;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_tag;

  dcmp_lane_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .src_entry     (src_entry),
    .src_free      (src_free),
    .src_credit    (src_credit),
    .chunk_alloc   (alloc),
    .chunk_held    (held),
    .chunk_flushed (flushed),
    .entry0        (entry[0]),
    .entry1        (entry[1]),
    .offset0       (offset[0]),
    .offset1       (offset[1]),
    .clen0         (clen[0]),
    .clen1         (clen[1]),
    .rd_start      (rd_start),
    .rd_tag        (parse_slot),
    .rd_first_word (rd_first_word),
    .rd_words      (rd_words),
    .rd_release    (rd_release),
    .rd_word_free  (rd_word_free),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_tag      (word_tag)
  );

  // Token parser
  logic        cmd_valid;
  logic        cmd_match;
  logic        cmd_end;
  logic [1:0]  cmd_status;
  logic [63:0] cmd_data;
  logic [3:0]  cmd_count;
  logic        cmd_ready;

  dcmp_lane_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_pending (pending),
    .chunk_flushed (flushed),
    .offset0       (offset[0]),
    .offset1       (offset[1]),
    .clen0         (clen[0]),
    .clen1         (clen[1]),
    .dlen0         (dlen[0]),
    .dlen1         (dlen[1]),
    .take          (take),
    .slot          (parse_slot),
    .in_start      (rd_start),
    .in_first_word (rd_first_word),
    .in_words      (rd_words),
    .in_release    (rd_release),
    .in_word_free  (rd_word_free),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_tag      (word_tag),
    .cmd_valid     (cmd_valid),
    .cmd_match     (cmd_match),
    .cmd_end       (cmd_end),
    .cmd_status    (cmd_status),
    .cmd_data      (cmd_data),
    .cmd_count     (cmd_count),
    .cmd_ready     (cmd_ready)
  );

  // Copy engine
  logic         room;
  logic         crc_done;
  logic         crc_ok;
  logic         ev_valid;
  logic [127:0] ev_data;
  logic [4:0]   ev_count;
  logic         ev_last;
  logic [1:0]   ev_status;
  logic         ev_tag;
  logic         odd;

  dcmp_lane_copy u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_match     (cmd_match),
    .cmd_end       (cmd_end),
    .cmd_status    (cmd_status),
    .cmd_tag       (parse_slot),
    .cmd_data      (cmd_data),
    .cmd_count     (cmd_count),
    .cmd_ready     (cmd_ready),
    .chunk_flushed (flushed),
    .room          (room),
    .crc_done      (crc_done),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_count      (ev_count),
    .ev_last       (ev_last),
    .ev_status     (ev_status),
    .ev_tag        (ev_tag),
    .odd           (odd)
  );

  // CRC-32C
  dcmp_lane_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_data   (ev_data),
    .ev_count  (ev_count),
    .ev_last   (ev_last),
    .ev_tag    (ev_tag),
    .expected0 (crc[0]),
    .expected1 (crc[1]),
    .done      (crc_done),
    .done_ok   (crc_ok)
  );

  // Line assembler and output
  dcmp_lane_line u_line (
    .clk             (clk),
    .rst_n           (rst_n),
    .odd             (odd),
    .ev_valid        (ev_valid),
    .ev_data         (ev_data),
    .ev_count        (ev_count),
    .ev_last         (ev_last),
    .ev_status       (ev_status),
    .crc_done        (crc_done),
    .crc_ok          (crc_ok),
    .entry0          (entry[0]),
    .entry1          (entry[1]),
    .chunk_flushed   (flushed),
    .flush_hit       (flush_q),
    .flush_hit_entry (flush_entry_q),
    .room            (room),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_entry      (line_entry),
    .line_index      (line_index),
    .line_last       (line_last),
    .line_credit     (line_credit),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .done_status     (done_status),
    .done_fire       (done_fire),
    .done_slot       (done_slot)
  );

endmodule
