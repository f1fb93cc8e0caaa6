// cfg_clk at 250 MHz and the outputs of the top, for its testbenches

localparam real CFG_PERIOD = 4.0;

logic         cfg_clk = 0;
logic         cmd_ready;
logic         cpl_valid;
logic [63:0]  cpl_data;
logic         reg_ack;
logic [31:0]  reg_rdata;
logic         pwr_off_ack;
logic         axir_arvalid;
logic [39:0]  axir_araddr;
logic [3:0]   axir_arid;
logic [7:0]   axir_arlen;
logic [2:0]   axir_arsize;
logic [1:0]   axir_arburst;
logic         axir_rready;
logic         axiw_awvalid;
logic [39:0]  axiw_awaddr;
logic [3:0]   axiw_awid;
logic [7:0]   axiw_awlen;
logic [2:0]   axiw_awsize;
logic [1:0]   axiw_awburst;
logic         axiw_wvalid;
logic [255:0] axiw_wdata;
logic [31:0]  axiw_wstrb;
logic         axiw_wlast;
logic         axiw_bready;
logic [19:0]  scan_out;

initial begin
  #0.37;
  forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
end
