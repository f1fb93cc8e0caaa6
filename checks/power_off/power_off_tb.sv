// Power-off testbench for the top netlist: lane outputs unknown while VDDL is off
`timescale 1ns/1ps

module dcmp_power_off_tb;

  `include "clock.vh"
  `include "dcmp_tb.vh"

  localparam int WORDS = 131072;
  localparam int RESET_CYCLES = 20;
  localparam int BEATS_BEFORE_OFF = 150;
  localparam int OFF_CYCLES = 400;
  localparam int REQUESTS = 3;
  localparam int READ_LATENCY = 12;
  localparam int B_LATENCY = 4;
  localparam int DESC_ID = 8;

  `include "flops.vh"

  logic         rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         cmd_valid = 0;
  logic [127:0] cmd_data = '0;
  logic         cpl_ready = 1;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         pwr_off_req = 0;
  logic         axir_arready = 0;
  logic         axir_rvalid = 0;
  logic [255:0] axir_rdata = '0;
  logic [3:0]   axir_rid = '0;
  logic [1:0]   axir_rresp = '0;
  logic         axir_rlast = 0;
  logic         axiw_awready = 0;
  logic         axiw_wready = 0;
  logic         axiw_bvalid = 0;
  logic [3:0]   axiw_bid = '0;
  logic [1:0]   axiw_bresp = '0;

  dcmp dut (
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .*
  );

  // the power controller's view of the rail
  bit rail_on = 1;

  // Every flip-flop starts at 0, as if from power-on, through a pulse on its
  // clear before the first clock edge. From an unknown start, lane flops whose
  // next state is built from their own output stay X through reset, and the
  // run locks up within 50 cycles of the first data beat.
  logic flop_init = 1;
  initial #0.1 flop_init = 0;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // case data
  logic [255:0] mem [0:WORDS-1];
  logic [255:0] expected [0:WORDS-1];
  logic [255:0] commands [0:15];
  logic [255:0] requests [0:15];
  logic [255:0] chunks [0:1023];
  logic [63:0]  info [0:7];
  logic [39:0]  mem_base;
  string        folder;

  function automatic logic [255:0] background(int word);
    logic [255:0] value;
    for (int index = 0; index < 32; index++) begin
      value[8*index +: 8] = 8'((word * 31 + index * 7 + 'h3C) & 'hFF);
    end
    return value;
  endfunction

  function automatic int word_index(logic [39:0] address);
    return int'((address - mem_base) >> 5);
  endfunction

  // Words outside the case image read as the project testbench's background,
  // so the lanes never see unknown bytes beside a chunk.
  function automatic logic [255:0] read_word(logic [39:0] address);
    int word;
    word = word_index(address);
    if (word < 0 || word >= WORDS) begin
      return '0;
    end
    if (^mem[word] === 1'bx) begin
      mem[word] = background(word);
    end
    return mem[word];
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/power/";
    end
    $readmemh({folder, "mem.hex"}, mem);
    $readmemh({folder, "exp.hex"}, expected);
    $readmemh({folder, "cmds.hex"}, commands);
    $readmemh({folder, "reqs.hex"}, requests);
    $readmemh({folder, "chunks.hex"}, chunks);
    $readmemh({folder, "info.hex"}, info);
    mem_base = info[7][39:0];
    if (^mem_base === 1'bx || info[0] < REQUESTS) begin
      $display("FATAL case %s is missing or too small", folder);
      $finish;
    end
  end

  // AXI read slave, in order, fixed latency
  logic [39:0] read_address [0:63];
  logic [3:0]  read_id [0:63];
  logic [7:0]  read_length [0:63];
  int          read_due [0:63];
  int          read_head = 0;
  int          read_tail = 0;
  int          read_beat = 0;
  int          descriptor_reads = 0;
  int          data_reads = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_head = 0;
      read_tail = 0;
      read_beat = 0;
      axir_arready <= 0;
      axir_rvalid <= 0;
    end else begin
      if (axir_arvalid && axir_arready) begin
        read_address[read_tail % 64] = axir_araddr;
        read_id[read_tail % 64] = axir_arid;
        read_length[read_tail % 64] = axir_arlen;
        read_due[read_tail % 64] = cycle + READ_LATENCY;
        read_tail++;
        if (axir_arid == DESC_ID) begin
          descriptor_reads++;
        end else begin
          data_reads++;
        end
      end
      if (axir_rvalid && axir_rready) begin
        if (axir_rlast) begin
          read_head++;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      axir_arready <= read_tail - read_head < 60;
      if (read_head != read_tail && read_due[read_head % 64] <= cycle) begin
        axir_rvalid <= 1;
        axir_rid <= read_id[read_head % 64];
        axir_rdata <= read_word(read_address[read_head % 64] + 40'(32 * read_beat));
        axir_rlast <= read_beat == read_length[read_head % 64];
      end else begin
        axir_rvalid <= 0;
      end
    end
  end

  // AXI write slave: W may lead AW, responses in order
  logic [39:0]  write_address [0:63];
  int           write_head = 0;
  int           write_tail = 0;
  int           write_beat = 0;
  logic [255:0] beat_data [0:63];
  logic [31:0]  beat_strobe [0:63];
  logic         beat_last [0:63];
  int           beat_head = 0;
  int           beat_tail = 0;
  int           response_due [0:63];
  int           response_head = 0;
  int           response_tail = 0;
  int           write_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_head = 0;
      write_tail = 0;
      write_beat = 0;
      beat_head = 0;
      beat_tail = 0;
      response_head = 0;
      response_tail = 0;
      axiw_awready <= 0;
      axiw_wready <= 0;
      axiw_bvalid <= 0;
    end else begin
      if (axiw_awvalid && axiw_awready) begin
        write_address[write_tail % 64] = axiw_awaddr;
        write_tail++;
      end
      if (axiw_wvalid && axiw_wready) begin
        beat_data[beat_tail % 64] = axiw_wdata;
        beat_strobe[beat_tail % 64] = axiw_wstrb;
        beat_last[beat_tail % 64] = axiw_wlast;
        beat_tail++;
        write_beats++;
      end
      while (write_head != write_tail && beat_head != beat_tail) begin
        int word;
        logic [255:0] value;
        word = word_index(write_address[write_head % 64] + 40'(32 * write_beat));
        value = read_word(write_address[write_head % 64] + 40'(32 * write_beat));
        for (int index = 0; index < 32; index++) begin
          if (beat_strobe[beat_head % 64][index]) begin
            value[8*index +: 8] = beat_data[beat_head % 64][8*index +: 8];
          end
        end
        if (word >= 0 && word < WORDS) begin
          mem[word] = value;
        end
        if (beat_last[beat_head % 64]) begin
          write_head++;
          write_beat = 0;
          response_due[response_tail % 64] = cycle + B_LATENCY;
          response_tail++;
        end else begin
          write_beat++;
        end
        beat_head++;
      end
      if (axiw_bvalid && axiw_bready) begin
        response_head++;
      end
      axiw_awready <= write_tail - write_head < 32;
      axiw_wready <= beat_tail - beat_head < 32;
      axiw_bvalid <= response_head != response_tail && response_due[response_head % 64] <= cycle;
    end
  end

  // commands, each let through by the sequence below
  int commands_allowed = 1;
  int commands_sent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        $display("COMMAND %0d accepted in cycle %0d rail %s", commands_sent, cycle, rail_on ? "on" : "off");
        commands_sent++;
      end
      cmd_valid <= commands_sent < commands_allowed;
      cmd_data <= commands[commands_sent < 16 ? commands_sent : 0][127:0];
    end
  end

  // completions against the model
  int completions = 0;
  int completion_errors = 0;

  always @(posedge clk) begin
    if (rst_n && cpl_valid && cpl_ready) begin
      logic [63:0] want;
      logic [63:0] mask;
      want = requests[completions][63:0];
      mask = requests[completions][127:64];
      if ((cpl_data & mask) !== (want & mask)) begin
        $display("COMPLETION %0d is %016h, expected %016h under mask %016h", completions, cpl_data, want, mask);
        completion_errors++;
      end
      completions++;
    end
  end

  // register reads on cfg_clk
  task automatic register_read(input logic [7:0] address, output logic [31:0] data, output bit acked);
    int waited = 0;
    @(posedge cfg_clk);
    reg_req <= 1;
    reg_we <= 0;
    reg_addr <= address;
    acked = 0;
    data = 'x;
    while (!acked && waited < 32) begin
      @(posedge cfg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acked = 1;
        data = reg_rdata;
        reg_req <= 0;
      end
    end
    reg_req <= 0;
    @(posedge cfg_clk);
  endtask

  int window_checks = 0;
  int off_descriptor_reads = 0;
  int off_data_reads = 0;
  int off_write_beats = 0;

  `include "lanes.vh"

  // Unknowns while the rail is off: every top output and every flip-flop,
  // sampled at both edges of clk and the rising edge of cfg_clk. Each
  // signal is reported once, at the first time it is seen unknown.
  bit [FLOPS-1:0] flop_reported = '0;
  bit [31:0]      port_reported = '0;

  task automatic report_port(input int number, input string name, input logic value);
    if (value === 1'bx && !port_reported[number]) begin
      port_reported[number] = 1;
      $display("XPORT %s %0t cycle %0d", name, $time, cycle);
    end
  endtask

  task automatic check_unknowns();
    window_checks++;
    if (^flop_state === 1'bx) begin
      for (int index = 0; index < FLOPS; index++) begin
        if (flop_state[index] !== 1'b0 && flop_state[index] !== 1'b1 && !flop_reported[index]) begin
          flop_reported[index] = 1;
          $display("XFLOP %0d %0t cycle %0d", index, $time, cycle);
        end
      end
    end
    report_port(0, "cmd_ready", ^cmd_ready);
    report_port(1, "cpl_valid", ^cpl_valid);
    report_port(2, "cpl_data", ^cpl_data);
    report_port(3, "reg_ack", ^reg_ack);
    report_port(4, "reg_rdata", ^reg_rdata);
    report_port(5, "pwr_off_ack", ^pwr_off_ack);
    report_port(6, "axir_arvalid", ^axir_arvalid);
    report_port(7, "axir_araddr", ^axir_araddr);
    report_port(8, "axir_arid", ^axir_arid);
    report_port(9, "axir_arlen", ^axir_arlen);
    report_port(10, "axir_arsize", ^axir_arsize);
    report_port(11, "axir_arburst", ^axir_arburst);
    report_port(12, "axir_rready", ^axir_rready);
    report_port(13, "axiw_awvalid", ^axiw_awvalid);
    report_port(14, "axiw_awaddr", ^axiw_awaddr);
    report_port(15, "axiw_awid", ^axiw_awid);
    report_port(16, "axiw_awlen", ^axiw_awlen);
    report_port(17, "axiw_awsize", ^axiw_awsize);
    report_port(18, "axiw_awburst", ^axiw_awburst);
    report_port(19, "axiw_wvalid", ^axiw_wvalid);
    report_port(20, "axiw_wdata", ^axiw_wdata);
    report_port(21, "axiw_wstrb", ^axiw_wstrb);
    report_port(22, "axiw_wlast", ^axiw_wlast);
    report_port(23, "axiw_bready", ^axiw_bready);
    report_port(24, "scan_out", ^scan_out);
  endtask

  always @(posedge clk or negedge clk or posedge cfg_clk) begin
    if (!rail_on) begin
      check_unknowns();
    end
  end

  always @(posedge clk) begin
    if (!rail_on) begin
      off_descriptor_reads += axir_arvalid && axir_arready && axir_arid == DESC_ID;
      off_data_reads += axir_arvalid && axir_arready && axir_arid != DESC_ID;
      off_write_beats += axiw_wvalid && axiw_wready;
    end
  end

  // watchdog
  int limit_cycles = 40000;

  always @(posedge clk) begin
    if (cycle == limit_cycles) begin
      $display("TIMEOUT at cycle %0d: %0d completions, %0d descriptor reads, %0d data reads, %0d write beats, pwr_off_ack %b",
               cycle, completions, descriptor_reads, data_reads, write_beats, pwr_off_ack);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ack(input logic value, input int limit, input string step);
    int waited = 0;
    while (pwr_off_ack !== value && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_off_ack !== value) begin
      $display("STEP %s FAIL: pwr_off_ack not %b within %0d cycles", step, value, limit);
      $finish;
    end
    $display("STEP %s PASS: pwr_off_ack %b after %0d cycles", step, value, waited);
  endtask

  // The controller switches VDDL off once it sees the acknowledge, and back
  // on before it lowers the request.
  task automatic switch_off(input int number);
    #0.41;
    rail_on = 0;
    lanes_force();
    window_checks = 0;
    off_descriptor_reads = 0;
    off_data_reads = 0;
    off_write_beats = 0;
    $display("WINDOW start %0d %0t cycle %0d", number, $time, cycle);
    check_unknowns();
  endtask

  task automatic switch_on(input int number);
    check_unknowns();
    $display("WINDOW end %0d %0t cycle %0d checks %0d descriptor_reads %0d data_reads %0d write_beats %0d",
             number, $time, cycle, window_checks, off_descriptor_reads, off_data_reads, off_write_beats);
    lanes_release();
    rail_on = 1;
    #0.83;
    pwr_off_req = 0;
  endtask

  // sequence
  initial begin
    logic [31:0] data;
    bit acked;
    int mismatches;
    if ($value$plusargs("limit=%d", limit_cycles)) begin
      $display("cycle limit %0d", limit_cycles);
    end

    // resets, with the rail on and pwr_off_req low
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1;
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1;
    register_read(8'h00, data, acked);
    $display("REG on 00 %08h ack %0d", data, acked);

    // traffic, then the handshake
    while (write_beats < BEATS_BEFORE_OFF) begin
      @(posedge clk);
    end
    $display("STEP traffic PASS: %0d write beats before power-off in cycle %0d", write_beats, cycle);
    #0.29;
    pwr_off_req = 1;
    wait_ack(1, 30000, "drain");

    // first window: a command and register reads while the lanes are off
    switch_off(1);
    commands_allowed = 2;
    for (int index = 0; index < 6; index++) begin
      register_read(8'(4 * index), data, acked);
      $display("REG off %02h %08h ack %0d", 8'(4 * index), data, acked);
    end
    wait_cycles(OFF_CYCLES);
    switch_on(1);
    wait_ack(0, 64, "power-up");
    commands_allowed = REQUESTS;

    // the rest of the traffic
    while (completions < REQUESTS || commands_sent < REQUESTS) begin
      @(posedge clk);
    end
    wait_cycles(50);
    mismatches = 0;
    for (int chunk = 0; chunk < 1024; chunk++) begin
      if (^chunks[chunk] !== 1'bx && int'(chunks[chunk][207:192]) < REQUESTS) begin
        logic [39:0] destination;
        int length;
        destination = chunks[chunk][103:64];
        length = int'(chunks[chunk][191:160]);
        for (int offset = 0; offset < length; offset++) begin
          logic [39:0] address;
          logic [255:0] written;
          address = destination + 40'(offset);
          written = read_word(address);
          if (written[8*address[4:0] +: 8] !== expected[word_index(address)][8*address[4:0] +: 8]) begin
            mismatches++;
          end
        end
      end
    end
    $display("TRAFFIC completions %0d of %0d errors %0d memory_mismatches %0d write_beats %0d cycles %0d",
             completions, REQUESTS, completion_errors, mismatches, write_beats, cycle);

    // second window: rst_n alone while the lanes are off, after which the
    // block raises pwr_off_ack again at once
    #0.29;
    pwr_off_req = 1;
    wait_ack(1, 2000, "idle-drain");
    switch_off(2);
    wait_cycles(20);
    #(CLK_PERIOD / 4.0);
    rst_n = 0;
    wait_cycles(RESET_CYCLES);
    #(CLK_PERIOD / 4.0);
    rst_n = 1;
    wait_ack(1, 40, "reset-while-off");
    wait_cycles(100);
    switch_on(2);
    wait_ack(0, 64, "power-up-after-reset");
    wait_cycles(20);
    $display("DONE");
    $finish;
  end

endmodule
