// Four-state reset run of the lane netlist, with every input held at a defined value
`timescale 1ns/1ps

module dcmp_reset_lane_tb;

  `include "clock.vh"
  `include "reset_check.vh"

  localparam int BEFORE_CYCLES = 5;
  localparam int RESET_CYCLES = 20;
  localparam int AFTER_CYCLES = 300;

  logic         rst_n = 1;
  logic         src_free;
  logic         src_credit;
  logic         line_valid;
  logic [255:0] line_data;
  logic [4:0]   line_entry;
  logic [9:0]   line_index;
  logic         line_last;
  logic         done_valid;
  logic [4:0]   done_entry;
  logic [1:0]   done_status;
  logic         flush_ack;
  logic [1:0]   scan_out;

  dcmp_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (1'b0),
    .chunk_entry  (5'd0),
    .chunk_offset (6'd0),
    .chunk_clen   (17'd0),
    .chunk_dlen   (17'd0),
    .chunk_crc    (32'd0),
    .src_valid    (1'b0),
    .src_data     (256'd0),
    .src_entry    (5'd0),
    .src_free     (src_free),
    .src_credit   (src_credit),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_entry   (line_entry),
    .line_index   (line_index),
    .line_last    (line_last),
    .line_credit  (1'b0),
    .done_valid   (done_valid),
    .done_entry   (done_entry),
    .done_status  (done_status),
    .flush_valid  (1'b0),
    .flush_entry  (5'd0),
    .flush_ack    (flush_ack),
    .scan_en      (1'b0),
    .scan_in      (2'd0),
    .scan_out     (scan_out)
  );

  int phase = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (phase == 2) begin
      checked++;
      check_control("src_free", src_free);
      check_control("src_credit", src_credit);
      check_control("line_valid", line_valid);
      check_control("line_last", line_last);
      check_control("done_valid", done_valid);
      check_control("flush_ack", flush_ack);
      check_data("line_data", ^line_data, line_valid);
      check_data("line_entry", ^line_entry, line_valid);
      check_data("line_index", ^line_index, line_valid);
      check_data("done_entry", ^done_entry, done_valid);
      check_data("done_status", ^done_status, done_valid);
      check_data("scan_out", ^scan_out, 1'b0);
    end
  end

  // The lane reset is synchronous and comes from the top's power sequencer,
  // which holds it for 20 cycles with the clock running.
  initial begin
    repeat (BEFORE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1;
    @(posedge clk);
    #0.01;
    phase = 2;
    repeat (AFTER_CYCLES) @(posedge clk);
    $display("CHECKED %0d", checked);
    $display("DONE");
    $finish;
  end

endmodule
