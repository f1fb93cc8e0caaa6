// Retire window of 32 chunks
// Entries are taken in request order by the descriptor fetch and freed in the
// same order by retire. Each entry gathers the state that retire needs from
// the units that own it, and a ready bit is registered from that state every
// cycle. Every condition in it only becomes true once for an entry, so a ready
// bit that is a cycle old never retires a chunk early.
module dcmp_window #(
  parameter int NUM_LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      alloc_valid,
  input  logic [2:0]                alloc_slot,
  input  logic [3:0]                alloc_count,
  output logic [5:0]                free,
  output logic [5:0]                occupancy,
  output logic [4:0]                head,

  input  logic [31:0]               fill_select,
  input  logic                      fill_finish,
  input  logic [2:0]                fill_status,
  input  logic [33:0]               fill_dst,
  input  logic [15:0]               fill_dlen_m1,

  input  logic [31:0]               reading_set,
  input  logic [31:0]               reading_clear,
  input  logic [31:0]               finish_set,
  input  logic [31:0]               flush_set,
  input  logic [31:0]               flush_clear,

  input  logic [NUM_LANES-1:0]      done_valid,
  input  logic [NUM_LANES-1:0][4:0] done_entry,
  input  logic [NUM_LANES-1:0][1:0] done_status,
  input  logic [NUM_LANES-1:0]      line_valid,
  input  logic [NUM_LANES-1:0][4:0] line_entry,

  input  logic                      read_err_valid,
  input  logic [4:0]                read_err_entry,
  input  logic                      drop_valid,
  input  logic [4:0]                drop_entry,
  input  logic                      bresp_valid,
  input  logic [4:0]                bresp_entry,
  input  logic                      bresp_error,

  input  logic [7:0]                slot_cancel,
  input  logic                      retire,

  output logic [31:0]               entry_ready,
  output logic [31:0][2:0]          entry_status,
  output logic [31:0][2:0]          entry_slot,
  output logic [31:0]               entry_cancel,

  input  logic [4:0]                lookup_entry,
  output logic [33:0]               lookup_dst,
  output logic [15:0]               lookup_dlen_m1,

  output logic                      lines_busy
);

  localparam logic [2:0] STATUS_DESC_ERR = 3'd4;
  localparam logic [2:0] STATUS_READ_ERR = 3'd5;

  logic [4:0]       tail;
  logic [31:0]      live;
  logic [31:0]      entry_finished;
  logic [31:0]      reading;
  logic [31:0]      flush_wait;
  logic [31:0][5:0] lines;
  logic [31:0][1:0] lane_status;
  logic [31:0]      desc_err;
  logic [31:0]      read_err;
  logic [31:0]      write_err;
  logic [31:0][33:0] dst;
  logic [31:0][15:0] dlen_m1;

  // events decoded per entry
  logic [31:0]      alloc_hit;
  logic [31:0]      done_hit;
  logic [31:0][1:0] done_code;
  logic [31:0]      line_hit;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      alloc_hit[w] = alloc_valid && (5'(w) - tail) < {1'b0, alloc_count};
      done_hit[w] = 1'b0;
      done_code[w] = 2'd0;
      line_hit[w] = 1'b0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (done_valid[l] && done_entry[l] == 5'(w)) begin
          done_hit[w] = 1'b1;
          done_code[w] = done_code[w] | done_status[l];
        end
        if (line_valid[l] && line_entry[l] == 5'(w)) begin
          line_hit[w] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      entry_cancel <= '0;
      entry_finished <= '0;
      reading <= '0;
      flush_wait <= '0;
      lines <= '0;
      desc_err <= '0;
      read_err <= '0;
      write_err <= '0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        if (alloc_hit[w]) begin
          live[w] <= 1'b1;
          entry_cancel[w] <= slot_cancel[alloc_slot];
          entry_finished[w] <= 1'b0;
          reading[w] <= 1'b0;
          flush_wait[w] <= 1'b0;
          lines[w] <= '0;
          desc_err[w] <= 1'b0;
          read_err[w] <= 1'b0;
          write_err[w] <= 1'b0;
        end else begin
          if (retire && head == 5'(w)) begin
            live[w] <= 1'b0;
          end

          entry_cancel[w] <= entry_cancel[w] || (live[w] && slot_cancel[entry_slot[w]]);

          if ((fill_select[w] && fill_finish) || finish_set[w] || done_hit[w]) begin
            entry_finished[w] <= 1'b1;
          end

          if (fill_select[w]) begin
            desc_err[w] <= fill_status == STATUS_DESC_ERR;
            read_err[w] <= fill_status == STATUS_READ_ERR;
          end else if (read_err_valid && read_err_entry == 5'(w)) begin
            read_err[w] <= 1'b1;
          end

          if (bresp_valid && bresp_entry == 5'(w) && bresp_error) begin
            write_err[w] <= 1'b1;
          end

          reading[w] <= (reading[w] || reading_set[w]) && !reading_clear[w];
          flush_wait[w] <= (flush_wait[w] || flush_set[w]) && !flush_clear[w];

          lines[w] <= lines[w] + {5'd0, line_hit[w]}
                      - {5'd0, drop_valid && drop_entry == 5'(w)}
                      - {5'd0, bresp_valid && bresp_entry == 5'(w)};
        end
      end
    end
  end

  // request slot and lane result, read only while the entry is live
  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      if (alloc_hit[w]) begin
        entry_slot[w] <= alloc_slot;
        lane_status[w] <= '0;
      end else if (done_hit[w]) begin
        lane_status[w] <= done_code[w];
      end
    end
  end

  // ready and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= '0;
      lines_busy <= 1'b0;
    end else begin
      for (int w = 0; w < 32; w++) begin
        entry_ready[w] <= live[w] && entry_finished[w] && !reading[w] && !flush_wait[w]
                          && lines[w] == '0 && !(retire && head == 5'(w));
      end
      lines_busy <= 1'b0;
      for (int w = 0; w < 32; w++) begin
        if (lines[w] != '0) begin
          lines_busy <= 1'b1;
        end
      end
    end
  end

  // Precedence: cancel, then a bad descriptor or read error, then the lane's
  // own result, then a write error.
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      if (entry_cancel[w]) begin
        entry_status[w] = 3'd1;
      end else if (desc_err[w]) begin
        entry_status[w] = STATUS_DESC_ERR;
      end else if (read_err[w]) begin
        entry_status[w] = STATUS_READ_ERR;
      end else if (lane_status[w][1]) begin
        entry_status[w] = 3'd3;
      end else if (lane_status[w][0]) begin
        entry_status[w] = 3'd2;
      end else if (write_err[w]) begin
        entry_status[w] = 3'd6;
      end else begin
        entry_status[w] = 3'd0;
      end
    end
  end

  // pointers
  // All four outcomes of the late allocation and retire are summed from
  // registers, and the two events only select among them.
  logic [5:0] occupancy_grown;
  logic [5:0] free_shrunk;
  logic [5:0] occupancy_next;
  logic [5:0] free_next;

  assign occupancy_grown = occupancy + {2'b0, alloc_count};
  assign free_shrunk = free - {2'b0, alloc_count};

  always_comb begin
    case ({alloc_valid, retire})
      2'b00: begin
        occupancy_next = occupancy;
        free_next = free;
      end
      2'b01: begin
        occupancy_next = occupancy - 6'd1;
        free_next = free + 6'd1;
      end
      2'b10: begin
        occupancy_next = occupancy_grown;
        free_next = free_shrunk;
      end
      default: begin
        occupancy_next = occupancy_grown - 6'd1;
        free_next = free_shrunk + 6'd1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      free <= 6'd32;
    end else begin
      if (retire) begin
        head <= head + 1'b1;
      end
      if (alloc_valid) begin
        tail <= tail + {1'b0, alloc_count};
      end
      occupancy <= occupancy_next;
      free <= free_next;
    end
  end

  // destination table, reset folded into the write selects
  for (genvar w = 0; w < 32; w++) begin : g_table
    logic write;
    logic keep;

    assign write = rst_n && fill_select[w];
    assign keep = rst_n && !fill_select[w];

    always_ff @(posedge clk) begin
      dst[w] <= ({34{write}} & fill_dst) | ({34{keep}} & dst[w]);
      dlen_m1[w] <= ({16{write}} & fill_dlen_m1) | ({16{keep}} & dlen_m1[w]);
    end
  end

  assign lookup_dst = dst[lookup_entry];
  assign lookup_dlen_m1 = dlen_m1[lookup_entry];

endmodule
