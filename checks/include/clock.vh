// clk at 937.5 MHz for the netlist testbenches

localparam real CLK_PERIOD = 1.0667;

logic clk = 0;

always #(CLK_PERIOD / 2.0) clk = ~clk;
