// Line assembler and output: 16-byte lines from the copy engine are paired into
// 32-byte words of the line buffer, and whole 64-byte lines leave as two beats in
// consecutive cycles against line credits. Words are written on even cycles and a
// line read starts only on an even cycle with no write, so the two never meet.
// The chunk ends on the done port once its last line has left and its CRC is in.
module dcmp_lane_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         odd,

  input  logic         ev_valid,
  input  logic [127:0] ev_data,
  input  logic [4:0]   ev_count,
  input  logic         ev_last,
  input  logic [1:0]   ev_status,

  input  logic         crc_done,
  input  logic         crc_ok,

  input  logic [4:0]   entry0,
  input  logic [4:0]   entry1,
  input  logic [1:0]   chunk_flushed,
  input  logic         flush_hit,
  input  logic [4:0]   flush_hit_entry,

  output logic         room,

  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [4:0]   line_entry,
  output logic [9:0]   line_index,
  output logic         line_last,
  input  logic         line_credit,

  output logic         done_valid,
  output logic [4:0]   done_entry,
  output logic [1:0]   done_status,
  output logic         done_fire,
  output logic         done_slot
);

  // Word assembly
  logic [12:0]  units;
  logic [127:0] even_half;
  logic         ww_valid;
  logic [255:0] ww_data;
  logic [5:0]   ww_addr;
  logic         ww_close;
  logic         close_only;
  logic         close_push;
  logic [10:0]  close_lines;
  logic [1:0]   close_code;
  logic [4:0]   wl;
  logic [12:0]  units_total;

  assign units_total = units + {12'd0, ev_count != 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units <= '0;
      even_half <= '0;
      ww_valid <= 1'b0;
      ww_data <= '0;
      ww_addr <= '0;
      ww_close <= 1'b0;
      close_only <= 1'b0;
      close_push <= 1'b0;
      close_lines <= '0;
      close_code <= '0;
    end else begin
      ww_valid <= 1'b0;
      close_only <= 1'b0;
      close_push <= 1'b0;
      if (ev_valid && !ev_last) begin
        units <= units + 13'd1;
        if (!units[0]) begin
          even_half <= ev_data;
        end else begin
          ww_valid <= 1'b1;
          ww_data <= {ev_data, even_half};
          ww_addr <= {wl, units[1]};
          ww_close <= units[1];
        end
      end else if (ev_valid) begin
        units <= '0;
        close_push <= 1'b1;
        close_lines <= 11'((units_total + 13'd3) >> 2);
        close_code <= ev_status;
        if (ev_count != 5'd0) begin
          ww_valid <= 1'b1;
          ww_data <= units[0] ? {ev_data, even_half} : {128'd0, ev_data};
          ww_addr <= {wl, units[1]};
          ww_close <= 1'b1;
        end else if (units[0]) begin
          ww_valid <= 1'b1;
          ww_data <= {128'd0, even_half};
          ww_addr <= {wl, units[1]};
          ww_close <= 1'b1;
        end else begin
          close_only <= units[1];
        end
      end
    end
  end

  // Chunk ends, in order
  logic [10:0] end_lines [2];
  logic [1:0]  end_code  [2];
  logic        end_wr;
  logic        end_rd;
  logic [1:0]  end_used;
  logic        crc_pass  [2];
  logic        crc_wr;
  logic        crc_rd;
  logic [1:0]  crc_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_wr <= 1'b0;
      crc_wr <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        end_lines[e] <= '0;
        end_code[e] <= '0;
        crc_pass[e] <= 1'b0;
      end
    end else begin
      if (close_push) begin
        end_lines[end_wr] <= close_lines;
        end_code[end_wr] <= close_code;
        end_wr <= !end_wr;
      end
      if (crc_done) begin
        crc_pass[crc_wr] <= crc_ok;
        crc_wr <= !crc_wr;
      end
    end
  end

  // Line reader
  logic        rptr;
  logic [4:0]  rl;
  logic [5:0]  lines_ready;
  logic [10:0] sent;
  logic [1:0]  credits;
  logic        credit_q;
  logic [4:0]  cur_entry;
  logic        cur_flushed;
  logic        at_end;
  logic        start;
  logic        skip;
  logic        line_added;
  logic        second;
  logic        cap_first;
  logic        cap_second;
  logic [4:0]  pend_entry;
  logic [9:0]  pend_index;
  logic        idle;

  assign cur_entry = rptr ? entry1 : entry0;
  assign cur_flushed = chunk_flushed[rptr] || (flush_hit && (flush_hit_entry == cur_entry));
  assign at_end = (end_used != 2'd0) && (sent == end_lines[end_rd]);
  assign line_added = (ww_valid && ww_close) || close_only;
  assign start = !odd && !ww_valid && (lines_ready != 6'd0) && (credits == 2'd2) && !at_end && !cur_flushed;
  assign skip = cur_flushed && (lines_ready != 6'd0) && !at_end;
  assign idle = !second && !cap_first && !cap_second && !line_valid;
  assign done_fire = at_end && idle && (crc_used != 2'd0);
  assign done_slot = rptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rptr <= 1'b0;
      rl <= '0;
      wl <= '0;
      lines_ready <= '0;
      sent <= '0;
      credits <= 2'd2;
      credit_q <= 1'b0;
      second <= 1'b0;
      cap_first <= 1'b0;
      cap_second <= 1'b0;
      pend_entry <= '0;
      pend_index <= '0;
      end_rd <= 1'b0;
      end_used <= '0;
      crc_rd <= 1'b0;
      crc_used <= '0;
    end else begin
      credit_q <= line_credit;
      credits <= credits + {1'b0, credit_q} - (start ? 2'd2 : 2'd0);
      lines_ready <= lines_ready + {5'd0, line_added} - {5'd0, start || skip};
      if (line_added) begin
        wl <= wl + 5'd1;
      end
      if (start || skip) begin
        rl <= rl + 5'd1;
        sent <= sent + 11'd1;
      end
      if (start) begin
        pend_entry <= cur_entry;
        pend_index <= sent[9:0];
      end
      second <= start;
      cap_first <= start;
      cap_second <= second;

      end_used <= end_used + {1'b0, close_push} - {1'b0, done_fire};
      crc_used <= crc_used + {1'b0, crc_done} - {1'b0, done_fire};
      if (done_fire) begin
        end_rd <= !end_rd;
        crc_rd <= !crc_rd;
        rptr <= !rptr;
        sent <= '0;
      end
    end
  end

  // Line buffer
  logic         lb_ce;
  logic         lb_we;
  logic [5:0]   lb_addr;
  logic [255:0] lb_rdata;

  assign lb_ce = ww_valid || start || second;
  assign lb_we = ww_valid;

  always_comb begin
    if (ww_valid) begin
      lb_addr = ww_addr;
    end else if (start) begin
      lb_addr = {rl, 1'b0};
    end else begin
      lb_addr = {rl - 5'd1, 1'b1};
    end
  end

  dcmp_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (lb_ce),
    .we    (lb_we),
    .addr  (lb_addr),
    .wdata (ww_data),
    .rdata (lb_rdata)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_data <= '0;
      line_entry <= '0;
      line_index <= '0;
      line_last <= 1'b0;
      done_valid <= 1'b0;
      done_entry <= '0;
      done_status <= '0;
    end else begin
      line_valid <= cap_first || cap_second;
      line_last <= cap_second;
      if (cap_first || cap_second) begin
        line_data <= lb_rdata;
        line_entry <= pend_entry;
        line_index <= pend_index;
      end
      done_valid <= done_fire;
      if (done_fire) begin
        done_entry <= cur_entry;
        if (chunk_flushed[rptr]) begin
          done_status <= 2'd3;
        end else if (end_code[end_rd] == 2'd2) begin
          done_status <= 2'd2;
        end else if (!crc_pass[crc_rd]) begin
          done_status <= 2'd1;
        end else begin
          done_status <= 2'd0;
        end
      end
    end
  end

  // Room for the copy engine, with margin for the bytes between it and here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= lines_ready <= 6'd26;
    end
  end

endmodule
