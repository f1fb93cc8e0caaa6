// Functional models of the two kit cells that the RTL instantiates

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A & B;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
