// Protocol checks on the outputs of dcmp
`timescale 1ns/1ps

module dcmp_tb_axi_check
  import dcmp_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         cmd_ready,
  input logic         cpl_valid,

  input logic         axir_arvalid,
  input logic         axir_arready,
  input logic [39:0]  axir_araddr,
  input logic [3:0]   axir_arid,
  input logic [7:0]   axir_arlen,
  input logic [2:0]   axir_arsize,
  input logic [1:0]   axir_arburst,
  input logic         axir_rready,

  input logic         axiw_awvalid,
  input logic         axiw_awready,
  input logic [39:0]  axiw_awaddr,
  input logic [3:0]   axiw_awid,
  input logic [7:0]   axiw_awlen,
  input logic [2:0]   axiw_awsize,
  input logic [1:0]   axiw_awburst,
  input logic         axiw_wvalid,
  input logic         axiw_wready,
  input logic [255:0] axiw_wdata,
  input logic [31:0]  axiw_wstrb,
  input logic         axiw_wlast,
  input logic         axiw_bready
);

  // values shown in the previous cycle
  logic         ar_valid = 0;
  logic [56:0]  ar_payload = '0;
  logic         aw_valid = 0;
  logic [56:0]  aw_payload = '0;
  logic         w_valid = 0;
  logic [288:0] w_payload = '0;

  int  low_edges = 0;
  int  high_edges = 0;
  bit  reset_acted = 0;
  int  w_beat = 0;
  longint aw_bursts = 0;
  longint w_bursts = 0;
  int  descriptors_read [MAX_REQUESTS];

  initial begin
    for (int request = 0; request < MAX_REQUESTS; request++) begin
      descriptors_read[request] = 0;
    end
  end

  // Descriptors are read in request order and each once. Requests that were
  // cancelled or dropped by reset may be left unread.
  function automatic void check_descriptor_read(logic [39:0] address, int beats);
    int owner = -1;
    for (int request = 0; request < requests_accepted && owner < 0; request++) begin
      logic [39:0] table_start;
      table_start = request_table[request][167:128];
      if (!request_discarded[request] && address >= table_start
          && address < table_start + 40'(32 * int'(request_table[request][207:192]))) begin
        owner = request;
      end
    end
    if (owner < 0) begin
      return;
    end
    for (int request = 0; request < owner; request++) begin
      int count;
      count = int'(request_table[request][207:192]);
      if (!request_discarded[request] && request_cancel_cycle[request] < 0 && descriptors_read[request] < count) begin
        fail($sformatf("descriptor read 0x%010h of request %0d while request %0d has read %0d of its %0d",
                       address, owner, request, descriptors_read[request], count));
        break;
      end
    end
    if (address != request_table[owner][167:128] + 40'(32 * descriptors_read[owner])) begin
      fail($sformatf("descriptor read 0x%010h of request %0d, which has read %0d of its descriptors from 0x%010h",
                     address, owner, descriptors_read[owner], request_table[owner][167:128]));
    end
    descriptors_read[owner] += beats;
  endfunction

  // The drivers change their outputs at the falling edge by nonblocking
  // assignment, so a ready read here is the one that was in force at the last
  // rising edge, and it is paired with the valid saved a cycle ago.
  always @(negedge clk) begin
    logic [56:0] ar_now;
    logic [56:0] aw_now;
    logic [288:0] w_now;
    ar_now = {axir_araddr, axir_arid, axir_arlen, axir_arsize, axir_arburst};
    aw_now = {axiw_awaddr, axiw_awid, axiw_awlen, axiw_awsize, axiw_awburst};
    w_now = {axiw_wdata, axiw_wstrb, axiw_wlast};

    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 2) begin
        reset_acted = 1;
      end
      w_beat = 0;
      aw_bursts = 0;
      w_bursts = 0;
      ar_valid = 0;
      aw_valid = 0;
      w_valid = 0;
    end else begin
      low_edges = 0;
      high_edges++;
    end

    // outputs held low in reset and in the cycle after it
    if ((!rst_n && low_edges >= 2) || (rst_n && reset_acted && high_edges <= 2)) begin
      if (cmd_ready || cpl_valid || axir_arvalid || axir_rready || axiw_awvalid || axiw_wvalid || axiw_bready) begin
        fail($sformatf("ready or valid high in reset or in the cycle after (cmd_ready %b cpl_valid %b arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                       cmd_ready, cpl_valid, axir_arvalid, axir_rready, axiw_awvalid, axiw_wvalid, axiw_bready));
      end
    end

    if (rst_n && reset_acted) begin
      // a valid stays up with its payload until it is taken
      if (ar_valid && !axir_arready && (!axir_arvalid || ar_now != ar_payload)) begin
        fail("AR changed before it was taken");
      end
      if (aw_valid && !axiw_awready && (!axiw_awvalid || aw_now != aw_payload)) begin
        fail("AW changed before it was taken");
      end
      if (w_valid && !axiw_wready && (!axiw_wvalid || w_now != w_payload)) begin
        fail("W changed before it was taken");
      end

      // transfers at the last rising edge
      if (ar_valid && axir_arready && ar_payload[16:13] == 4'(DESC_ID)) begin
        check_descriptor_read(ar_payload[56:17], int'(ar_payload[12:5]) + 1);
      end
      if (aw_valid && axiw_awready) begin
        aw_bursts++;
      end
      if (w_valid && axiw_wready) begin
        if (w_payload[0] != (w_beat == 1)) begin
          fail($sformatf("WLAST is %b on beat %0d of a burst", w_payload[0], w_beat));
        end
        if (w_beat == 0) begin
          w_bursts++;
          if (w_bursts > aw_bursts + 1) begin
            fail("W leads AW by more than one burst");
          end
        end
        w_beat = w_beat == 0 ? 1 : 0;
      end

      // burst forms
      if (axir_arvalid) begin
        if (axir_arsize != 3'd5 || axir_arburst != 2'd1) begin
          fail($sformatf("AR with ARSIZE %0d ARBURST %0d", axir_arsize, axir_arburst));
        end
        if (axir_arid == 4'(DESC_ID)) begin
          if (axir_araddr[4:0] != 0 || axir_arlen > 8'd7) begin
            fail($sformatf("descriptor AR at 0x%010h with ARLEN %0d", axir_araddr, axir_arlen));
          end
        end else if (axir_arid < 4'(LANES)) begin
          if (axir_araddr[5:0] != 0 || axir_arlen != 8'd1) begin
            fail($sformatf("data AR at 0x%010h with ARLEN %0d", axir_araddr, axir_arlen));
          end
        end else begin
          fail($sformatf("AR with ARID %0d", axir_arid));
        end
        if (int'(axir_araddr[11:0]) + 32 * (int'(axir_arlen) + 1) > 4096) begin
          fail($sformatf("AR at 0x%010h with ARLEN %0d crosses a 4 KB boundary", axir_araddr, axir_arlen));
        end
      end
      if (axiw_awvalid) begin
        if (axiw_awid != 0 || axiw_awlen != 8'd1 || axiw_awsize != 3'd5 || axiw_awburst != 2'd1
            || axiw_awaddr[5:0] != 0) begin
          fail($sformatf("AW at 0x%010h with AWID %0d AWLEN %0d AWSIZE %0d AWBURST %0d",
                         axiw_awaddr, axiw_awid, axiw_awlen, axiw_awsize, axiw_awburst));
        end
      end

      // unknown values after reset
      if ($isunknown({cmd_ready, cpl_valid, axir_arvalid, axir_rready, axiw_awvalid, axiw_wvalid, axiw_bready})) begin
        fail("a ready or valid output is unknown");
      end

      ar_valid = axir_arvalid;
      ar_payload = ar_now;
      aw_valid = axiw_awvalid;
      aw_payload = aw_now;
      w_valid = axiw_wvalid;
      w_payload = w_now;
    end
  end

endmodule
