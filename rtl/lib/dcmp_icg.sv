// Clock gate, test enable on scan enable
module dcmp_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
