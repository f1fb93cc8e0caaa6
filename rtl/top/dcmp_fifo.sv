// Synchronous FIFO whose head is always entry 0
// Entries move toward the head on a pop, so the head needs no read mux. The
// reset is folded into the entry selects, which makes every stored bit a
// single AND-OR gate in front of its flop.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // The write position is decoded for both outcomes of the pop, which
  // usually arrives late, and the pop only chooses between them.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             fill_popped;
    logic             fill_kept;
    logic             take_in;
    logic             take_next;
    logic             hold;
    logic [WIDTH-1:0] next;

    assign fill_popped = push && count == COUNT_WIDTH'(i + 1);
    assign fill_kept = push && count == COUNT_WIDTH'(i);
    assign take_in = rst_n && (pop ? fill_popped : fill_kept);
    assign take_next = rst_n && pop && !fill_popped;
    assign hold = rst_n && !pop && !fill_kept;

    if (i == DEPTH - 1) begin : g_last
      assign next = '0;
    end else begin : g_inner
      assign next = mem[i+1];
    end

    always_ff @(posedge clk) begin
      mem[i] <= ({WIDTH{take_in}} & push_data) | ({WIDTH{take_next}} & next) | ({WIDTH{hold}} & mem[i]);
    end
  end

  assign head = mem[0];

endmodule
