// AXI4 slave memory for both masters of dcmp, with random latency and stalls
`timescale 1ns/1ps

module dcmp_tb_axi_mem
  import dcmp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axir_arvalid,
  output logic         axir_arready,
  input  logic [39:0]  axir_araddr,
  input  logic [3:0]   axir_arid,
  input  logic [7:0]   axir_arlen,
  output logic         axir_rvalid,
  input  logic         axir_rready,
  output logic [255:0] axir_rdata,
  output logic [3:0]   axir_rid,
  output logic [1:0]   axir_rresp,
  output logic         axir_rlast,

  input  logic         axiw_awvalid,
  output logic         axiw_awready,
  input  logic [39:0]  axiw_awaddr,
  input  logic         axiw_wvalid,
  output logic         axiw_wready,
  input  logic [255:0] axiw_wdata,
  input  logic [31:0]  axiw_wstrb,
  output logic         axiw_bvalid,
  input  logic         axiw_bready,
  output logic [3:0]   axiw_bid,
  output logic [1:0]   axiw_bresp
);

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          beat;
    longint      order;
    longint      due;
    longint      ready;
  } read_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    longint       shown;
  } write_beat_t;

  typedef struct {
    logic [39:0] address;
    longint      shown;
  } write_address_t;

  typedef struct {
    logic [1:0] response;
    longint     due;
  } write_response_t;

  read_burst_t     read_queue [16][$];
  write_beat_t     w_queue [$];
  write_address_t  aw_queue [$];
  write_response_t b_queue [$];

  longint read_order = 0;
  longint id_ready [16];
  int     r_current = -1;
  bit     r_holding = 0;
  bit     b_holding = 0;
  bit     ar_was_valid = 0;
  longint ar_shown = 0;
  bit     aw_was_valid = 0;
  longint aw_shown = 0;
  bit     w_was_valid = 0;
  longint w_shown = 0;
  bit     w_second = 0;
  longint aw_total = 0;
  longint w_first_total = 0;
  longint b_total = 0;

  initial begin
    axir_arready = 0;
    axir_rvalid = 0;
    axir_rdata = '0;
    axir_rid = '0;
    axir_rresp = '0;
    axir_rlast = 0;
    axiw_awready = 0;
    axiw_wready = 0;
    axiw_bvalid = 0;
    axiw_bid = '0;
    axiw_bresp = '0;
  end

  // fabric reset: open transactions are dropped
  task automatic clear();
    for (int id = 0; id < 16; id++) begin
      read_queue[id].delete();
      id_ready[id] = 0;
    end
    w_queue.delete();
    aw_queue.delete();
    b_queue.delete();
    r_current = -1;
    r_holding = 0;
    b_holding = 0;
    ar_was_valid = 0;
    aw_was_valid = 0;
    w_was_valid = 0;
    w_second = 0;
    aw_total = 0;
    w_first_total = 0;
    b_total = 0;
    bursts_open = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beats_outstanding[lane] = 0;
    end
    descriptor_beats_outstanding = 0;
    writes_outstanding = 0;
    axir_arready <= 0;
    axir_rvalid <= 0;
    axir_rlast <= 0;
    axiw_awready <= 0;
    axiw_wready <= 0;
    axiw_bvalid <= 0;
  endtask

  // reads of a cancelled request must not start from the 11th cycle after the cancel
  function automatic void check_cancelled_read(int request, logic [39:0] address, longint shown);
    if (request_cancel_cycle[request] >= 0 && shown + 1 > request_cancel_cycle[request] + 10) begin
      fail($sformatf("read 0x%010h of cancelled request %0d presented in cycle %0d, cancel accepted in cycle %0d",
                     address, request, shown + 1, request_cancel_cycle[request]));
    end
  endfunction

  // read address checks and bookkeeping
  task automatic accept_read(logic [39:0] address, int id, int length, longint shown);
    read_burst_t burst;
    int chunk;
    int latency;

    if (!in_memory(address, 32 * (length + 1))) begin
      fail($sformatf("read at 0x%010h is outside the memory", address));
      return;
    end

    if (id == DESC_ID) begin
      bit found = 0;
      for (int request = 0; request < request_count; request++) begin
        logic [39:0] table_start;
        logic [39:0] table_end;
        table_start = request_table[request][167:128];
        table_end = table_start + 40'(32 * int'(request_table[request][207:192]));
        if (request_accepted[request] && address >= table_start && address + 40'(32 * (length + 1)) <= table_end) begin
          found = 1;
          check_cancelled_read(request, address, shown);
        end
      end
      if (!found) begin
        fail($sformatf("descriptor read 0x%010h len %0d is outside every accepted chunk table", address, length));
      end
      descriptor_beats_outstanding += length + 1;
      if (descriptor_beats_outstanding > 16) begin
        fail($sformatf("%0d descriptor beats outstanding", descriptor_beats_outstanding));
      end
      descriptor_reads++;
    end else if (id < LANES) begin
      chunk = src_owner[int'((address - mem_base) >> 6)];
      if (chunk < 0) begin
        fail($sformatf("data read 0x%010h is outside every chunk's compressed data", address));
      end else if ((chunk_flags[chunk] & FLAG_READ) == 0) begin
        fail($sformatf("data read 0x%010h of chunk %0d, which must not be read", address, chunk));
      end else if (!live_chunk(chunk)) begin
        fail($sformatf("data read 0x%010h of chunk %0d, whose request was dropped by reset", address, chunk));
      end else begin
        check_cancelled_read(chunk_request[chunk], address, shown);
        if (chunk_reads[chunk] == 0) begin
          chunk_lane[chunk] = id;
          chunk_next_read[chunk] = chunk_src[chunk] & ~40'h3F;
          if ((chunk_flags[chunk] & FLAG_FENCE) != 0 && chunk_fence_need[chunk] != 64'hFFFFFFFF
              && b_responses < chunk_fence_need[chunk]) begin
            fail($sformatf("fenced chunk %0d started with %0d of %0d older write responses in",
                           chunk, b_responses, chunk_fence_need[chunk]));
          end
        end
        if (id != chunk_lane[chunk]) begin
          fail($sformatf("chunk %0d read on lane %0d and lane %0d", chunk, chunk_lane[chunk], id));
        end
        if (address != chunk_next_read[chunk]) begin
          fail($sformatf("chunk %0d read 0x%010h, expected 0x%010h", chunk, address, chunk_next_read[chunk]));
        end
        chunk_reads[chunk]++;
        chunk_next_read[chunk] = address + 40'd64;
        if (chunk_reads[chunk] > chunk_bursts[chunk]) begin
          fail($sformatf("chunk %0d read %0d bursts, more than its %0d", chunk, chunk_reads[chunk], chunk_bursts[chunk]));
        end
      end
      if (lane_check && !lane_allowed[id]) begin
        fail($sformatf("data read on lane %0d, outside lane_mask %02h", id, lane_allowed));
      end
      if (lanes_off || data_traffic_forbidden) begin
        fail($sformatf("data read on lane %0d while the lanes are off", id));
      end
      lane_beats_outstanding[id] += length + 1;
      if (lane_beats_outstanding[id] > 34) begin
        fail($sformatf("%0d data beats outstanding on lane %0d", lane_beats_outstanding[id], id));
      end
      lanes_seen[id] = 1;
      data_reads++;
      last_data_read_beats = w_beats;
      last_data_read_cycle = cycle + 1;
      last_data_read_ns = $realtime + period_ns / 2.0;
    end

    latency = random_range(r_latency_min, r_latency_max);
    if (id == DESC_ID && latency < descriptor_latency_min) begin
      latency = descriptor_latency_min;
    end
    burst.address = address;
    burst.beats = length + 1;
    burst.beat = 0;
    burst.order = read_order++;
    burst.due = cycle + 1 + longint'(latency);
    burst.ready = burst.due > id_ready[id] ? burst.due : id_ready[id];
    id_ready[id] = burst.ready;
    read_queue[id].push_back(burst);
  endtask

  // one write burst with its address and two beats
  task automatic accept_burst(write_address_t aw, write_beat_t beats [2]);
    logic [39:0] address;
    longint started;
    int line;
    int chunk;
    int kind;
    write_response_t response;

    address = aw.address;
    started = aw.shown < beats[0].shown ? aw.shown : beats[0].shown;

    kind = error_kind(address, 64, 1);
    response.response = kind == 3 ? 2'd2 : kind == 4 ? 2'd3 : 2'd0;
    response.due = cycle + 1 + longint'(random_range(b_latency_min, b_latency_max));
    b_queue.push_back(response);

    if (!in_memory(address, 64) || address[5:0] != 0) begin
      fail($sformatf("write at 0x%010h is outside the memory or not line aligned", address));
      return;
    end
    if (lanes_off || data_traffic_forbidden) begin
      fail($sformatf("write at 0x%010h while the lanes are off", address));
    end

    line = int'((address - mem_base) >> 6);
    chunk = dst_owner[line];
    if (chunk == -1) begin
      fail($sformatf("write at 0x%010h is outside every destination buffer", address));
      return;
    end
    if (chunk >= 0) begin
      int request = chunk_request[chunk];
      if (request_discarded[request]) begin
        fail($sformatf("write at 0x%010h of chunk %0d, whose request was dropped by reset", address, chunk));
      end
      if (request_cancel_cycle[request] >= 0 && started + 1 > request_cancel_cycle[request] + 10) begin
        fail($sformatf("write burst 0x%010h of cancelled chunk %0d started in cycle %0d, cancel accepted in cycle %0d",
                       address, chunk, started + 1, request_cancel_cycle[request]));
      end
      chunk_written[chunk]++;
      if (chunk_lane[chunk] >= 0) begin
        lanes_writing[chunk_lane[chunk]] = 1;
      end
      if (chunk_written[chunk] > chunk_lines[chunk]) begin
        fail($sformatf("chunk %0d wrote %0d lines, more than its %0d", chunk, chunk_written[chunk], chunk_lines[chunk]));
      end
    end

    // strobes must cover exactly the buffer's bytes in this line
    for (int beat = 0; beat < 2; beat++) begin
      logic [39:0] start = address + 40'(32 * beat);
      bit matched = 0;
      for (int candidate = (chunk >= 0 ? chunk : 0); candidate < (chunk >= 0 ? chunk + 1 : chunk_count); candidate++) begin
        logic [31:0] strobe = '0;
        if ((chunk_flags[candidate] & FLAG_WRITE) == 0) begin
          continue;
        end
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          logic [39:0] byte_address = start + 40'(byte_index);
          strobe[byte_index] = byte_address >= chunk_dst[candidate]
                               && byte_address < chunk_dst[candidate] + 40'(chunk_dlen[candidate]);
        end
        if (strobe == beats[beat].strobe) begin
          matched = 1;
        end
      end
      if (!matched) begin
        fail($sformatf("write at 0x%010h beat %0d has WSTRB %08h, not the buffer's bytes", address, beat, beats[beat].strobe));
      end
    end

    // data of a chunk that owns its buffer alone
    if (chunk >= 0 && (chunk_flags[chunk] & FLAG_STRICT) != 0 && live_chunk(chunk)) begin
      for (int beat = 0; beat < 2; beat++) begin
        int word = word_index(address) + beat;
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (beats[beat].strobe[byte_index]
              && beats[beat].data[8*byte_index +: 8] != expected[word][8*byte_index +: 8]) begin
            fail($sformatf("chunk %0d wrote %02h at 0x%010h, expected %02h", chunk, beats[beat].data[8*byte_index +: 8],
                           address + 40'(32 * beat + byte_index), expected[word][8*byte_index +: 8]));
            break;
          end
        end
      end
    end

    if (kind == 0) begin
      for (int beat = 0; beat < 2; beat++) begin
        int word = word_index(address) + beat;
        for (int byte_index = 0; byte_index < 32; byte_index++) begin
          if (beats[beat].strobe[byte_index]) begin
            mem[word][8*byte_index +: 8] = beats[beat].data[8*byte_index +: 8];
          end
        end
      end
    end
  endtask

  // R beat choice. After each freeze the queued bursts go out lowest ID
  // first without gaps, so one lane gets all of its bursts back to back.
  // Policy 0 is a fabric's return queue: a burst joins it when its latency
  // is over and the older bursts of its ID have joined, and the queue goes
  // out in order of joining, older requests first on a tie.
  function automatic int pick_read();
    int choice = -1;
    longint first = 0;
    longint oldest = 0;
    int ready [$];
    longint phase;
    bit frozen;
    bit draining;

    phase = r_freeze_period > 0 ? cycle % longint'(r_freeze_period) : 0;
    frozen = r_freeze_period > 0 && phase < longint'(r_freeze_cycles);
    draining = r_freeze_period > 0 && phase >= longint'(r_freeze_cycles) && phase < longint'(2 * r_freeze_cycles);
    if (!draining && percent(r_gap_pct)) begin
      return -1;
    end
    if (r_current >= 0 && (!r_interleave || draining)) begin
      return r_current;
    end
    if (frozen) begin
      return -1;
    end
    for (int id = 0; id < 16; id++) begin
      if (read_queue[id].size() > 0 && read_queue[id][0].due <= cycle) begin
        ready.push_back(id);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    if (draining || r_policy == 2) begin
      return ready[0];
    end
    if (r_policy == 1) begin
      return ready[$urandom % ready.size()];
    end
    foreach (ready[index]) begin
      read_burst_t head = read_queue[ready[index]][0];
      if (choice < 0 || head.ready < first || (head.ready == first && head.order < oldest)) begin
        choice = ready[index];
        first = head.ready;
        oldest = head.order;
      end
    end
    return choice;
  endfunction

  // Channels are sampled and driven at the falling edge. The block's outputs
  // come from flip-flops, so a transfer at the next rising edge is already
  // known here and is recorded with the cycle of that edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      clear();
    end else begin
      bit ar_ready;
      bit aw_ready;
      bit w_ready;

      // read address
      if (axir_arvalid && !ar_was_valid) begin
        ar_shown = cycle;
      end
      ar_ready = percent(ar_ready_pct);
      axir_arready <= ar_ready;
      if (ar_ready && axir_arvalid) begin
        accept_read(axir_araddr, int'(axir_arid), int'(axir_arlen), ar_shown);
      end
      ar_was_valid = axir_arvalid && !ar_ready;

      // read data
      if (!r_holding) begin
        int id;
        id = pick_read();
        if (id >= 0) begin
          read_burst_t burst;
          logic [39:0] address;
          int kind;
          burst = read_queue[id][0];
          address = burst.address + 40'(32 * burst.beat);
          kind = error_kind(address, 32, 0);
          axir_rvalid <= 1;
          axir_rid <= 4'(id);
          axir_rlast <= burst.beat == burst.beats - 1;
          axir_rdata <= kind != 0 ? '0 : mem[word_index(address)];
          axir_rresp <= kind == 1 ? 2'd2 : kind == 2 ? 2'd3 : percent(r_exokay_pct) ? 2'd1 : 2'd0;
          r_current = id;
          r_holding = 1;
        end else begin
          axir_rvalid <= 0;
        end
      end
      if (r_holding && axir_rready) begin
        int id;
        id = r_current;
        read_queue[id][0].beat++;
        if (id == DESC_ID) begin
          descriptor_beats_outstanding--;
          descriptor_beats_in++;
        end else if (id < LANES) begin
          lane_beats_outstanding[id]--;
        end
        if (read_queue[id][0].beat == read_queue[id][0].beats) begin
          void'(read_queue[id].pop_front());
          r_current = -1;
        end
        r_holding = 0;
      end

      // write address and data
      if (axiw_awvalid && !aw_was_valid) begin
        aw_shown = cycle;
      end
      aw_ready = percent(aw_ready_pct);
      axiw_awready <= aw_ready;
      if (aw_ready && axiw_awvalid) begin
        write_address_t aw;
        aw.address = axiw_awaddr;
        aw.shown = aw_shown;
        aw_queue.push_back(aw);
        writes_outstanding++;
        aw_total++;
      end
      aw_was_valid = axiw_awvalid && !aw_ready;
      if (axiw_wvalid && !w_was_valid) begin
        w_shown = cycle;
      end
      w_ready = !w_hold && percent(w_ready_pct);
      axiw_wready <= w_ready;
      if (w_ready && axiw_wvalid) begin
        write_beat_t beat;
        beat.data = axiw_wdata;
        beat.strobe = axiw_wstrb;
        beat.shown = w_shown;
        w_queue.push_back(beat);
        if (!w_second) begin
          w_first_total++;
        end
        w_second = !w_second;
        w_beats++;
        w_beats_since_reset++;
        if (steady_start_cycle < 0 && lanes_writing == '1) begin
          steady_start_cycle = cycle + 1;
          steady_beats_start = w_beats - 1;
          steady_start_ns = $realtime + period_ns / 2.0;
        end
      end
      w_was_valid = axiw_wvalid && !(w_ready && axiw_wvalid);
      while (aw_queue.size() > 0 && w_queue.size() >= 2) begin
        write_beat_t beats [2];
        beats[0] = w_queue.pop_front();
        beats[1] = w_queue.pop_front();
        accept_burst(aw_queue.pop_front(), beats);
      end

      // a burst is outstanding from its AW or first W beat until its B response
      bursts_open = int'((aw_total > w_first_total ? aw_total : w_first_total) - b_total);
      if (bursts_open > 32) begin
        fail($sformatf("%0d write bursts outstanding", bursts_open));
      end

      // write response
      if (!b_holding) begin
        if (!b_hold && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          axiw_bvalid <= 1;
          axiw_bid <= '0;
          axiw_bresp <= b_queue[0].response;
          b_holding = 1;
        end else begin
          axiw_bvalid <= 0;
        end
      end
      if (b_holding && axiw_bready) begin
        void'(b_queue.pop_front());
        b_holding = 0;
        b_responses++;
        b_total++;
        writes_outstanding--;
      end
    end
  end

endmodule
