// Single-port SRAM wrapper, 128 words of 64 bits
module dcmp_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
