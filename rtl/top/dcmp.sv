// wadena-dcmp top level
module dcmp #(
  parameter int NUM_LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,

  input  logic                       cmd_valid,
  output logic                       cmd_ready,
  input  logic [127:0]               cmd_data,

  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [63:0]                cpl_data,

  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       pwr_off_req,
  output logic                       pwr_off_ack,

  output logic                       axir_arvalid,
  input  logic                       axir_arready,
  output logic [39:0]                axir_araddr,
  output logic [3:0]                 axir_arid,
  output logic [7:0]                 axir_arlen,
  output logic [2:0]                 axir_arsize,
  output logic [1:0]                 axir_arburst,
  input  logic                       axir_rvalid,
  output logic                       axir_rready,
  input  logic [255:0]               axir_rdata,
  input  logic [3:0]                 axir_rid,
  input  logic [1:0]                 axir_rresp,
  input  logic                       axir_rlast,

  output logic                       axiw_awvalid,
  input  logic                       axiw_awready,
  output logic [39:0]                axiw_awaddr,
  output logic [3:0]                 axiw_awid,
  output logic [7:0]                 axiw_awlen,
  output logic [2:0]                 axiw_awsize,
  output logic [1:0]                 axiw_awburst,
  output logic                       axiw_wvalid,
  input  logic                       axiw_wready,
  output logic [255:0]               axiw_wdata,
  output logic [31:0]                axiw_wstrb,
  output logic                       axiw_wlast,
  input  logic                       axiw_bvalid,
  output logic                       axiw_bready,
  input  logic [3:0]                 axiw_bid,
  input  logic [1:0]                 axiw_bresp,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [2*NUM_LANES+3:0]     scan_in,
  output logic [2*NUM_LANES+3:0]     scan_out
);

  // The write queue backs the root's line credits and covers their six-cycle
  // loop from a grant to the returned credit. A lane takes a beat every four
  // cycles at best, and with read latency drawn per burst several bursts of
  // one lane can arrive back to back. Twelve R queue entries hold such a run
  // while beats for other lanes pass it and the R port stays busy. Six
  // emptied the R bus once the latency spread over 20 cycles.
  localparam int DESC_QUEUE_DEPTH = 8;
  localparam int READ_QUEUE_DEPTH = 12;
  localparam int WRITE_QUEUE_DEPTH = 6;

  // resets
  logic core_rst_n;
  logic cfg_core_rst_n;

  dcmp_rst_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_n    (core_rst_n)
  );

  dcmp_rst_sync u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_n    (cfg_core_rst_n)
  );

  // power sequencer
  logic lanes_idle;
  logic [NUM_LANES-1:0] clamp_pass;
  logic lane_clk_en;
  logic [NUM_LANES-1:0] lane_rst_n;
  logic lane_clear;
  logic lanes_on;
  logic lanes_run;

  dcmp_pwr #(
    .NUM_LANES (NUM_LANES)
  ) u_pwr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .lanes_idle  (lanes_idle),
    .clamp_pass  (clamp_pass),
    .lane_clk_en (lane_clk_en),
    .lane_rst_n  (lane_rst_n),
    .lane_clear  (lane_clear),
    .lanes_on    (lanes_on),
    .lanes_run   (lanes_run)
  );

  // lane boundary
  logic [NUM_LANES-1:0]         lane_clk;
  logic [NUM_LANES-1:0]         line_credit;

  logic [NUM_LANES-1:0]         raw_src_free;
  logic [NUM_LANES-1:0]         raw_src_credit;
  logic [NUM_LANES-1:0]         raw_line_valid;
  logic [NUM_LANES-1:0][255:0]  raw_line_data;
  logic [NUM_LANES-1:0][4:0]    raw_line_entry;
  logic [NUM_LANES-1:0][9:0]    raw_line_index;
  logic [NUM_LANES-1:0]         raw_line_last;
  logic [NUM_LANES-1:0]         raw_done_valid;
  logic [NUM_LANES-1:0][4:0]    raw_done_entry;
  logic [NUM_LANES-1:0][1:0]    raw_done_status;
  logic [NUM_LANES-1:0]         raw_flush_ack;
  logic [NUM_LANES-1:0][1:0]    raw_scan_out;

  // A lane's chain input is gated by test_mode, as its output is below: in
  // func and lanes_off case analysis then holds it constant, where the
  // lane's view would time it at a tenth of the period from the west edge
  // (scan_in[6] to u_lane3 missed setup by 238.5 ps in func, top-place-15).
  logic [2*NUM_LANES-1:0]       lane_scan_in;
  assign lane_scan_in = scan_in[2*NUM_LANES-1:0] & {2*NUM_LANES{test_mode}};

  logic [NUM_LANES-1:0]         iso_src_free;
  logic [NUM_LANES-1:0]         iso_src_credit;
  logic [NUM_LANES-1:0]         iso_line_valid;
  logic [NUM_LANES-1:0][271:0]  iso_line_beat;
  logic [NUM_LANES-1:0]         iso_done_valid;
  logic [NUM_LANES-1:0][4:0]    iso_done_entry;
  logic [NUM_LANES-1:0][1:0]    iso_done_status;
  logic [NUM_LANES-1:0]         iso_flush_ack;
  logic [NUM_LANES-1:0][1:0]    iso_scan_out;

  logic [NUM_LANES-1:0]         done_valid;
  logic [NUM_LANES-1:0][4:0]    done_entry;
  logic [NUM_LANES-1:0][1:0]    done_status;
  logic [NUM_LANES-1:0]         flush_ack;
  logic [NUM_LANES-1:0]         src_free;
  logic [NUM_LANES-1:0]         src_credit;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_boundary
    logic [255:0] line_data;
    logic [4:0]   line_entry;
    logic [9:0]   line_index;
    logic         line_last;

    dcmp_icg u_icg (
      .clk     (clk),
      .enable  (lane_clk_en),
      .scan_en (scan_en),
      .gclk    (lane_clk[l])
    );

    dcmp_lane_iso u_iso (
      .pass             (clamp_pass[l]),
      .lane_src_free    (raw_src_free[l]),
      .lane_src_credit  (raw_src_credit[l]),
      .lane_line_valid  (raw_line_valid[l]),
      .lane_line_data   (raw_line_data[l]),
      .lane_line_entry  (raw_line_entry[l]),
      .lane_line_index  (raw_line_index[l]),
      .lane_line_last   (raw_line_last[l]),
      .lane_done_valid  (raw_done_valid[l]),
      .lane_done_entry  (raw_done_entry[l]),
      .lane_done_status (raw_done_status[l]),
      .lane_flush_ack   (raw_flush_ack[l]),
      .lane_scan_out    (raw_scan_out[l]),
      .src_free         (iso_src_free[l]),
      .src_credit       (iso_src_credit[l]),
      .line_valid       (iso_line_valid[l]),
      .line_data        (line_data),
      .line_entry       (line_entry),
      .line_index       (line_index),
      .line_last        (line_last),
      .done_valid       (iso_done_valid[l]),
      .done_entry       (iso_done_entry[l]),
      .done_status      (iso_done_status[l]),
      .flush_ack        (iso_flush_ack[l]),
      .scan_out         (iso_scan_out[l])
    );

    assign iso_line_beat[l] = {line_last, line_index, line_entry, line_data};

    // Lane status is registered once at the spine centre, the same single
    // stage as the line events at the column, so a line is counted before its
    // chunk's done is seen.
    dcmp_pipe #(
      .WIDTH  (11),
      .STAGES (1)
    ) u_status_relay (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({iso_done_valid[l], iso_done_entry[l], iso_done_status[l], iso_flush_ack[l],
               iso_src_free[l], iso_src_credit[l]}),
      .q     ({done_valid[l], done_entry[l], done_status[l], flush_ack[l],
               src_free[l], src_credit[l]})
    );

    // A lane's chain reaches its port only in test mode. Outside it the
    // port is held low, so that case analysis on test_mode holds it
    // constant in the functional modes, where it carries no function: timed
    // at a tenth of the period across up to 500 um of die, the lane chains'
    // outputs missed setup there by 157.4 ps (top-route-4).
    assign scan_out[2*l+1:2*l] = iso_scan_out[l] & {2{test_mode}};
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[2*NUM_LANES+3:2*NUM_LANES] = '0;

  // request table
  logic             submit;
  logic             cmd_alloc_valid;
  logic [2:0]       cmd_alloc_slot;
  logic [3:0]       cmd_alloc_count;
  logic [7:0]       slot_valid;
  logic [7:0]       slot_cancel;
  logic [7:0][15:0] slot_count;
  logic [7:0][34:0] slot_table;
  logic             retire_valid;
  logic [2:0]       retire_slot;
  logic [2:0]       retire_status;
  logic             cpl_space;
  logic             cpl_push;
  logic [63:0]      cpl_push_data;
  logic [3:0]       request_occupancy;

  dcmp_cmd u_cmd (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .slot_valid    (slot_valid),
    .slot_cancel   (slot_cancel),
    .slot_count    (slot_count),
    .slot_table    (slot_table),
    .submit        (submit),
    .alloc_valid   (cmd_alloc_valid),
    .alloc_slot    (cmd_alloc_slot),
    .alloc_count   (cmd_alloc_count),
    .retire_valid  (retire_valid),
    .retire_slot   (retire_slot),
    .retire_status (retire_status),
    .cpl_space     (cpl_space),
    .cpl_push      (cpl_push),
    .cpl_push_data (cpl_push_data),
    .occupancy     (request_occupancy)
  );

  dcmp_cpl u_cpl (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .push      (cpl_push),
    .push_data (cpl_push_data),
    .space     (cpl_space),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  // descriptor fetch
  logic          desc_req;
  logic [39:0]   desc_addr;
  logic [7:0]    desc_len;
  logic          desc_grant;
  logic          desc_beat_valid;
  logic [255:0]  desc_beat_data;
  logic          desc_beat_error;
  logic [31:0]   fill_select;
  logic          fill_finish;
  logic [2:0]    fill_status;
  logic [33:0]   fill_dst;
  logic [15:0]   fill_dlen_m1;
  logic          queue_valid;
  logic [114:0]  queue_head;
  logic          queue_pop;
  logic [5:0]    window_free;
  logic [31:0]   entry_cancel;
  logic [31:0][2:0] entry_slot;

  dcmp_desc #(
    .QUEUE_DEPTH (DESC_QUEUE_DEPTH)
  ) u_desc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_valid   (slot_valid),
    .slot_cancel  (slot_cancel),
    .slot_count   (slot_count),
    .slot_table   (slot_table),
    .window_free  (window_free),
    .submit       (submit),
    .ar_req       (desc_req),
    .ar_addr      (desc_addr),
    .ar_len       (desc_len),
    .ar_grant     (desc_grant),
    .alloc_valid  (cmd_alloc_valid),
    .alloc_slot   (cmd_alloc_slot),
    .alloc_count  (cmd_alloc_count),
    .beat_valid   (desc_beat_valid),
    .beat_data    (desc_beat_data),
    .beat_error   (desc_beat_error),
    .entry_cancel (entry_cancel),
    .entry_slot   (entry_slot),
    .fill_select  (fill_select),
    .fill_finish  (fill_finish),
    .fill_status  (fill_status),
    .fill_dst     (fill_dst),
    .fill_dlen_m1 (fill_dlen_m1),
    .queue_valid  (queue_valid),
    .queue_head   (queue_head),
    .queue_pop    (queue_pop)
  );

  // window and retire
  logic [5:0]                window_occupancy;
  logic [4:0]                window_head;
  logic [31:0]               reading_set;
  logic [31:0]               reading_clear;
  logic [31:0]               finish_set;
  logic [31:0]               flush_set;
  logic [31:0]               flush_clear;
  logic [NUM_LANES-1:0]      first_valid;
  logic [NUM_LANES-1:0][4:0] first_entry;
  logic                      read_err_valid;
  logic [4:0]                read_err_entry;
  logic                      drop_valid;
  logic [4:0]                drop_entry;
  logic                      bresp_valid;
  logic [4:0]                bresp_entry;
  logic                      bresp_error;
  logic                      retire;
  logic [31:0]               entry_ready;
  logic [31:0][2:0]          entry_status;
  logic [4:0]                lookup_entry;
  logic [33:0]               lookup_dst;
  logic [15:0]               lookup_dlen_m1;
  logic                      lines_busy;

  dcmp_window #(
    .NUM_LANES (NUM_LANES)
  ) u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .alloc_valid    (cmd_alloc_valid),
    .alloc_slot     (cmd_alloc_slot),
    .alloc_count    (cmd_alloc_count),
    .free           (window_free),
    .occupancy      (window_occupancy),
    .head           (window_head),
    .fill_select    (fill_select),
    .fill_finish    (fill_finish),
    .fill_status    (fill_status),
    .fill_dst       (fill_dst),
    .fill_dlen_m1   (fill_dlen_m1),
    .reading_set    (reading_set),
    .reading_clear  (reading_clear),
    .finish_set     (finish_set),
    .flush_set      (flush_set),
    .flush_clear    (flush_clear),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .done_status    (done_status),
    .line_valid     (first_valid),
    .line_entry     (first_entry),
    .read_err_valid (read_err_valid),
    .read_err_entry (read_err_entry),
    .drop_valid     (drop_valid),
    .drop_entry     (drop_entry),
    .bresp_valid    (bresp_valid),
    .bresp_entry    (bresp_entry),
    .bresp_error    (bresp_error),
    .slot_cancel    (slot_cancel),
    .retire         (retire),
    .entry_ready    (entry_ready),
    .entry_status   (entry_status),
    .entry_slot     (entry_slot),
    .entry_cancel   (entry_cancel),
    .lookup_entry   (lookup_entry),
    .lookup_dst     (lookup_dst),
    .lookup_dlen_m1 (lookup_dlen_m1),
    .lines_busy     (lines_busy)
  );

  dcmp_retire u_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .head         (window_head),
    .occupancy    (window_occupancy),
    .entry_ready  (entry_ready),
    .entry_status (entry_status),
    .entry_slot   (entry_slot),
    .retire       (retire),
    .event_valid  (retire_valid),
    .event_slot   (retire_slot),
    .event_status (retire_status)
  );

  // dispatcher and read master
  logic                      ctrl_enable;
  logic [7:0]                ctrl_lane_mask;
  logic [NUM_LANES-1:0]      burst_done;
  logic [NUM_LANES-1:0]      drop_credit;
  logic [NUM_LANES-1:0][4:0] read_entry;
  logic [NUM_LANES-1:0]      read_drop;
  logic [NUM_LANES-1:0]      chunk_valid;
  logic [4:0]                chunk_entry;
  logic [5:0]                chunk_offset;
  logic [16:0]               chunk_clen;
  logic [16:0]               chunk_dlen;
  logic [31:0]               chunk_crc;
  logic [NUM_LANES-1:0]      flush_valid;
  logic [NUM_LANES-1:0][4:0] flush_entry;
  logic                      ar_free;
  logic                      ar_push;
  logic [39:0]               ar_push_addr;
  logic [3:0]                ar_push_id;
  logic [7:0]                ar_push_len;
  logic                      dispatch_idle;
  logic [NUM_LANES-1:0]      src_valid;
  logic [255:0]              src_data;
  logic [4:0]                src_entry;
  logic                      staging_idle;

  dcmp_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctrl_enable    (ctrl_enable),
    .ctrl_lane_mask (ctrl_lane_mask),
    .lanes_run      (lanes_run),
    .lanes_on       (lanes_on),
    .lane_clear     (lane_clear),
    .queue_valid    (queue_valid),
    .queue_head     (queue_head),
    .queue_pop      (queue_pop),
    .slot_cancel    (slot_cancel),
    .window_head    (window_head),
    .reading_set    (reading_set),
    .reading_clear  (reading_clear),
    .finish_set     (finish_set),
    .flush_set      (flush_set),
    .flush_clear    (flush_clear),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .flush_ack      (flush_ack),
    .src_credit     (src_credit),
    .burst_done     (burst_done),
    .drop_credit    (drop_credit),
    .read_entry     (read_entry),
    .read_drop      (read_drop),
    .chunk_valid    (chunk_valid),
    .chunk_entry    (chunk_entry),
    .chunk_offset   (chunk_offset),
    .chunk_clen     (chunk_clen),
    .chunk_dlen     (chunk_dlen),
    .chunk_crc      (chunk_crc),
    .flush_valid    (flush_valid),
    .flush_entry    (flush_entry),
    .desc_req       (desc_req),
    .desc_addr      (desc_addr),
    .desc_len       (desc_len),
    .desc_grant     (desc_grant),
    .ar_free        (ar_free),
    .ar_push        (ar_push),
    .ar_push_addr   (ar_push_addr),
    .ar_push_id     (ar_push_id),
    .ar_push_len    (ar_push_len),
    .lanes_idle     (dispatch_idle)
  );

  dcmp_axi_rd #(
    .NUM_LANES   (NUM_LANES),
    .QUEUE_DEPTH (READ_QUEUE_DEPTH)
  ) u_axi_rd (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_clear     (lane_clear),
    .axir_arvalid   (axir_arvalid),
    .axir_arready   (axir_arready),
    .axir_araddr    (axir_araddr),
    .axir_arid      (axir_arid),
    .axir_arlen     (axir_arlen),
    .axir_arsize    (axir_arsize),
    .axir_arburst   (axir_arburst),
    .axir_rvalid    (axir_rvalid),
    .axir_rready    (axir_rready),
    .axir_rdata     (axir_rdata),
    .axir_rid       (axir_rid),
    .axir_rresp     (axir_rresp),
    .axir_rlast     (axir_rlast),
    .ar_push        (ar_push),
    .ar_push_addr   (ar_push_addr),
    .ar_push_id     (ar_push_id),
    .ar_push_len    (ar_push_len),
    .ar_free        (ar_free),
    .desc_valid     (desc_beat_valid),
    .desc_data      (desc_beat_data),
    .desc_error     (desc_beat_error),
    .read_entry     (read_entry),
    .read_drop      (read_drop),
    .src_free       (src_free),
    .burst_done     (burst_done),
    .drop_credit    (drop_credit),
    .src_valid      (src_valid),
    .src_data       (src_data),
    .src_entry      (src_entry),
    .read_err_valid (read_err_valid),
    .read_err_entry (read_err_entry),
    .staging_idle   (staging_idle)
  );

  // line path and write master
  logic         link_valid;
  logic [271:0] link_beat;
  logic         link_credit;
  logic         lines_idle;
  logic [31:0]  write_cancel;
  logic         beat_sent;

  dcmp_line_arb #(
    .NUM_LANES    (NUM_LANES),
    .LINK_CREDITS (WRITE_QUEUE_DEPTH)
  ) u_line_arb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_clear  (lane_clear),
    .line_valid  (iso_line_valid),
    .line_beat   (iso_line_beat),
    .line_credit (line_credit),
    .first_valid (first_valid),
    .first_entry (first_entry),
    .link_valid  (link_valid),
    .link_beat   (link_beat),
    .link_credit (link_credit),
    .lines_idle  (lines_idle)
  );

  // cancel bits carried up to the write master
  dcmp_pipe #(
    .WIDTH  (32),
    .STAGES (1)
  ) u_cancel_relay (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (entry_cancel),
    .q     (write_cancel)
  );

  dcmp_axi_wr #(
    .QUEUE_DEPTH (WRITE_QUEUE_DEPTH)
  ) u_axi_wr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_valid     (link_valid),
    .link_beat      (link_beat),
    .link_credit    (link_credit),
    .lookup_entry   (lookup_entry),
    .lookup_dst     (lookup_dst),
    .lookup_dlen_m1 (lookup_dlen_m1),
    .entry_cancel   (write_cancel),
    .axiw_awvalid   (axiw_awvalid),
    .axiw_awready   (axiw_awready),
    .axiw_awaddr    (axiw_awaddr),
    .axiw_awid      (axiw_awid),
    .axiw_awlen     (axiw_awlen),
    .axiw_awsize    (axiw_awsize),
    .axiw_awburst   (axiw_awburst),
    .axiw_wvalid    (axiw_wvalid),
    .axiw_wready    (axiw_wready),
    .axiw_wdata     (axiw_wdata),
    .axiw_wstrb     (axiw_wstrb),
    .axiw_wlast     (axiw_wlast),
    .axiw_bvalid    (axiw_bvalid),
    .axiw_bready    (axiw_bready),
    .axiw_bid       (axiw_bid),
    .axiw_bresp     (axiw_bresp),
    .drop_valid     (drop_valid),
    .drop_entry     (drop_entry),
    .bresp_valid    (bresp_valid),
    .bresp_entry    (bresp_entry),
    .bresp_error    (bresp_error),
    .beat_sent      (beat_sent)
  );

  assign lanes_idle = dispatch_idle && staging_idle && lines_idle && !lines_busy;

  // registers
  dcmp_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_core_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .ctrl_enable     (ctrl_enable),
    .ctrl_lane_mask  (ctrl_lane_mask),
    .status_busy     (request_occupancy != '0),
    .status_lanes_on (lanes_on),
    .status_window   (window_occupancy),
    .status_requests (request_occupancy),
    .chunk_retired   (retire_valid),
    .chunk_error     (retire_valid && retire_status >= 3'd2),
    .beat_sent       (beat_sent)
  );

  // lanes
  dcmp_lane u_lane0 (
    .clk          (lane_clk[0]),
    .rst_n        (lane_rst_n[0]),
    .chunk_valid  (chunk_valid[0]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[0]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[0]),
    .src_credit   (raw_src_credit[0]),
    .line_valid   (raw_line_valid[0]),
    .line_data    (raw_line_data[0]),
    .line_entry   (raw_line_entry[0]),
    .line_index   (raw_line_index[0]),
    .line_last    (raw_line_last[0]),
    .line_credit  (line_credit[0]),
    .done_valid   (raw_done_valid[0]),
    .done_entry   (raw_done_entry[0]),
    .done_status  (raw_done_status[0]),
    .flush_valid  (flush_valid[0]),
    .flush_entry  (flush_entry[0]),
    .flush_ack    (raw_flush_ack[0]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[1:0]),
    .scan_out     (raw_scan_out[0])
  );

  dcmp_lane u_lane1 (
    .clk          (lane_clk[1]),
    .rst_n        (lane_rst_n[1]),
    .chunk_valid  (chunk_valid[1]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[1]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[1]),
    .src_credit   (raw_src_credit[1]),
    .line_valid   (raw_line_valid[1]),
    .line_data    (raw_line_data[1]),
    .line_entry   (raw_line_entry[1]),
    .line_index   (raw_line_index[1]),
    .line_last    (raw_line_last[1]),
    .line_credit  (line_credit[1]),
    .done_valid   (raw_done_valid[1]),
    .done_entry   (raw_done_entry[1]),
    .done_status  (raw_done_status[1]),
    .flush_valid  (flush_valid[1]),
    .flush_entry  (flush_entry[1]),
    .flush_ack    (raw_flush_ack[1]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[3:2]),
    .scan_out     (raw_scan_out[1])
  );

  dcmp_lane u_lane2 (
    .clk          (lane_clk[2]),
    .rst_n        (lane_rst_n[2]),
    .chunk_valid  (chunk_valid[2]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[2]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[2]),
    .src_credit   (raw_src_credit[2]),
    .line_valid   (raw_line_valid[2]),
    .line_data    (raw_line_data[2]),
    .line_entry   (raw_line_entry[2]),
    .line_index   (raw_line_index[2]),
    .line_last    (raw_line_last[2]),
    .line_credit  (line_credit[2]),
    .done_valid   (raw_done_valid[2]),
    .done_entry   (raw_done_entry[2]),
    .done_status  (raw_done_status[2]),
    .flush_valid  (flush_valid[2]),
    .flush_entry  (flush_entry[2]),
    .flush_ack    (raw_flush_ack[2]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[5:4]),
    .scan_out     (raw_scan_out[2])
  );

  dcmp_lane u_lane3 (
    .clk          (lane_clk[3]),
    .rst_n        (lane_rst_n[3]),
    .chunk_valid  (chunk_valid[3]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[3]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[3]),
    .src_credit   (raw_src_credit[3]),
    .line_valid   (raw_line_valid[3]),
    .line_data    (raw_line_data[3]),
    .line_entry   (raw_line_entry[3]),
    .line_index   (raw_line_index[3]),
    .line_last    (raw_line_last[3]),
    .line_credit  (line_credit[3]),
    .done_valid   (raw_done_valid[3]),
    .done_entry   (raw_done_entry[3]),
    .done_status  (raw_done_status[3]),
    .flush_valid  (flush_valid[3]),
    .flush_entry  (flush_entry[3]),
    .flush_ack    (raw_flush_ack[3]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[7:6]),
    .scan_out     (raw_scan_out[3])
  );

  dcmp_lane u_lane4 (
    .clk          (lane_clk[4]),
    .rst_n        (lane_rst_n[4]),
    .chunk_valid  (chunk_valid[4]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[4]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[4]),
    .src_credit   (raw_src_credit[4]),
    .line_valid   (raw_line_valid[4]),
    .line_data    (raw_line_data[4]),
    .line_entry   (raw_line_entry[4]),
    .line_index   (raw_line_index[4]),
    .line_last    (raw_line_last[4]),
    .line_credit  (line_credit[4]),
    .done_valid   (raw_done_valid[4]),
    .done_entry   (raw_done_entry[4]),
    .done_status  (raw_done_status[4]),
    .flush_valid  (flush_valid[4]),
    .flush_entry  (flush_entry[4]),
    .flush_ack    (raw_flush_ack[4]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[9:8]),
    .scan_out     (raw_scan_out[4])
  );

  dcmp_lane u_lane5 (
    .clk          (lane_clk[5]),
    .rst_n        (lane_rst_n[5]),
    .chunk_valid  (chunk_valid[5]),
    .chunk_entry  (chunk_entry),
    .chunk_offset (chunk_offset),
    .chunk_clen   (chunk_clen),
    .chunk_dlen   (chunk_dlen),
    .chunk_crc    (chunk_crc),
    .src_valid    (src_valid[5]),
    .src_data     (src_data),
    .src_entry    (src_entry),
    .src_free     (raw_src_free[5]),
    .src_credit   (raw_src_credit[5]),
    .line_valid   (raw_line_valid[5]),
    .line_data    (raw_line_data[5]),
    .line_entry   (raw_line_entry[5]),
    .line_index   (raw_line_index[5]),
    .line_last    (raw_line_last[5]),
    .line_credit  (line_credit[5]),
    .done_valid   (raw_done_valid[5]),
    .done_entry   (raw_done_entry[5]),
    .done_status  (raw_done_status[5]),
    .flush_valid  (flush_valid[5]),
    .flush_entry  (flush_entry[5]),
    .flush_ack    (raw_flush_ack[5]),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_in[11:10]),
    .scan_out     (raw_scan_out[5])
  );

  if (NUM_LANES > 6) begin : g_lane6
    dcmp_lane u_lane6 (
      .clk          (lane_clk[6]),
      .rst_n        (lane_rst_n[6]),
      .chunk_valid  (chunk_valid[6]),
      .chunk_entry  (chunk_entry),
      .chunk_offset (chunk_offset),
      .chunk_clen   (chunk_clen),
      .chunk_dlen   (chunk_dlen),
      .chunk_crc    (chunk_crc),
      .src_valid    (src_valid[6]),
      .src_data     (src_data),
      .src_entry    (src_entry),
      .src_free     (raw_src_free[6]),
      .src_credit   (raw_src_credit[6]),
      .line_valid   (raw_line_valid[6]),
      .line_data    (raw_line_data[6]),
      .line_entry   (raw_line_entry[6]),
      .line_index   (raw_line_index[6]),
      .line_last    (raw_line_last[6]),
      .line_credit  (line_credit[6]),
      .done_valid   (raw_done_valid[6]),
      .done_entry   (raw_done_entry[6]),
      .done_status  (raw_done_status[6]),
      .flush_valid  (flush_valid[6]),
      .flush_entry  (flush_entry[6]),
      .flush_ack    (raw_flush_ack[6]),
      .scan_en      (scan_en),
      .scan_in      (lane_scan_in[13:12]),
      .scan_out     (raw_scan_out[6])
    );
  end

  if (NUM_LANES > 7) begin : g_lane7
    dcmp_lane u_lane7 (
      .clk          (lane_clk[7]),
      .rst_n        (lane_rst_n[7]),
      .chunk_valid  (chunk_valid[7]),
      .chunk_entry  (chunk_entry),
      .chunk_offset (chunk_offset),
      .chunk_clen   (chunk_clen),
      .chunk_dlen   (chunk_dlen),
      .chunk_crc    (chunk_crc),
      .src_valid    (src_valid[7]),
      .src_data     (src_data),
      .src_entry    (src_entry),
      .src_free     (raw_src_free[7]),
      .src_credit   (raw_src_credit[7]),
      .line_valid   (raw_line_valid[7]),
      .line_data    (raw_line_data[7]),
      .line_entry   (raw_line_entry[7]),
      .line_index   (raw_line_index[7]),
      .line_last    (raw_line_last[7]),
      .line_credit  (line_credit[7]),
      .done_valid   (raw_done_valid[7]),
      .done_entry   (raw_done_entry[7]),
      .done_status  (raw_done_status[7]),
      .flush_valid  (flush_valid[7]),
      .flush_entry  (flush_entry[7]),
      .flush_ack    (raw_flush_ack[7]),
      .scan_en      (scan_en),
      .scan_in      (lane_scan_in[15:14]),
      .scan_out     (raw_scan_out[7])
    );
  end

endmodule
