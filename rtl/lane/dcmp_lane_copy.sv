// Literal and match copy engine over the 8 KB window. Commands run in order at
// up to 8 bytes a cycle into a 32-byte register ring, which holds the current
// 16-byte line and the one before it. A completed line is written to its bank
// (bank = line bit 0) on an odd cycle and passed on to the CRC and the line
// assembler. Matches read a line pair from both banks on even cycles, and each
// source byte comes from the ring if its line is one of the two held there,
// otherwise from the captured pair.
module dcmp_lane_copy (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic         cmd_match,
  input  logic         cmd_end,
  input  logic [1:0]   cmd_status,
  input  logic         cmd_tag,
  input  logic [63:0]  cmd_data,
  input  logic [3:0]   cmd_count,
  output logic         cmd_ready,

  input  logic [1:0]   chunk_flushed,
  input  logic         room,
  input  logic         crc_done,

  output logic         ev_valid,
  output logic [127:0] ev_data,
  output logic [4:0]   ev_count,
  output logic         ev_last,
  output logic [1:0]   ev_status,
  output logic         ev_tag,
  output logic         odd
);

  // Cycle phase: reads on even cycles, writes on odd cycles

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // Command queue
  logic        fifo_match  [4];
  logic        fifo_end    [4];
  logic [1:0]  fifo_status [4];
  logic        fifo_tag    [4];
  logic [63:0] fifo_data   [4];
  logic [3:0]  fifo_count  [4];
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;
  logic [2:0]  fifo_used;
  logic        push;
  logic        pop;

  assign cmd_ready = (fifo_used != 3'd4);
  assign push = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        fifo_match[e] <= 1'b0;
        fifo_end[e] <= 1'b0;
        fifo_status[e] <= '0;
        fifo_tag[e] <= 1'b0;
        fifo_data[e] <= '0;
        fifo_count[e] <= '0;
      end
    end else if (push) begin
      fifo_match[fifo_wr] <= cmd_match;
      fifo_end[fifo_wr] <= cmd_end;
      fifo_status[fifo_wr] <= cmd_status;
      fifo_tag[fifo_wr] <= cmd_tag;
      fifo_data[fifo_wr] <= cmd_data;
      fifo_count[fifo_wr] <= cmd_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_used <= '0;
    end else begin
      if (push) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_used <= fifo_used + {2'b0, push} - {2'b0, pop};
    end
  end

  logic        head_valid;
  logic        head_match;
  logic        head_end;
  logic [1:0]  head_status;
  logic        head_tag;
  logic [63:0] head_data;
  logic [13:0] head_offset;
  logic [16:0] head_length;
  logic        head_far;

  assign head_valid = (fifo_used != 3'd0);
  assign head_match = fifo_match[fifo_rd];
  assign head_end = fifo_end[fifo_rd];
  assign head_status = fifo_status[fifo_rd];
  assign head_tag = fifo_tag[fifo_rd];
  assign head_data = fifo_data[fifo_rd];
  assign head_offset = head_data[13:0];
  assign head_length = head_match ? head_data[30:14] : {13'd0, fifo_count[fifo_rd]};
  assign head_far = head_match && (head_offset > 14'd16);

  // Active command and chunk position
  logic        act_valid;
  logic        act_match;
  logic        act_far;
  logic        act_tag;
  logic [63:0] act_literal;
  logic [16:0] act_rem;
  logic [4:0]  act_o16;
  logic [1:0]  act_seq;
  logic [4:0]  idx [8];
  logic [16:0] s_act;
  logic [16:0] d;
  logic [16:0] d_end;

  logic        ending;
  logic [1:0]  end_status;
  logic        end_tag;
  logic        end_inflight;

  // Register ring and captured bank pair, indexed by byte address bits 4:0
  logic [7:0]  ring [32];
  logic [255:0] sb;
  logic        sb_ok;
  logic [1:0]  sb_seq;
  logic        win_room;

  // Line waiting for its write slot
  logic         wq_valid;
  logic [127:0] wq_data;
  logic [4:0]   wq_count;
  logic         wq_last;
  logic [1:0]   wq_status;
  logic         wq_tag;
  logic [8:0]   wq_line;

  // Production this cycle
  logic        flushed_act;
  logic        prod_ok;
  logic        far_go;
  logic [3:0]  rem_min8;
  logic [3:0]  n;
  logic        fin;

  assign flushed_act = chunk_flushed[act_tag];
  assign prod_ok = odd ? win_room : room;
  assign far_go = act_far && sb_ok && (sb_seq == act_seq);
  assign rem_min8 = (act_rem > 17'd8) ? 4'd8 : act_rem[3:0];

  always_comb begin
    n = 4'd0;
    fin = 1'b0;
    if (act_valid) begin
      if (flushed_act) begin
        fin = 1'b1;
      end else if (!act_match) begin
        n = prod_ok ? act_rem[3:0] : 4'd0;
        fin = prod_ok;
      end else if (!act_far) begin
        n = prod_ok ? rem_min8 : 4'd0;
        fin = prod_ok && (act_rem <= 17'd8);
      end else begin
        n = far_go ? rem_min8 : 4'd0;
        fin = far_go && (act_rem <= 17'd8);
      end
    end
  end

  assign pop = head_valid && !ending && (!act_valid || fin);

  // Output bytes
  logic [7:0] out_byte [8];
  logic [7:0] ring_src [8];
  logic [7:0] bank_src [8];
  logic       use_ring [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ring_src[i] = ring[idx[i]];
      bank_src[i] = sb[8*idx[i] +: 8];
      use_ring[i] = ({1'b0, d[3:0]} + 5'(i)) >= act_o16;
      if (!act_match) begin
        out_byte[i] = act_literal[8*i +: 8];
      end else if (use_ring[i]) begin
        out_byte[i] = ring_src[i];
      end else begin
        out_byte[i] = bank_src[i];
      end
    end
  end

  // Ring update at byte address d
  logic [7:0] ring_next [32];
  logic [4:0] ring_pos  [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      ring_pos[k] = 5'(k) - d[4:0];
      if (ring_pos[k] < {1'b0, n}) begin
        ring_next[k] = out_byte[ring_pos[k][2:0]];
      end else begin
        ring_next[k] = ring[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!rst_n) begin
        ring[k] <= '0;
      end else begin
        ring[k] <= ring_next[k];
      end
    end
  end

  logic [16:0] d_next;
  logic        line_done;
  logic [127:0] line_data;
  logic [127:0] part_data;

  assign d_next = d + {13'd0, n};
  assign line_done = ({1'b0, d[3:0]} + {1'b0, n}) >= 5'd16;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      line_data[8*k +: 8] = d[4] ? ring_next[16+k] : ring_next[k];
      part_data[8*k +: 8] = d[4] ? ring[16+k] : ring[k];
    end
  end

  // Ring positions of the head command's sources. An offset below 8 repeats
  // its last bytes within one cycle's output.
  function automatic logic [2:0] repeat_pos(input logic [2:0] i, input logic [2:0] o);
    logic [2:0] r;
    case (o)
      3'd1: r = 3'd0;
      3'd2: r = {2'b0, i[0]};
      3'd3: r = (i >= 3'd6) ? i - 3'd6 : ((i >= 3'd3) ? i - 3'd3 : i);
      3'd4: r = {1'b0, i[1:0]};
      3'd5: r = (i >= 3'd5) ? i - 3'd5 : i;
      3'd6: r = (i >= 3'd6) ? i - 3'd6 : i;
      3'd7: r = (i == 3'd7) ? 3'd0 : i;
      default: r = i;
    endcase
    return r;
  endfunction

  logic [4:0] head_base [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (head_offset < 14'd8) begin
        head_base[i] = {2'b0, repeat_pos(3'(i), head_offset[2:0])} - head_offset[4:0];
      end else begin
        head_base[i] = 5'(i) - head_offset[4:0];
      end
    end
  end

  logic [4:0] head_o16;

  always_comb begin
    if (head_offset <= 14'd16) begin
      head_o16 = 5'd0;
    end else if (head_offset >= 14'd39) begin
      head_o16 = 5'd31;
    end else begin
      head_o16 = 5'(head_offset - 14'd16);
    end
  end

  // Chunk end: the partial line leaves once the write slot and the CRC are free
  logic end_go;

  assign end_go = ending && (!wq_valid || odd) && !end_inflight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_match <= 1'b0;
      act_far <= 1'b0;
      act_tag <= 1'b0;
      act_literal <= '0;
      act_rem <= '0;
      act_o16 <= '0;
      act_seq <= '0;
      s_act <= '0;
      d <= '0;
      d_end <= '0;
      ending <= 1'b0;
      end_status <= '0;
      end_tag <= 1'b0;
      end_inflight <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        idx[i] <= '0;
      end
    end else begin
      d <= d_next;

      if (pop && head_end) begin
        act_valid <= 1'b0;
        ending <= 1'b1;
        end_status <= head_status;
        end_tag <= head_tag;
      end else if (pop) begin
        act_valid <= 1'b1;
        act_match <= head_match;
        act_far <= head_far;
        act_tag <= head_tag;
        act_literal <= head_data;
        act_rem <= head_length;
        act_o16 <= head_o16;
        act_seq <= act_seq + 2'd1;
        s_act <= d_end - {3'd0, head_offset};
        d_end <= d_end + head_length;
        for (int i = 0; i < 8; i++) begin
          idx[i] <= d_next[4:0] + head_base[i];
        end
      end else if (fin) begin
        act_valid <= 1'b0;
      end else begin
        act_rem <= act_rem - {13'd0, n};
        s_act <= s_act + {13'd0, n};
        for (int i = 0; i < 8; i++) begin
          idx[i] <= idx[i] + {1'b0, n};
        end
      end

      if (end_go) begin
        ending <= 1'b0;
        d <= '0;
        d_end <= '0;
      end

      if (end_go) begin
        end_inflight <= 1'b1;
      end else if (crc_done) begin
        end_inflight <= 1'b0;
      end
    end
  end

  // Write slot queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
      wq_data <= '0;
      wq_count <= '0;
      wq_last <= 1'b0;
      wq_status <= '0;
      wq_tag <= 1'b0;
      wq_line <= '0;
    end else begin
      if (act_valid && line_done) begin
        wq_valid <= 1'b1;
        wq_data <= line_data;
        wq_count <= 5'd16;
        wq_last <= 1'b0;
        wq_status <= 2'd0;
        wq_tag <= act_tag;
        wq_line <= d[12:4];
      end else if (end_go) begin
        wq_valid <= 1'b1;
        wq_data <= part_data;
        wq_count <= {1'b0, d[3:0]};
        wq_last <= 1'b1;
        wq_status <= chunk_flushed[end_tag] ? 2'd3 : end_status;
        wq_tag <= end_tag;
        wq_line <= d[12:4];
      end else if (odd) begin
        wq_valid <= 1'b0;
      end
    end
  end

  assign ev_valid = odd && wq_valid;
  assign ev_data = wq_data;
  assign ev_count = wq_count;
  assign ev_last = wq_last;
  assign ev_status = wq_status;
  assign ev_tag = wq_tag;

  // Bank reads for the active match or for the next one. A pair read in an even
  // cycle is used in the two cycles after its capture and no later. Every line
  // older than the two in the ring has then been written at least one cycle
  // before the use, so the read, with the forwarded write, always holds it.
  logic        fin_in_window;
  logic        read_cont;
  logic        read_next;
  logic        read_issue;
  logic [12:0] read_src;
  logic [1:0]  read_seq;
  logic [8:0]  read_line;
  logic [8:0]  line_even;
  logic [8:0]  line_odd;

  always_comb begin
    if (!act_valid || flushed_act) begin
      fin_in_window = 1'b1;
    end else if (!act_match) begin
      fin_in_window = room;
    end else if (!act_far) begin
      fin_in_window = room && (act_rem <= 17'd16);
    end else begin
      fin_in_window = far_go && (act_rem <= 17'd16);
    end
  end

  // A lookahead read assumes the active command ends inside this window, so
  // the next match starts exactly two cycles after its read.
  assign read_cont = act_valid && act_far && !flushed_act && !(far_go && (act_rem <= 17'd16)) && room;
  assign read_next = !read_cont && !ending && fin_in_window && head_valid && head_far && room;
  assign read_issue = !odd && (read_cont || read_next);
  // Bank addresses wrap at the window size, so only bits 12:0 are formed
  assign read_src = read_cont ? (s_act[12:0] + (far_go ? 13'd16 : 13'd0)) : (d_end[12:0] - head_offset[12:0]);
  assign read_seq = read_cont ? act_seq : act_seq + 2'd1;
  assign read_line = read_src[12:4];
  assign line_even = read_line[0] ? read_line + 9'd1 : read_line;
  assign line_odd = read_line[0] ? read_line : read_line + 9'd1;

  logic        read_q;
  logic [1:0]  read_seq_q;
  logic [8:0]  line_even_q;
  logic [8:0]  line_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_seq_q <= '0;
      line_even_q <= '0;
      line_odd_q <= '0;
      win_room <= 1'b0;
    end else begin
      read_q <= read_issue;
      if (read_issue) begin
        read_seq_q <= read_seq;
        line_even_q <= line_even;
        line_odd_q <= line_odd;
      end
      if (!odd) begin
        win_room <= room;
      end
    end
  end

  // Window banks
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];
  logic         write_line;

  assign write_line = odd && wq_valid && !wq_last;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (odd) begin
        bank_ce[b] = write_line && (wq_line[0] == 1'(b));
        bank_we[b] = 1'b1;
        bank_addr[b] = wq_line[8:1];
      end else begin
        bank_ce[b] = read_issue;
        bank_we[b] = 1'b0;
        bank_addr[b] = (b == 0) ? line_even[8:1] : line_odd[8:1];
      end
    end
  end

  dcmp_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wq_data),
    .rdata (bank_rdata[0])
  );

  dcmp_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wq_data),
    .rdata (bank_rdata[1])
  );

  // Capture the pair. A line written in the capture cycle was missed by the
  // read one cycle earlier, so its data is taken from the write slot instead.
  // Line numbers modulo 512 are enough, because a read line is never more
  // than 512 lines behind the line being written.
  logic forward_even;
  logic forward_odd;

  assign forward_even = write_line && !wq_line[0] && (wq_line == line_even_q);
  assign forward_odd = write_line && wq_line[0] && (wq_line == line_odd_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb <= '0;
      sb_ok <= 1'b0;
      sb_seq <= '0;
    end else if (odd) begin
      sb_ok <= read_q;
      sb_seq <= read_seq_q;
      if (read_q) begin
        sb[127:0] <= forward_even ? wq_data : bank_rdata[0];
        sb[255:128] <= forward_odd ? wq_data : bank_rdata[1];
      end
    end
  end

endmodule
