// Clamps on every output of one lane
module dcmp_lane_iso (
  input  logic         pass,

  input  logic         lane_src_free,
  input  logic         lane_src_credit,
  input  logic         lane_line_valid,
  input  logic [255:0] lane_line_data,
  input  logic [4:0]   lane_line_entry,
  input  logic [9:0]   lane_line_index,
  input  logic         lane_line_last,
  input  logic         lane_done_valid,
  input  logic [4:0]   lane_done_entry,
  input  logic [1:0]   lane_done_status,
  input  logic         lane_flush_ack,
  input  logic [1:0]   lane_scan_out,

  output logic         src_free,
  output logic         src_credit,
  output logic         line_valid,
  output logic [255:0] line_data,
  output logic [4:0]   line_entry,
  output logic [9:0]   line_index,
  output logic         line_last,
  output logic         done_valid,
  output logic [4:0]   done_entry,
  output logic [1:0]   done_status,
  output logic         flush_ack,
  output logic [1:0]   scan_out
);

  localparam int WIDTH = 286;

  dcmp_clamp #(
    .WIDTH (WIDTH)
  ) u_clamp (
    .d    ({lane_src_free, lane_src_credit, lane_line_valid, lane_line_data, lane_line_entry,
            lane_line_index, lane_line_last, lane_done_valid, lane_done_entry, lane_done_status,
            lane_flush_ack, lane_scan_out}),
    .pass (pass),
    .q    ({src_free, src_credit, line_valid, line_data, line_entry,
            line_index, line_last, done_valid, done_entry, done_status,
            flush_ack, scan_out})
  );

endmodule
