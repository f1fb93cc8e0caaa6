// LZ4 block parser. It takes the chunks of the lane in order, reads their bytes
// from a 16-byte window fed with input words, and sends literal runs (up to 8
// bytes a command) and matches to the copy engine. Every format rule is checked
// before the command that would break it, so no byte beyond dlen is produced.
// Any end of a chunk, clean or not, releases the rest of its input.
module dcmp_lane_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   chunk_pending,
  input  logic [1:0]   chunk_flushed,
  input  logic [5:0]   offset0,
  input  logic [5:0]   offset1,
  input  logic [16:0]  clen0,
  input  logic [16:0]  clen1,
  input  logic [16:0]  dlen0,
  input  logic [16:0]  dlen1,
  output logic         take,
  output logic         slot,

  output logic         in_start,
  output logic [1:0]   in_first_word,
  output logic [13:0]  in_words,
  output logic         in_release,
  output logic         in_word_free,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_tag,

  output logic         cmd_valid,
  output logic         cmd_match,
  output logic         cmd_end,
  output logic [1:0]   cmd_status,
  output logic [63:0]  cmd_data,
  output logic [3:0]   cmd_count,
  input  logic         cmd_ready
);

  typedef enum logic [3:0] {
    IDLE,
    TOKEN,
    LIT_EXT,
    LIT_CHECK,
    LIT,
    POST,
    OFFSET,
    MATCH_EXT,
    MATCH_CHECK,
    FINISH
  } state_t;

  state_t      state;
  logic [7:0]  window [16];
  logic [3:0]  rp;
  logic [4:0]  fill;
  logic        wh;
  logic        first;
  logic [2:0]  skip;
  logic [16:0] in_left;
  logic [16:0] produced;
  logic [16:0] dlen_left;
  logic [17:0] lit_len;
  logic [3:0]  match_nibble;
  logic [17:0] match_len;
  logic [15:0] match_offset;
  logic [1:0]  status;

  logic [5:0]  pick_offset;
  logic [16:0] pick_clen;
  logic [16:0] pick_dlen;

  assign pick_offset = slot ? offset1 : offset0;
  assign pick_clen = slot ? clen1 : clen0;
  assign pick_dlen = slot ? dlen1 : dlen0;

  // Next bytes of the stream
  logic [7:0] b [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      b[j] = window[rp + 4'(j)];
    end
  end

  logic        word_in;
  logic [4:0]  word_bytes;

  assign word_in = word_valid && (word_tag == slot) && (state != IDLE) && (state != FINISH);
  assign word_bytes = first ? (5'd8 - {2'd0, skip}) : 5'd8;

  // Bytes taken this cycle and the literal command
  logic [3:0]  k;
  logic [3:0]  lit_take;
  logic        fail;
  logic        clean_end;
  logic        push_lit;
  logic        push_match;
  logic        push_end;
  logic [16:0] left_after_match;

  assign lit_take = (lit_len < 18'd8 && lit_len[4:0] < fill) ? lit_len[3:0] :
                    ((fill < 5'd8) ? fill[3:0] : 4'd8);
  assign left_after_match = dlen_left - match_len[16:0];

  always_comb begin
    k = 4'd0;
    fail = 1'b0;
    clean_end = 1'b0;
    push_lit = 1'b0;
    push_match = 1'b0;
    push_end = 1'b0;
    case (state)
      TOKEN: begin
        if (fill != 5'd0) begin
          k = 4'd1;
        end
      end
      LIT_EXT, MATCH_EXT: begin
        if (in_left == 17'd0) begin
          fail = 1'b1;
        end else if (fill != 5'd0) begin
          k = 4'd1;
        end
      end
      LIT_CHECK: begin
        fail = (lit_len > {1'b0, in_left}) || (lit_len > {1'b0, dlen_left});
      end
      LIT: begin
        if (fill != 5'd0 && cmd_ready) begin
          k = lit_take;
          push_lit = 1'b1;
        end
      end
      POST: begin
        if (in_left == 17'd0) begin
          clean_end = (dlen_left == 17'd0);
          fail = (dlen_left != 17'd0);
        end else begin
          fail = (dlen_left == 17'd0) || (in_left < 17'd2);
        end
      end
      OFFSET: begin
        if (fill >= 5'd2) begin
          k = 4'd2;
        end
      end
      MATCH_CHECK: begin
        fail = (match_offset == 16'd0) || (match_offset > 16'd8192) ||
               ({1'b0, match_offset} > produced) || (match_len > {1'b0, dlen_left});
        push_match = !fail && cmd_ready;
      end
      FINISH: begin
        push_end = cmd_ready;
      end
      default: begin
      end
    endcase
  end

  assign cmd_valid = push_lit || push_match || push_end;
  assign cmd_match = push_match;
  assign cmd_end = push_end;
  assign cmd_status = status;
  assign cmd_count = k;

  always_comb begin
    cmd_data = '0;
    if (push_match) begin
      cmd_data[13:0] = match_offset[13:0];
      cmd_data[30:14] = match_len[16:0];
    end else begin
      for (int j = 0; j < 8; j++) begin
        cmd_data[8*j +: 8] = b[j];
      end
    end
  end

  // Input window bookkeeping
  assign in_word_free = ({1'b0, rp[2:0]} + k) >= 4'd8;
  assign take = (state == IDLE) && chunk_pending[slot];
  assign in_start = take;
  assign in_first_word = pick_offset[4:3];
  assign in_words = 14'(({15'd0, pick_offset[2:0]} + {1'b0, pick_clen} + 18'd7) >> 3);
  assign in_release = push_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        window[j] <= '0;
      end
      rp <= '0;
      fill <= '0;
      wh <= 1'b0;
      first <= 1'b0;
      skip <= '0;
    end else if (take) begin
      rp <= pick_offset[3:0];
      fill <= '0;
      wh <= pick_offset[3];
      first <= 1'b1;
      skip <= pick_offset[2:0];
    end else begin
      if (word_in) begin
        for (int j = 0; j < 8; j++) begin
          window[{wh, 3'(j)}] <= word_data[8*j +: 8];
        end
        wh <= !wh;
        first <= 1'b0;
      end
      rp <= rp + k;
      fill <= fill + (word_in ? word_bytes : 5'd0) - {1'b0, k};
    end
  end

  // Token state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      in_left <= '0;
      produced <= '0;
      dlen_left <= '0;
      lit_len <= '0;
      match_nibble <= '0;
      match_len <= '0;
      match_offset <= '0;
      status <= '0;
    end else begin
      in_left <= in_left - {13'd0, k};

      if (take) begin
        in_left <= pick_clen;
        produced <= '0;
        dlen_left <= pick_dlen;
        status <= 2'd0;
        state <= TOKEN;
      end else if (state != IDLE && state != FINISH && chunk_flushed[slot]) begin
        status <= 2'd3;
        state <= FINISH;
      end else if (fail) begin
        status <= 2'd2;
        state <= FINISH;
      end else begin
        case (state)
          TOKEN: begin
            if (k != 4'd0) begin
              lit_len <= {14'd0, b[0][7:4]};
              match_nibble <= b[0][3:0];
              state <= (b[0][7:4] == 4'hF) ? LIT_EXT : LIT_CHECK;
            end
          end
          LIT_EXT: begin
            if (k != 4'd0) begin
              lit_len <= lit_len[17] ? lit_len : lit_len + {10'd0, b[0]};
              if (b[0] != 8'hFF) begin
                state <= LIT_CHECK;
              end
            end
          end
          LIT_CHECK: begin
            state <= (lit_len == 18'd0) ? POST : LIT;
          end
          LIT: begin
            if (push_lit) begin
              lit_len <= lit_len - {14'd0, k};
              produced <= produced + {13'd0, k};
              dlen_left <= dlen_left - {13'd0, k};
              if (lit_len == {14'd0, k}) begin
                state <= POST;
              end
            end
          end
          POST: begin
            state <= clean_end ? FINISH : OFFSET;
          end
          OFFSET: begin
            if (k != 4'd0) begin
              match_offset <= {b[1], b[0]};
              match_len <= {14'd0, match_nibble} + 18'd4;
              state <= (match_nibble == 4'hF) ? MATCH_EXT : MATCH_CHECK;
            end
          end
          MATCH_EXT: begin
            if (k != 4'd0) begin
              match_len <= match_len[17] ? match_len : match_len + {10'd0, b[0]};
              if (b[0] != 8'hFF) begin
                state <= MATCH_CHECK;
              end
            end
          end
          MATCH_CHECK: begin
            if (push_match) begin
              produced <= produced + match_len[16:0];
              dlen_left <= left_after_match;
              if (in_left == 17'd0) begin
                status <= (left_after_match == 17'd0) ? 2'd0 : 2'd2;
                state <= FINISH;
              end else if (left_after_match == 17'd0) begin
                status <= 2'd2;
                state <= FINISH;
              end else begin
                state <= TOKEN;
              end
            end
          end
          FINISH: begin
            if (push_end) begin
              slot <= !slot;
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
