// Relay register that loads only for its own half of the spine
module dcmp_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic take;
  logic hold;

  // reset folded into the selects, one AND-OR gate per bit
  assign take = rst_n && load;
  assign hold = rst_n && !load;

  always_ff @(posedge clk) begin
    q <= ({WIDTH{take}} & d) | ({WIDTH{hold}} & q);
  end

endmodule
