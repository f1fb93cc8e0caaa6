// Self-checking top-level testbench of dcmp; +test=NAME picks the case in tests/cases
`timescale 1ns/1ps

module dcmp_tb;
  import dcmp_tb_pkg::*;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam int CTRL_SETTLE_CYCLES = 80;
  localparam int DRAIN_CYCLES = 100;
  localparam int RESET_CYCLES = 16;

  // ports of the block
  logic         clk = 0;
  logic         rst_n = 0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_off_req;
  logic         pwr_off_ack;
  logic         axir_arvalid;
  logic         axir_arready;
  logic [39:0]  axir_araddr;
  logic [3:0]   axir_arid;
  logic [7:0]   axir_arlen;
  logic [2:0]   axir_arsize;
  logic [1:0]   axir_arburst;
  logic         axir_rvalid;
  logic         axir_rready;
  logic [255:0] axir_rdata;
  logic [3:0]   axir_rid;
  logic [1:0]   axir_rresp;
  logic         axir_rlast;
  logic         axiw_awvalid;
  logic         axiw_awready;
  logic [39:0]  axiw_awaddr;
  logic [3:0]   axiw_awid;
  logic [7:0]   axiw_awlen;
  logic [2:0]   axiw_awsize;
  logic [1:0]   axiw_awburst;
  logic         axiw_wvalid;
  logic         axiw_wready;
  logic [255:0] axiw_wdata;
  logic [31:0]  axiw_wstrb;
  logic         axiw_wlast;
  logic         axiw_bvalid;
  logic         axiw_bready;
  logic [3:0]   axiw_bid;
  logic [1:0]   axiw_bresp;
  logic [2*LANES+3:0] scan_out;

  dcmp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pwr_off_req  (pwr_off_req),
    .pwr_off_ack  (pwr_off_ack),
    .axir_arvalid (axir_arvalid),
    .axir_arready (axir_arready),
    .axir_araddr  (axir_araddr),
    .axir_arid    (axir_arid),
    .axir_arlen   (axir_arlen),
    .axir_arsize  (axir_arsize),
    .axir_arburst (axir_arburst),
    .axir_rvalid  (axir_rvalid),
    .axir_rready  (axir_rready),
    .axir_rdata   (axir_rdata),
    .axir_rid     (axir_rid),
    .axir_rresp   (axir_rresp),
    .axir_rlast   (axir_rlast),
    .axiw_awvalid (axiw_awvalid),
    .axiw_awready (axiw_awready),
    .axiw_awaddr  (axiw_awaddr),
    .axiw_awid    (axiw_awid),
    .axiw_awlen   (axiw_awlen),
    .axiw_awsize  (axiw_awsize),
    .axiw_awburst (axiw_awburst),
    .axiw_wvalid  (axiw_wvalid),
    .axiw_wready  (axiw_wready),
    .axiw_wdata   (axiw_wdata),
    .axiw_wstrb   (axiw_wstrb),
    .axiw_wlast   (axiw_wlast),
    .axiw_bvalid  (axiw_bvalid),
    .axiw_bready  (axiw_bready),
    .axiw_bid     (axiw_bid),
    .axiw_bresp   (axiw_bresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  dcmp_tb_axi_mem u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .axir_arvalid (axir_arvalid),
    .axir_arready (axir_arready),
    .axir_araddr  (axir_araddr),
    .axir_arid    (axir_arid),
    .axir_arlen   (axir_arlen),
    .axir_rvalid  (axir_rvalid),
    .axir_rready  (axir_rready),
    .axir_rdata   (axir_rdata),
    .axir_rid     (axir_rid),
    .axir_rresp   (axir_rresp),
    .axir_rlast   (axir_rlast),
    .axiw_awvalid (axiw_awvalid),
    .axiw_awready (axiw_awready),
    .axiw_awaddr  (axiw_awaddr),
    .axiw_wvalid  (axiw_wvalid),
    .axiw_wready  (axiw_wready),
    .axiw_wdata   (axiw_wdata),
    .axiw_wstrb   (axiw_wstrb),
    .axiw_bvalid  (axiw_bvalid),
    .axiw_bready  (axiw_bready),
    .axiw_bid     (axiw_bid),
    .axiw_bresp   (axiw_bresp)
  );

  dcmp_tb_axi_check u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_ready    (cmd_ready),
    .cpl_valid    (cpl_valid),
    .axir_arvalid (axir_arvalid),
    .axir_arready (axir_arready),
    .axir_araddr  (axir_araddr),
    .axir_arid    (axir_arid),
    .axir_arlen   (axir_arlen),
    .axir_arsize  (axir_arsize),
    .axir_arburst (axir_arburst),
    .axir_rready  (axir_rready),
    .axiw_awvalid (axiw_awvalid),
    .axiw_awready (axiw_awready),
    .axiw_awaddr  (axiw_awaddr),
    .axiw_awid    (axiw_awid),
    .axiw_awlen   (axiw_awlen),
    .axiw_awsize  (axiw_awsize),
    .axiw_awburst (axiw_awburst),
    .axiw_wvalid  (axiw_wvalid),
    .axiw_wready  (axiw_wready),
    .axiw_wdata   (axiw_wdata),
    .axiw_wstrb   (axiw_wstrb),
    .axiw_wlast   (axiw_wlast),
    .axiw_bready  (axiw_bready)
  );

  dcmp_tb_cmd_driver u_cmd (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  dcmp_tb_cpl_checker u_cpl (
    .clk       (clk),
    .rst_n     (rst_n),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  dcmp_tb_reg_master u_reg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  dcmp_tb_pwr_ctrl u_pwr (
    .clk         (clk),
    .rst_n       (rst_n),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0667;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // case files
  function automatic logic [255:0] background(int word);
    logic [255:0] value;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      value[8*byte_index +: 8] = 8'((word * 31 + byte_index * 7 + 'h3C) & 'hFF);
    end
    return value;
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    for (int word = 0; word < WORDS; word++) begin
      mem[word] = background(word);
      final_mask[word] = '1;
    end
    $readmemh({folder, "mem.hex"}, mem);
    for (int word = 0; word < WORDS; word++) begin
      expected[word] = mem[word];
    end
    $readmemh({folder, "exp.hex"}, expected);
    $readmemh({folder, "fmask.hex"}, final_mask);
    for (int number = 0; number < 8; number++) begin
      info[number] = '0;
    end
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "cmds.hex"}, command_table);
    $readmemh({folder, "reqs.hex"}, request_table);
    $readmemh({folder, "chunks.hex"}, chunk_table);
    $readmemh({folder, "errs.hex"}, error_table);

    command_count = int'(info[0]);
    request_count = int'(info[1]);
    chunk_count = int'(info[2]);
    error_count = int'(info[3]);
    mem_base = info[7][39:0];
    if (command_count == 0 || mem_base == 0 || command_count > MAX_COMMANDS || request_count > MAX_REQUESTS
        || chunk_count > MAX_CHUNKS || error_count > MAX_ERRORS) begin
      fail($sformatf("case %s is empty or too large", test_name));
    end

    for (int line = 0; line < LINES; line++) begin
      dst_owner[line] = -1;
      src_owner[line] = -1;
    end
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      logic [255:0] record;
      record = chunk_table[chunk];
      chunk_src[chunk] = record[39:0];
      chunk_dst[chunk] = record[103:64];
      chunk_clen[chunk] = int'(record[159:128]);
      chunk_dlen[chunk] = int'(record[191:160]);
      chunk_request[chunk] = int'(record[207:192]);
      chunk_flags[chunk] = int'(record[223:208]);
      chunk_fence_need[chunk] = longint'(record[255:224]);
      chunk_lines[chunk] = (chunk_dlen[chunk] + 63) / 64;
      chunk_bursts[chunk] = (int'(chunk_src[chunk][5:0]) + chunk_clen[chunk] + 63) / 64;
      chunk_reads[chunk] = 0;
      chunk_written[chunk] = 0;
      chunk_lane[chunk] = -1;
      if ((chunk_flags[chunk] & FLAG_WRITE) != 0) begin
        for (int line = int'((chunk_dst[chunk] - mem_base) >> 6);
             line < int'((chunk_dst[chunk] + 40'(chunk_dlen[chunk]) + 40'd63 - mem_base) >> 6); line++) begin
          dst_owner[line] = dst_owner[line] == -1 ? chunk : -2;
        end
      end
      if (chunk_clen[chunk] >= 1 && chunk_clen[chunk] <= 65536 && in_memory(chunk_src[chunk], chunk_clen[chunk])) begin
        for (int line = int'((chunk_src[chunk] - mem_base) >> 6);
             line < int'((chunk_src[chunk] + 40'(chunk_clen[chunk]) + 40'd63 - mem_base) >> 6); line++) begin
          if (src_owner[line] == -1) begin
            src_owner[line] = chunk;
          end
        end
      end
    end
    for (int request = 0; request < MAX_REQUESTS; request++) begin
      request_accepted[request] = 0;
      request_completed[request] = 0;
      request_discarded[request] = 0;
      request_cancel_cycle[request] = -1;
      request_accept_cycle[request] = -1;
      request_id[request] = -1;
    end
  endtask

  // memory knobs
  task automatic set_knobs(int ar, int aw, int w, int latency_min, int latency_max, int gap,
                           int policy, int b_min, int b_max, int cpl);
    ar_ready_pct = ar;
    aw_ready_pct = aw;
    w_ready_pct = w;
    r_latency_min = latency_min;
    r_latency_max = latency_max;
    r_gap_pct = gap;
    r_policy = policy;
    b_latency_min = b_min;
    b_latency_max = b_max;
    cpl_ready_pct = cpl;
  endtask

  // Throughput runs, with every ready high and latencies drawn per burst.
  // The forks below end with join_none and a flag, because a fork with join
  // in a long initial block broke Verilator's C++ once it split functions
  // (__Vfork_1__sync undeclared), as the sign-off and coverage builds do.
  task automatic set_fabric_knobs();
    case (test_name)
      "workload": set_knobs(100, 100, 100, 90, 110, 0, 0, 25, 35, 100);
      "far_latency": set_knobs(100, 100, 100, 250, 270, 0, 0, 50, 60, 100);
      default: set_knobs(100, 100, 100, 90, 110, 0, 0, 20, 40, 100);
    endcase
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_beats(longint count);
    longint base;
    base = w_beats;
    while (w_beats < base + count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_completions(longint count);
    while (completions < count) begin
      @(negedge clk);
    end
  endtask

  // A quarter cycle after a rising edge, clear of the drivers' falling edge
  task automatic next_quarter();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic bit requests_done();
    for (int request = 0; request < requests_accepted; request++) begin
      if (!request_completed[request] && !request_discarded[request]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // every earlier request done and the next command waiting for the event
  task automatic wait_for_commands_on(int event_number);
    while (commands_issued < command_count
           && (int'(command_table[commands_issued][199:192]) != event_number || !requests_done())) begin
      @(negedge clk);
    end
  endtask

  // lets exactly one command waiting for the event go
  task automatic release_command(int event_number);
    longint issued;
    issued = commands_issued;
    next_quarter();
    events[event_number] = 1;
    while (commands_issued == issued) begin
      next_quarter();
    end
    events[event_number] = 0;
  endtask

  // rst_n alone, asserted and released a quarter cycle after a rising edge
  task automatic pulse_reset(int cycles, int event_number = 0);
    @(posedge clk);
    #(period_ns / 4.0);
    hold_reset(cycles, event_number);
  endtask

  // rst_n alone, asserted a given time after a rising edge of cfg_clk
  task automatic pulse_reset_after_cfg_edge(real delay);
    @(posedge cfg_clk);
    #(delay);
    hold_reset(RESET_CYCLES, 0);
  endtask

  task automatic hold_reset(int cycles, int event_number);
    rst_n = 0;
    for (int request = 0; request < requests_accepted; request++) begin
      if (!request_completed[request]) begin
        request_discarded[request] = 1;
      end
    end
    w_beats_since_reset = 0;
    if (event_number != 0) begin
      events[event_number] = 1;
    end
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    reset_release_cycle = cycle;
    rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(int cycles, real delay = 1.0);
    @(posedge cfg_clk);
    #(delay);
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1;
  endtask

  task automatic expect_status(logic [31:0] want, logic [31:0] mask);
    u_reg.expect_read(8'h08, want, mask);
  endtask

  // run sequences
  task automatic run_cancel();
    wait_completions(6);
    wait_beats(100);
    w_hold = 1;
    events[1] = 1;
    wait_cycles(200);
    w_hold = 0;

    // one lane in lane_mask while a running and a held chunk are cancelled
    for (int round = 0; round < 2; round++) begin
      logic [7:0] lane_bit;
      lane_bit = 8'(1) << (round == 0 ? 2 : LANES - 1);
      wait_for_commands_on(2 + round);
      u_reg.write(8'h04, {16'd0, lane_bit, 8'h01});
      wait_cycles(CTRL_SETTLE_CYCLES);
      lane_allowed = '0;
      lane_allowed[round == 0 ? 2 : LANES - 1] = 1;
      lane_check = 1;
      set_knobs(85, 85, 90, 10, 40, 5, 1, 2, 16, 80);
      events[2 + round] = 1;
      for (int pair = 0; pair < 4; pair++) begin
        int held;
        while (commands_issued < command_count && int'(command_table[commands_issued][199:192]) != 4) begin
          @(negedge clk);
        end
        held = -1;
        for (int chunk = 0; chunk < chunk_count; chunk++) begin
          if (chunk_request[chunk] == requests_accepted - 1) begin
            held = chunk;
          end
        end
        while (held >= 0 && chunk_reads[held] == 0) begin
          next_quarter();
        end
        release_command(4);
      end
    end
    while (!requests_done() || commands_issued < command_count) begin
      @(negedge clk);
    end
    lane_check = 0;
    u_reg.write(8'h04, 32'h0000_FF01);
  endtask

  task automatic run_stalls();
    longint start;

    // B held back until the write master stops at 32 open bursts
    wait_beats(200);
    b_hold = 1;
    start = cycle;
    while (bursts_open < 32) begin
      @(negedge clk);
      if (cycle > start + 5000) begin
        fail($sformatf("only %0d write bursts opened while B was held", bursts_open));
        break;
      end
    end
    wait_cycles(300);
    if (bursts_open != 32) begin
      fail($sformatf("%0d write bursts open after 300 cycles at the limit", bursts_open));
    end
    b_hold = 0;
  endtask

  task automatic run_power();
    longint base;
    longint beats;
    longint done;
    longint issued;

    // power down in mid-traffic and up again
    wait_beats(200);
    u_pwr.set_request(1);
    u_pwr.wait_ack(1, 20000);
    events[1] = 1;
    base = descriptor_reads;
    wait_cycles(300);
    if (descriptor_reads == base) begin
      fail("no descriptor was fetched while the lanes were off");
    end
    expect_status(32'h0, 32'h2);
    u_pwr.set_request(0);
    u_pwr.wait_ack(0, 64);
    wait_completions(2);
    wait_cycles(CTRL_SETTLE_CYCLES);
    expect_status(32'h2, 32'h2);

    // rst_n alone with the lanes off and the request high
    u_pwr.set_request(1);
    u_pwr.wait_ack(1, 2000);
    wait_cycles(20);
    pulse_reset(RESET_CYCLES);
    data_traffic_forbidden = 1;
    u_pwr.wait_ack(1, 40);
    events[2] = 1;
    wait_cycles(300);
    expect_status(32'h0, 32'h2);
    data_traffic_forbidden = 0;
    u_pwr.set_request(0);
    u_pwr.wait_ack(0, 64);
    wait_completions(3);

    // rst_n while the block drains
    events[3] = 1;
    wait_beats(200);
    u_pwr.set_request(1);
    wait_cycles(20);
    if (pwr_off_ack) begin
      fail("pwr_off_ack rose before the started chunks could be written");
    end
    pulse_reset(RESET_CYCLES);
    u_pwr.wait_ack(1, 40);
    wait_cycles(50);
    u_pwr.set_request(0);
    u_pwr.wait_ack(0, 64);
    events[4] = 1;
    wait_completions(4);

    // pwr_off_req in the cycles after a chunk's descriptor beat, in steps of
    // a third of a cycle
    wait_for_commands_on(5);
    done = completions;
    set_knobs(100, 100, 100, 40, 40, 0, 0, 4, 4, 100);
    for (int step = 0; step < 12; step++) begin
      beats = descriptor_beats_in;
      release_command(5);
      while (descriptor_beats_in == beats) begin
        next_quarter();
      end
      repeat (step / 3) @(posedge clk);
      #(period_ns * (0.3 * (step % 3)));
      u_pwr.set_request_now(1);
      power_cycle(++done);
    end

    // A fenced chunk released by the write response of the one line ahead of
    // it, from 6 cycles before to 3 cycles after pwr_off_req rises. Every
    // other one is cancelled a cycle before that response.
    for (int step = 0; step < 20; step++) begin
      int response_cycle;
      b_hold = 1;
      beats = w_beats;
      release_command(5);
      release_command(5);
      while (w_beats < beats + 2) begin
        next_quarter();
      end
      wait_cycles(30);
      response_cycle = 2 + step / 2;
      issued = commands_issued;
      for (int moment = 0; moment <= 12; moment++) begin
        next_quarter();
        if (moment == 8) begin
          u_pwr.set_request_now(1);
        end
        if (moment == response_cycle - 1) begin
          events[5] = step % 2;
        end
        if (moment == response_cycle) begin
          events[5] = 0;
          b_hold = 0;
        end
      end
      if (commands_issued != issued + step % 2) begin
        fail("cancel of the fenced chunk not taken in its cycle");
      end
      done += 2;
      power_cycle(done);
    end
  endtask

  // lanes off once the drain ends, on again, and the request complete
  task automatic power_cycle(longint done);
    u_pwr.wait_ack(1, 20000);
    wait_cycles(20);
    u_pwr.set_request(0);
    u_pwr.wait_ack(0, 64);
    wait_completions(done);
  endtask

  task automatic run_rules();
    logic [31:0] chunks_before;
    int first;
    int counted;

    // count-0 runs, each under its own read knobs, with every completion taken
    wait_for_commands_on(1);
    first = requests_accepted;
    wait_cycles(CTRL_SETTLE_CYCLES);
    u_reg.read(8'h0C, chunks_before);
    for (int run = 1; run <= 4; run++) begin
      wait_for_commands_on(run);
      case (run)
        1: set_knobs(100, 100, 100, 8, 8, 0, 0, 4, 4, 100);
        2: set_knobs(80, 100, 100, 4, 40, 10, 1, 2, 20, 100);
        3: set_knobs(100, 100, 100, 40, 40, 0, 0, 4, 4, 100);
        default: set_knobs(100, 100, 100, 4, 40, 0, 1, 2, 20, 100);
      endcase
      events[run] = 1;
    end
    while (!requests_done() || commands_issued < command_count) begin
      @(negedge clk);
    end

    // each chunk retired once
    counted = 0;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      counted += chunk_request[chunk] >= first ? 1 : 0;
    end
    wait_cycles(CTRL_SETTLE_CYCLES);
    u_reg.expect_read(8'h0C, chunks_before + 32'(counted));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] snapshot [4];
    int retired;

    // rst_n alone, with a command waiting for the first cycle it may go in.
    // The reset clears the clk-domain copy of CTRL, so lanes 4 to 7 stay
    // unused until the handshake brings lane_mask 0F back.
    u_reg.write(8'h04, 32'h0000_0F01);
    wait_beats(300);
    pulse_reset(RESET_CYCLES, 1);
    lane_allowed = 8'h0F;
    lane_check = 1;
    wait_completions(1);

    // cfg_rst_n alone while a request runs on lanes 0 to 3
    events[2] = 1;
    wait_beats(150);
    lane_check = 0;
    pulse_cfg_reset(5);
    u_reg.access(0, 8'h04, '0, data, 0, 8);
    if (data != 32'h0000_FF01) begin
      fail($sformatf("CTRL reads %08h in the first access after cfg_rst_n", data));
    end
    wait_cycles(CTRL_SETTLE_CYCLES);
    lanes_seen = '0;
    wait_completions(2);
    if ((lanes_seen >> 4) == 0) begin
      fail("lanes 4 to 7 unused after cfg_rst_n restored lane_mask");
    end

    // counters restart with rst_n
    wait_cycles(CTRL_SETTLE_CYCLES);
    retired = 0;
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      retired += request_completed[chunk_request[chunk]] ? 1 : 0;
    end
    u_reg.expect_read(8'h0C, 32'(retired));
    u_reg.expect_read(8'h10, 32'(w_beats_since_reset));
    u_reg.expect_read(8'h14, 32'h0);

    // rst_n alone, swept over a quarter cycle and two cfg_clk cycles, each
    // after a request on the lanes of lane_mask 05. The clk side must take
    // CTRL again, and the snapshots keep their values or go to 0.
    u_reg.write(8'h04, 32'h0000_0501);
    wait_cycles(CTRL_SETTLE_CYCLES);
    lane_allowed = '0;
    lane_allowed[0] = 1;
    lane_allowed[2] = 1;
    lane_check = 1;
    for (int step = 0; step < 16; step++) begin
      release_command(3);
      while (!requests_done()) begin
        @(negedge clk);
      end
      wait_cycles(CTRL_SETTLE_CYCLES + step);
      read_snapshot(snapshot);
      pulse_done = 0;
      fork
        begin
          pulse_reset_after_cfg_edge(0.3 + 0.5 * step);
          pulse_done = 1;
        end
      join_none
      expect_snapshot_or_zero(snapshot, 3);
      wait (pulse_done);
    end

    // cfg_rst_n alone, swept over three cfg_clk cycles, each after CTRL 0501
    // has reached the clk side
    lane_check = 0;
    for (int step = 0; step < 8; step++) begin
      u_reg.write(8'h04, 32'h0000_0501);
      wait_cycles(CTRL_SETTLE_CYCLES + step);
      read_snapshot(snapshot);
      pulse_cfg_reset(2, 0.3 + 1.7 * step);
      u_reg.access(0, 8'h04, '0, data, 0, 8);
      if (data != 32'h0000_FF01) begin
        fail($sformatf("CTRL reads %08h in the first access after cfg_rst_n", data));
      end
      expect_snapshot_or_zero(snapshot, 2);
    end
    release_command(3);
    lanes_seen = '0;
    while (!requests_done()) begin
      @(negedge clk);
    end
    if ((lanes_seen & ~LANES'(5)) == 0) begin
      fail("only lanes 0 and 2 used after cfg_rst_n restored lane_mask");
    end
  endtask

  // STATUS, CHUNKS, BEATS and ERRORS
  task automatic read_snapshot(output logic [31:0] values [4]);
    for (int index = 0; index < 4; index++) begin
      u_reg.read(8'h08 + 8'(4 * index), values[index]);
    end
  endtask

  task automatic expect_snapshot_or_zero(logic [31:0] previous [4], int rounds);
    logic [31:0] values [4];
    for (int round = 0; round < rounds; round++) begin
      read_snapshot(values);
      for (int index = 0; index < 4; index++) begin
        if (values[index] != previous[index] && values[index] != 0) begin
          fail($sformatf("register %02h reads %08h after a reset, neither %08h nor 0", 8 + 4 * index,
                         values[index], previous[index]));
        end
      end
    end
  endtask

  task automatic run_regs();
    logic [31:0] data;
    longint base;

    u_reg.expect_read(8'h04, 32'h0000_FF01);
    wait_cycles(100);
    expect_status(32'h0000_0002, 32'h000F_3F03);

    // unmapped addresses, ignored address bits, back-to-back accesses
    u_reg.expect_read(8'h18, 32'h0);
    u_reg.expect_read(8'h1C, 32'h0);
    u_reg.expect_read(8'h40, 32'h0);
    u_reg.expect_read(8'hFC, 32'h0);
    u_reg.write(8'h18, 32'hFFFF_FFFF);
    u_reg.expect_read(8'h18, 32'h0);
    u_reg.expect_read(8'h04, 32'h0000_FF01);
    u_reg.expect_read(8'h03, 32'h4443_0001);
    u_reg.read(8'h00, data, 1);
    u_reg.read(8'h04, data, 1);
    if (data != 32'h0000_FF01) begin
      fail($sformatf("back-to-back read of CTRL gives %08h", data));
    end
    u_reg.read(8'h00, data);
    if (data != 32'h4443_0001) begin
      fail($sformatf("back-to-back read of ID gives %08h", data));
    end

    // enable 0 holds chunks, which wait in the window
    u_reg.write(8'h04, 32'hFFFF_0F00);
    u_reg.expect_read(8'h04, 32'h0000_0F00);
    wait_cycles(CTRL_SETTLE_CYCLES);
    events[1] = 1;
    wait_cycles(300);
    if (data_reads != 0 || w_beats != 0) begin
      fail("chunks started with enable 0");
    end
    expect_status(32'h0001_0603, 32'h000F_3F03);

    // lane_mask picks the lanes
    lane_allowed = 8'h05;
    lane_check = 1;
    u_reg.write(8'h04, 32'h0000_0501);
    wait_completions(1);
    if (!lanes_seen[0] || !lanes_seen[2]) begin
      fail("lanes 0 and 2 not both used with lane_mask 05");
    end
    u_reg.write(8'h04, 32'h0000_FF01);
    wait_cycles(CTRL_SETTLE_CYCLES);
    lane_check = 0;
    events[2] = 1;
    wait_completions(2);

    // lane_mask 0 stalls a request until it changes
    u_reg.write(8'h04, 32'h0000_0001);
    wait_cycles(CTRL_SETTLE_CYCLES);
    base = data_reads;
    events[3] = 1;
    wait_cycles(300);
    if (data_reads != base) begin
      fail("chunks started with lane_mask 0");
    end
    u_reg.write(8'h04, 32'h0000_FF01);
    wait_completions(3);

    // counters after the run
    wait_cycles(CTRL_SETTLE_CYCLES);
    u_reg.expect_read(8'h0C, 32'(chunk_count));
    u_reg.expect_read(8'h10, 32'(w_beats));
    u_reg.expect_read(8'h14, 32'd2);
    expect_status(32'h0000_0002, 32'h000F_3F03);
  endtask

  // end of run
  task automatic final_checks();
    int reported = 0;
    longint reads;
    longint writes;

    // nothing moves once every request is done
    reads = data_reads + descriptor_reads;
    writes = w_beats;
    wait_cycles(DRAIN_CYCLES);
    if (data_reads + descriptor_reads != reads || w_beats != writes) begin
      fail("reads or writes after the last completion");
    end
    if (writes_outstanding != 0 || descriptor_beats_outstanding != 0) begin
      fail($sformatf("%0d write bursts and %0d descriptor beats still open", writes_outstanding, descriptor_beats_outstanding));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_beats_outstanding[lane] != 0) begin
        fail($sformatf("%0d data beats still open on lane %0d", lane_beats_outstanding[lane], lane));
      end
    end

    // every chunk read and written exactly once
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (!live_chunk(chunk) || (chunk_flags[chunk] & FLAG_FULL) == 0 || (chunk_flags[chunk] & FLAG_CANCELLED) != 0) begin
        continue;
      end
      if (chunk_reads[chunk] != chunk_bursts[chunk]) begin
        fail($sformatf("chunk %0d read %0d bursts, expected %0d", chunk, chunk_reads[chunk], chunk_bursts[chunk]));
      end
      if ((chunk_flags[chunk] & FLAG_STRICT) != 0 && chunk_written[chunk] != chunk_lines[chunk]) begin
        fail($sformatf("chunk %0d wrote %0d lines, expected %0d", chunk, chunk_written[chunk], chunk_lines[chunk]));
      end
    end

    // final memory, leaving out buffers of requests dropped by reset
    for (int chunk = 0; chunk < chunk_count; chunk++) begin
      if (!live_chunk(chunk) && (chunk_flags[chunk] & FLAG_WRITE) != 0) begin
        for (int offset = 0; offset < chunk_dlen[chunk]; offset++) begin
          int address = int'(chunk_dst[chunk] - mem_base) + offset;
          final_mask[address >> 5][address & 31] = 0;
        end
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      if (mem[word] != expected[word]) begin
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (final_mask[word][byte_index] && mem[word][8*byte_index +: 8] != expected[word][8*byte_index +: 8]) begin
            if (reported < 8) begin
              fail($sformatf("memory at 0x%010h is %02h, expected %02h", mem_base + 40'(32 * word + byte_index),
                             mem[word][8*byte_index +: 8], expected[word][8*byte_index +: 8]));
            end
            reported++;
          end
        end
      end
    end
    if (reported > 0) begin
      $display("%0d memory bytes differ from the model", reported);
    end
  endtask

  // The steady window starts at the first W beat after every lane has had a
  // line of its own chunk written (the lane being the ARID of the chunk's data
  // reads) and ends at the last data read, after which lanes run dry. Beats
  // are counted in [start, end) by the cycle of their transfer.
  task automatic report_throughput(string name, longint bound);
    longint window;
    longint beats;
    longint figure;
    window = last_data_read_cycle - steady_start_cycle;
    beats = last_data_read_beats - steady_beats_start;
    if (steady_start_cycle < 0 || window <= 0) begin
      fail("no steady window: some lane never got a chunk");
      return;
    end
    figure = beats * 1000 / window;
    $display("steady window: cycles %0d to %0d, %0d beats in %0d cycles", steady_start_cycle, last_data_read_cycle,
             beats, window);
    if (name == "write_beats_per_kcycle") begin
      $display("FIGURE steady_start_ns %0.3f", steady_start_ns);
      $display("FIGURE steady_end_ns %0.3f", last_data_read_ns);
    end
    if (window < info[5]) begin
      fail($sformatf("steady window of %0d cycles, shorter than %0d", window, info[5]));
    end
    $display("FIGURE %s %0d", name, figure);
    if (bound > 0 && figure < bound) begin
      fail($sformatf("%s %0d is below the bound %0d", name, figure, bound));
    end
  endtask

  // Watchdog. A run also ends when no port has moved for QUIET_CYCLES, to
  // keep a hung mutant from costing the whole limit.
  localparam longint LIMIT_CYCLES = 100000;
  localparam longint QUIET_CYCLES = 2000;
  longint last_transfer = 0;
  always @(posedge clk) begin
    if ((cmd_valid && cmd_ready) || (cpl_valid && cpl_ready) || (axir_arvalid && axir_arready)
        || (axir_rvalid && axir_rready) || (axiw_awvalid && axiw_awready) || (axiw_wvalid && axiw_wready)
        || (axiw_bvalid && axiw_bready) || reg_ack || !rst_n) begin
      last_transfer = cycle;
    end
    if (cycle == LIMIT_CYCLES || cycle - last_transfer > QUIET_CYCLES) begin
      $display("watchdog at cycle %0d: %0d of %0d commands sent, %0d completions, %0d W beats",
               cycle, commands_issued, command_count, completions, w_beats);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    bit done;
    logic [31:0] id;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    cycle = 0;
    errors = 0;
    w_beats = 0;
    w_beats_since_reset = 0;
    b_responses = 0;
    completions = 0;
    data_reads = 0;
    descriptor_reads = 0;
    descriptor_beats_in = 0;
    lanes_seen = '0;
    lanes_writing = '0;
    steady_start_cycle = -1;
    last_data_read_cycle = -1;
    lane_check = 0;
    lane_allowed = '1;
    lanes_off = 0;
    data_traffic_forbidden = 0;
    events = '0;
    requests_accepted = 0;
    commands_issued = 0;
    descriptor_latency_min = 0;
    r_interleave = 0;
    r_freeze_period = 0;
    r_freeze_cycles = 0;
    r_exokay_pct = 0;
    w_hold = 0;
    b_hold = 0;
    bursts_open = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats_outstanding[lane] = 0;
    end
    descriptor_beats_outstanding = 0;
    writes_outstanding = 0;
    load_case();

    case (test_name)
      "workload", "far_latency", "incompressible": set_fabric_knobs();
      "regs": set_knobs(100, 100, 100, 8, 8, 0, 0, 4, 4, 100);
      "cancel": begin
        set_knobs(85, 85, 90, 4, 30, 5, 1, 2, 16, 80);
        descriptor_latency_min = 40;
      end
      "fence": set_knobs(80, 80, 85, 4, 80, 10, 1, 2, 30, 70);
      "stalls": begin
        set_knobs(50, 50, 50, 1, 80, 25, 1, 1, 40, 50);
        r_interleave = 1;
        r_freeze_period = 700;
        r_freeze_cycles = 200;
        r_exokay_pct = 20;
      end
      "rules": set_knobs(80, 80, 85, 4, 40, 10, 1, 2, 20, 10);
      default: set_knobs(85, 85, 85, 4, 40, 10, 1, 2, 20, 70);
    endcase

    // reset at time 0, then an access in the first cfg_clk cycle after cfg_rst_n
    rst_n = 0;
    cfg_rst_n = 0;
    cfg_started = 0;
    fork
      begin
        repeat (4) @(posedge cfg_clk);
        #1.0;
        cfg_rst_n = 1;
        u_reg.access(0, 8'h00, '0, id, 0, 8);
        if (id != 32'h4443_0001) begin
          fail($sformatf("ID reads %08h in the first access after cfg_rst_n", id));
        end
        cfg_started = 1;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    reset_release_cycle = cycle;
    rst_n = 1;
    wait (cfg_started);

    // the run's own sequence, alongside the commands
    case (test_name)
      "cancel": run_cancel();
      "stalls": run_stalls();
      "power": run_power();
      "resets": run_resets();
      "regs": run_regs();
      "rules": run_rules();
      default: ;
    endcase

    done = 0;
    while (!done) begin
      @(negedge clk);
      done = commands_issued == command_count;
      for (int request = 0; request < request_count; request++) begin
        if (!request_completed[request] && !request_discarded[request]) begin
          done = 0;
        end
      end
    end
    final_checks();

    if (test_name == "workload") begin
      report_throughput("write_beats_per_kcycle", longint'(info[4]));
    end
    if (test_name == "far_latency") begin
      report_throughput("far_latency_write_beats_per_kcycle", longint'(info[4]));
    end
    if (test_name == "incompressible") begin
      $display("bound from the model's chunk sizes: %0d beats per kcycle", info[4]);
      report_throughput("incompressible_write_beats_per_kcycle", longint'(info[4]));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
