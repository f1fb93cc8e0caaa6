// Register port master on cfg_clk, with checks of the acknowledge protocol
`timescale 1ns/1ps

module dcmp_tb_reg_master
  import dcmp_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  bit busy = 0;
  int low_edges = 0;
  bit reset_acted = 0;
  int since_ack = 100;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // one access; keep leaves reg_req high for the next one
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, input bit keep = 0, input int limit = 64);
    int waited = 0;
    @(negedge cfg_clk);
    busy = 1;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    read_data = '0;
    forever begin
      @(negedge cfg_clk);
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for address %02h", limit, address));
        break;
      end
    end
    if (!keep) begin
      @(negedge cfg_clk);
      reg_req = 0;
      busy = 0;
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, input bit keep = 0);
    access(0, address, '0, data, keep);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, want, mask));
    end
  endtask

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      low_edges++;
      if (low_edges >= 2) begin
        reset_acted = 1;
        if (reg_ack) begin
          fail("reg_ack high while cfg_clk is in reset");
        end
      end
    end else if (reset_acted) begin
      low_edges = 0;
      if (reg_ack) begin
        if (!busy) begin
          fail("reg_ack with no access pending");
        end
        if (since_ack < 2) begin
          fail($sformatf("reg_ack %0d cycles after the previous one", since_ack));
        end
        since_ack = 0;
      end else if (reg_rdata != 0) begin
        fail($sformatf("reg_rdata is %08h without reg_ack", reg_rdata));
      end
      since_ack++;
    end
  end

endmodule
