// Command intake and request table
// Commands are registered at the port and applied one per cycle. A submit
// takes the tail slot of an in-order table of eight requests, and a cancel
// marks every slot that carries its ID. The oldest slot completes once it has
// nothing left in the window, and its completion goes to the completion queue.
module dcmp_cmd (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [127:0]     cmd_data,

  output logic [7:0]       slot_valid,
  output logic [7:0]       slot_cancel,
  output logic [7:0][15:0] slot_count,
  output logic [7:0][34:0] slot_table,
  output logic             submit,

  input  logic             alloc_valid,
  input  logic [2:0]       alloc_slot,
  input  logic [3:0]       alloc_count,

  input  logic             retire_valid,
  input  logic [2:0]       retire_slot,
  input  logic [2:0]       retire_status,

  input  logic             cpl_space,
  output logic             cpl_push,
  output logic [63:0]      cpl_push_data,

  output logic [3:0]       occupancy
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CANCELLED = 3'd1;

  // port register
  logic        in_valid;
  logic        in_cancel;
  logic [7:0]  in_id;
  logic [15:0] in_count;
  logic [34:0] in_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_cancel <= cmd_data[0];
    in_id <= cmd_data[15:8];
    in_count <= cmd_data[31:16];
    in_table <= cmd_data[103:69];
  end

  // table
  logic [7:0][7:0]  slot_id;
  logic [7:0][5:0]  slot_live;
  logic [7:0][15:0] slot_retired;
  logic [7:0][15:0] slot_good;
  logic [7:0][15:0] slot_first_bad;
  logic [7:0][2:0]  slot_status;
  logic [2:0]       head;
  logic [2:0]       tail;

  logic [7:0] cancel_hit;
  logic [7:0] cancel_seen;
  logic [7:0] slot_done;
  logic [7:0] alloc_hit;
  logic [7:0] retire_hit;
  logic [7:0] filling;
  logic       head_done;
  logic       head_cancel_now;
  logic       complete;

  assign submit = in_valid && !in_cancel;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      cancel_hit[s] = in_valid && in_cancel && slot_valid[s] && slot_id[s] == in_id;
      alloc_hit[s] = alloc_valid && alloc_slot == 3'(s);
      retire_hit[s] = retire_valid && retire_slot == 3'(s);
      filling[s] = submit && tail == 3'(s);
    end
  end

  // Completion reads a done bit registered a cycle earlier. A cancelled
  // request only counts as done once its cancel bit has been set for a full
  // cycle, because the descriptor fetch may still allocate for it in the first
  // cycle, and its live count is complete only after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_seen <= '0;
      slot_done <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        cancel_seen[s] <= slot_cancel[s] && !filling[s];
        slot_done[s] <= !filling[s] && (cancel_seen[s] ? slot_live[s] == '0
                                                         : slot_retired[s] == slot_count[s]);
      end
    end
  end

  assign head_done = slot_valid[head] && slot_done[head];
  assign complete = head_done && cpl_space;
  assign head_cancel_now = slot_cancel[head] || cancel_hit[head];

  assign cpl_push = complete;
  assign cpl_push_data = {slot_first_bad[head],
                          slot_good[head],
                          slot_count[head],
                          5'd0,
                          head_cancel_now ? STATUS_CANCELLED : slot_status[head],
                          slot_id[head]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_cancel <= '0;
      slot_live <= '0;
      slot_retired <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (filling[s]) begin
          slot_valid[s] <= 1'b1;
          slot_cancel[s] <= 1'b0;
          slot_live[s] <= '0;
          slot_retired[s] <= '0;
        end else begin
          if (complete && head == 3'(s)) begin
            slot_valid[s] <= 1'b0;
          end

          if (cancel_hit[s]) begin
            slot_cancel[s] <= 1'b1;
          end

          // the allocation arrives late, so both sums are formed ahead of it
          slot_live[s] <= alloc_hit[s] ? slot_live[s] + {2'b0, alloc_count} - {5'd0, retire_hit[s]}
                                       : slot_live[s] - {5'd0, retire_hit[s]};

          if (retire_hit[s]) begin
            slot_retired[s] <= slot_retired[s] + 1'b1;
          end
        end
      end

      if (submit) begin
        tail <= tail + 1'b1;
      end

      if (complete) begin
        head <= head + 1'b1;
      end
    end
  end

  // request fields and the completion being built, by retire order
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (filling[s]) begin
        slot_id[s] <= in_id;
        slot_count[s] <= in_count;
        slot_table[s] <= in_table;
        slot_good[s] <= '0;
        slot_first_bad[s] <= 16'hffff;
        slot_status[s] <= STATUS_OK;
      end else if (retire_hit[s]) begin
        if (retire_status == STATUS_OK) begin
          slot_good[s] <= slot_good[s] + 1'b1;
        end else if (retire_status != STATUS_CANCELLED && slot_first_bad[s] == 16'hffff) begin
          slot_first_bad[s] <= slot_retired[s];
          slot_status[s] <= retire_status;
        end
      end
    end
  end

  // occupancy and port ready
  logic [3:0] occupancy_next;
  logic [4:0] reserved;

  assign occupancy_next = occupancy + {3'd0, submit} - {3'd0, complete};
  assign reserved = {1'b0, occupancy_next} + {4'd0, cmd_valid && cmd_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      cmd_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      cmd_ready <= reserved < 5'd8;
    end
  end

endmodule
