// Synchronous FIFO with one-hot read and write pointers
// Stored entries never move, so a late pop only steps the read pointer and
// the count instead of driving the selects of every stored bit. The head is
// an AND-OR select by the registered read pointer. The reset is folded into
// the write selects, one AND-OR gate per stored bit.
module dcmp_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [DEPTH-1:0] read_at;
  logic [DEPTH-1:0] write_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_at <= DEPTH'(1);
      write_at <= DEPTH'(1);
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (pop) begin
        read_at <= {read_at[DEPTH-2:0], read_at[DEPTH-1]};
      end
      if (push) begin
        write_at <= {write_at[DEPTH-2:0], write_at[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic keep;

    assign write = rst_n && push && write_at[i];
    assign keep = rst_n && !(push && write_at[i]);

    always_ff @(posedge clk) begin
      mem[i] <= ({WIDTH{write}} & push_data) | ({WIDTH{keep}} & mem[i]);
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_at[i]}} & mem[i]);
    end
  end

endmodule
