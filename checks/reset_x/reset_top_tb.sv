// Four-state reset run of the top netlist, with every input held at a defined value
`timescale 1ns/1ps

module dcmp_reset_top_tb;

  `include "clock.vh"
  `include "dcmp_tb.vh"
  `include "reset_check.vh"

  localparam int BEFORE_CYCLES = 5;
  localparam int RESET_CYCLES = 20;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int AFTER_CYCLES = 400;

  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic reg_req = 0;

  dcmp dut (
    .cmd_valid    (1'b0),
    .cmd_data     (128'd0),
    .cpl_ready    (1'b1),
    .reg_we       (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'd0),
    .pwr_off_req  (1'b0),
    .axir_arready (1'b1),
    .axir_rvalid  (1'b0),
    .axir_rdata   (256'd0),
    .axir_rid     (4'd0),
    .axir_rresp   (2'd0),
    .axir_rlast   (1'b0),
    .axiw_awready (1'b1),
    .axiw_wready  (1'b1),
    .axiw_bvalid  (1'b0),
    .axiw_bid     (4'd0),
    .axiw_bresp   (2'd0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .*
  );

  // Phases: 0 before reset, 1 in reset from the first edge after it was
  // asserted, 2 after release
  int phase = 0;
  int cfg_phase = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (phase == 1) begin
      check_low("cmd_ready", cmd_ready);
      check_low("cpl_valid", cpl_valid);
      check_low("axir_arvalid", axir_arvalid);
      check_low("axir_rready", axir_rready);
      check_low("axiw_awvalid", axiw_awvalid);
      check_low("axiw_wvalid", axiw_wvalid);
      check_low("axiw_bready", axiw_bready);
      check_low("pwr_off_ack", pwr_off_ack);
    end
    if (phase == 2) begin
      checked++;
      check_control("cmd_ready", cmd_ready);
      check_control("cpl_valid", cpl_valid);
      check_control("pwr_off_ack", pwr_off_ack);
      check_control("axir_arvalid", axir_arvalid);
      check_control("axir_rready", axir_rready);
      check_control("axiw_awvalid", axiw_awvalid);
      check_control("axiw_wvalid", axiw_wvalid);
      check_control("axiw_wlast", axiw_wlast);
      check_control("axiw_bready", axiw_bready);
      check_data("cpl_data", ^cpl_data, cpl_valid);
      check_data("axir_araddr", ^axir_araddr, axir_arvalid);
      check_data("axir_arid", ^axir_arid, axir_arvalid);
      check_data("axir_arlen", ^axir_arlen, axir_arvalid);
      check_data("axir_arsize", ^axir_arsize, axir_arvalid);
      check_data("axir_arburst", ^axir_arburst, axir_arvalid);
      check_data("axiw_awaddr", ^axiw_awaddr, axiw_awvalid);
      check_data("axiw_awid", ^axiw_awid, axiw_awvalid);
      check_data("axiw_awlen", ^axiw_awlen, axiw_awvalid);
      check_data("axiw_awsize", ^axiw_awsize, axiw_awvalid);
      check_data("axiw_awburst", ^axiw_awburst, axiw_awvalid);
      check_data("axiw_wdata", ^axiw_wdata, axiw_wvalid);
      check_data("axiw_wstrb", ^axiw_wstrb, axiw_wvalid);
      check_data("scan_out", ^scan_out, 1'b0);
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_phase == 1) begin
      check_low("reg_ack", reg_ack);
    end
    if (cfg_phase == 2) begin
      check_control("reg_ack", reg_ack);
      // reg_rdata is 0 outside the acknowledge cycle
      check_data("reg_rdata", ^reg_rdata, 1'b1);
    end
  end

  initial begin
    // clocks run with the state unknown, then rst_n and cfg_rst_n are asserted
    // between edges and released a quarter cycle after an edge
    repeat (BEFORE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 0;
    cfg_rst_n = 0;
    fork
      begin
        @(posedge clk);
        #0.01;
        phase = 1;
        repeat (RESET_CYCLES - 1) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1;
        @(posedge clk);
        #0.01;
        phase = 2;
      end
      begin
        @(posedge cfg_clk);
        #0.01;
        cfg_phase = 1;
        repeat (CFG_RESET_CYCLES - 1) @(posedge cfg_clk);
        #1.0;
        cfg_rst_n = 1;
        @(posedge cfg_clk);
        #0.01;
        cfg_phase = 2;
        // one read raised in the first cycle out of reset
        #1.0;
        reg_req = 1;
        repeat (8) begin
          @(posedge cfg_clk);
          if (reg_ack === 1'b1) begin
            $display("READ 00 %08h", reg_rdata);
            #1.0;
            reg_req = 0;
          end
        end
        reg_req = 0;
      end
    join
    repeat (AFTER_CYCLES) @(posedge clk);
    $display("CHECKED %0d", checked);
    $display("DONE");
    $finish;
  end

endmodule
