// Completion queue and port register
module dcmp_cpl #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        space,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data
);

  logic [63:0]                head;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic                       load;
  logic                       pop;

  dcmp_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  assign space = count != ($clog2(DEPTH+1))'(DEPTH);
  assign load = !cpl_valid || cpl_ready;
  assign pop = load && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cpl_data <= head;
    end
  end

endmodule
