// Isolation clamp, one AND gate per bit
module dcmp_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             pass,
  output logic [WIDTH-1:0] q
);

  AND2x2_ASAP7_75t_R u_and [WIDTH-1:0] (
    .A (d),
    .B ({WIDTH{pass}}),
    .Y (q)
  );

endmodule
