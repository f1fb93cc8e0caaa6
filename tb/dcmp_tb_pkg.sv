// Case data, shared run state and knobs of the dcmp testbench
`timescale 1ns/1ps

package dcmp_tb_pkg;

  // memory window of 4 MB
  localparam int WORDS = 131072;
  localparam int LINES = WORDS / 2;
  localparam int MAX_COMMANDS = 512;
  localparam int MAX_REQUESTS = 256;
  localparam int MAX_CHUNKS = 1024;
  localparam int MAX_ERRORS = 32;
  localparam int LANES = 8;
  localparam int DESC_ID = 8;

  localparam int FLAG_WRITE = 1;
  localparam int FLAG_READ = 2;
  localparam int FLAG_STRICT = 4;
  localparam int FLAG_FENCE = 8;
  localparam int FLAG_FULL = 16;
  localparam int FLAG_CANCELLED = 32;

  // case files
  logic [255:0] mem [WORDS];
  logic [255:0] expected [WORDS];
  logic [31:0] final_mask [WORDS];
  logic [255:0] command_table [MAX_COMMANDS];
  logic [255:0] request_table [MAX_REQUESTS];
  logic [255:0] chunk_table [MAX_CHUNKS];
  logic [95:0] error_table [MAX_ERRORS];
  logic [63:0] info [8];

  int command_count;
  int request_count;
  int chunk_count;
  int error_count;
  logic [39:0] mem_base;
  string test_name;
  real period_ns;

  // chunks, unpacked
  logic [39:0] chunk_src [MAX_CHUNKS];
  logic [39:0] chunk_dst [MAX_CHUNKS];
  int chunk_clen [MAX_CHUNKS];
  int chunk_dlen [MAX_CHUNKS];
  int chunk_request [MAX_CHUNKS];
  int chunk_flags [MAX_CHUNKS];
  longint chunk_fence_need [MAX_CHUNKS];
  int chunk_lines [MAX_CHUNKS];
  int chunk_bursts [MAX_CHUNKS];

  // owner of each 64-byte line: -1 none, -2 several
  int dst_owner [LINES];
  int src_owner [LINES];

  // chunk progress seen at the ports
  int chunk_reads [MAX_CHUNKS];
  logic [39:0] chunk_next_read [MAX_CHUNKS];
  int chunk_lane [MAX_CHUNKS];
  int chunk_written [MAX_CHUNKS];

  // request progress
  int request_id [MAX_REQUESTS];
  bit request_accepted [MAX_REQUESTS];
  bit request_completed [MAX_REQUESTS];
  bit request_discarded [MAX_REQUESTS];
  longint request_cancel_cycle [MAX_REQUESTS];
  longint request_accept_cycle [MAX_REQUESTS];
  int requests_accepted;
  int commands_issued;

  // counters, clk cycles from the start
  longint cycle;
  longint w_beats;
  longint w_beats_since_reset;
  longint b_responses;
  longint completions;
  longint data_reads;
  longint descriptor_reads;
  longint descriptor_beats_in;
  longint reset_release_cycle;
  bit     cfg_started;
  bit     pulse_done;
  bit [LANES-1:0] lanes_seen;
  bit [LANES-1:0] lanes_writing;
  int lane_beats_outstanding [LANES];
  int descriptor_beats_outstanding;
  int writes_outstanding;
  int bursts_open;

  // steady window
  longint steady_start_cycle;
  longint steady_beats_start;
  real steady_start_ns;
  longint last_data_read_cycle;
  longint last_data_read_beats;
  real last_data_read_ns;

  // checks switched by the test sequence
  bit lane_check;
  bit [LANES-1:0] lane_allowed;
  bit lanes_off;
  bit data_traffic_forbidden;
  bit [15:0] events;
  int errors;

  // memory knobs
  int ar_ready_pct;
  int aw_ready_pct;
  int w_ready_pct;
  int r_latency_min;
  int r_latency_max;
  int descriptor_latency_min;
  int r_gap_pct;
  int r_policy;                   // 0 oldest first, 1 random ID, 2 lowest ID
  bit r_interleave;
  int r_freeze_period;
  int r_freeze_cycles;
  int r_exokay_pct;
  int b_latency_min;
  int b_latency_max;
  bit w_hold;
  bit b_hold;
  int cpl_ready_pct;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit percent(int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit in_memory(logic [39:0] address, int bytes);
    longint offset;
    offset = longint'(address) - longint'(mem_base);
    return offset >= 0 && offset + longint'(bytes) <= longint'(WORDS) * 32;
  endfunction

  function automatic int word_index(logic [39:0] address);
    return int'((address - mem_base) >> 5);
  endfunction

  function automatic int error_kind(logic [39:0] start, int bytes, bit write);
    for (int number = 0; number < error_count; number++) begin
      logic [39:0] low;
      logic [39:0] high;
      int kind;
      low = error_table[number][39:0];
      high = error_table[number][79:40];
      kind = int'(error_table[number][87:80]);
      if ((write ? kind >= 3 : kind <= 2) && start < high && low < start + 40'(bytes)) begin
        return kind;
      end
    end
    return 0;
  endfunction

  function automatic bit live_chunk(int chunk);
    return !request_discarded[chunk_request[chunk]];
  endfunction

endpackage
