// Descriptor fetch
// We walk the request table in order and read each chunk table in bursts of up
// to eight descriptors, never across a 4 KB boundary and never beyond the room
// left in the window and in the descriptor queue. Window entries are taken when
// the read is issued, so a request cannot complete while one of its descriptors
// is in flight. Returning beats fill the entries in order and are checked here.
module dcmp_desc #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       slot_valid,
  input  logic [7:0]       slot_cancel,
  input  logic [7:0][15:0] slot_count,
  input  logic [7:0][34:0] slot_table,
  input  logic [5:0]       window_free,
  input  logic             submit,

  output logic             ar_req,
  output logic [39:0]      ar_addr,
  output logic [7:0]       ar_len,
  input  logic             ar_grant,

  output logic             alloc_valid,
  output logic [2:0]       alloc_slot,
  output logic [3:0]       alloc_count,

  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  input  logic             beat_error,

  input  logic [31:0]      entry_cancel,
  input  logic [31:0][2:0] entry_slot,
  output logic [31:0]      fill_select,
  output logic             fill_finish,
  output logic [2:0]       fill_status,
  output logic [33:0]      fill_dst,
  output logic [15:0]      fill_dlen_m1,

  output logic             queue_valid,
  output logic [114:0]     queue_head,
  input  logic             queue_pop
);

  localparam logic [2:0] STATUS_DESC_ERR = 3'd4;
  localparam logic [2:0] STATUS_READ_ERR = 3'd5;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // A burst limit as a thermometer, bit k set when the limit is above k
  function automatic logic [7:0] above_each(input logic [15:0] value);
    logic [7:0] code;
    for (int k = 0; k < 8; k++) begin
      code[k] = value > 16'(k);
    end
    return code;
  endfunction

  function automatic logic [3:0] thermometer_count(input logic [7:0] code);
    return {code[7],
            code[3] && !code[7],
            (code[1] && !code[3]) || (code[5] && !code[7]),
            (code[0] && !code[1]) || (code[2] && !code[3]) || (code[4] && !code[5]) || (code[6] && !code[7])};
  endfunction

  function automatic logic length_ok(input logic [31:0] value);
    return value[31:17] == '0 && value[16:0] != '0 && !(value[16] && value[15:0] != '0);
  endfunction

  // fetch position
  // The next table address and the descriptors left of the request being
  // fetched are kept in registers, loaded once the request's slot is filled
  // and stepped on each issue, so no slot lookup or wide sum sits in front of
  // the proposal.
  logic [2:0]  fetch_slot;
  logic        fetch_fresh;
  logic [34:0] fetch_addr;
  logic [15:0] fetch_left;
  logic [4:0]  outstanding;
  logic [3:0]  unfetched;
  logic        fetch_open;
  logic        load;
  logic        advance;
  logic        issue;

  logic                   prop_valid;
  logic [2:0]             prop_slot;
  logic [3:0]             prop_count;
  logic [34:0]            prop_addr;
  logic [COUNT_WIDTH-1:0] queue_count;

  // The burst is the least of the descriptors left, the room to the 4 KB
  // boundary, the free window entries and the descriptor queue's room. Each
  // limit is compared with the eight burst sizes on its own and the results
  // are ANDed, which avoids a chain of subtractions and minimum selects.
  logic [5:0] queued;
  logic [7:0] left_fits;
  logic [7:0] boundary_fits;
  logic [7:0] window_fits;
  logic [7:0] queue_fits;
  logic [7:0] fits;
  logic [3:0] burst;

  assign fetch_open = slot_valid[fetch_slot] && !slot_cancel[fetch_slot];
  assign queued = 6'(queue_count) + {1'b0, outstanding};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      boundary_fits[k] = {1'b0, fetch_addr[6:0]} < 8'(128 - k);
      queue_fits[k] = k < QUEUE_DEPTH && queued < 6'(QUEUE_DEPTH - k);
    end
  end

  assign left_fits = above_each(fetch_left);
  assign window_fits = above_each({10'd0, window_free});
  assign fits = left_fits & boundary_fits & window_fits & queue_fits;
  assign burst = thermometer_count(fits);

  // The request is a flop, so a cancel seen in this cycle may still let one
  // proposed read go out. Its entries are marked at allocation, and the
  // request table holds the completion of a cancelled request back a cycle.
  assign ar_req = prop_valid;
  assign ar_addr = {prop_addr, 5'd0};
  assign ar_len = {4'd0, prop_count - 4'd1};
  assign issue = ar_req && ar_grant;

  // With all eight slots taken, the slot after the last one fetched is the
  // oldest request, whose table has been read already. A count of submitted
  // requests not yet passed tells the two apart.
  // A request of count 0 or a cancelled one can complete at the head before
  // we reach it, and its slot can then be refilled. We pass an empty slot at
  // once, without waiting for a load. A freed slot stays empty for at least
  // the cycle after its completion, so we are never behind the oldest request
  // except on an empty slot for one cycle, and never load a reused slot.
  assign load = fetch_fresh && unfetched != '0;
  assign advance = !issue && unfetched != '0
                   && (!slot_valid[fetch_slot]
                       || (!fetch_fresh && (slot_cancel[fetch_slot] || fetch_left == '0)));

  assign alloc_valid = issue;
  assign alloc_slot = prop_slot;
  assign alloc_count = prop_count;

  // A proposal is a cycle old, so it is withheld for the cycle after any
  // issue, load or move to the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_slot <= '0;
      fetch_fresh <= 1'b1;
      unfetched <= '0;
      prop_valid <= 1'b0;
    end else begin
      if (advance) begin
        fetch_slot <= fetch_slot + 1'b1;
      end
      fetch_fresh <= advance || (fetch_fresh && unfetched == '0);
      unfetched <= unfetched + {3'd0, submit} - {3'd0, advance};
      prop_valid <= !issue && !advance && !fetch_fresh && unfetched != '0 && fetch_open
                    && fits[0];
    end
  end

  // A burst ends at a 4 KB boundary at most, so the upper address bits only
  // step by one, which is selected rather than added.
  logic [7:0]  step_low;
  logic [27:0] step_high;

  assign step_low = {1'b0, fetch_addr[6:0]} + {4'd0, prop_count};
  assign step_high = fetch_addr[34:7] + 28'd1;

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_addr <= slot_table[fetch_slot];
      fetch_left <= slot_count[fetch_slot];
    end else if (issue) begin
      fetch_addr <= {step_low[7] ? step_high : fetch_addr[34:7], step_low[6:0]};
      fetch_left <= fetch_left - {12'd0, prop_count};
    end
  end

  always_ff @(posedge clk) begin
    prop_slot <= fetch_slot;
    prop_count <= burst;
    prop_addr <= fetch_addr;
  end

  // parse
  logic        parse_valid;
  logic [4:0]  parse_entry;
  logic [31:0] parse_select;
  logic [39:0] parse_src;
  logic [33:0] parse_dst;
  logic [16:0] parse_clen;
  logic [16:0] parse_dlen;
  logic [15:0] parse_dlen_m1;
  logic [31:0] parse_crc;
  logic        parse_fence;
  logic        parse_desc_err;
  logic        parse_read_err;
  logic [4:0]  fill_ptr;
  logic [16:0] dlen_m1;

  assign dlen_m1 = beat_data[176:160] - 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
      parse_select <= '0;
      fill_ptr <= '0;
    end else begin
      parse_valid <= beat_valid;
      parse_select <= beat_valid ? 32'd1 << fill_ptr : '0;
      if (beat_valid) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    parse_entry <= fill_ptr;
    parse_src <= beat_data[39:0];
    parse_dst <= beat_data[103:70];
    parse_clen <= beat_data[144:128];
    parse_dlen <= beat_data[176:160];
    parse_dlen_m1 <= dlen_m1[15:0];
    parse_crc <= beat_data[223:192];
    parse_fence <= beat_data[224];
    parse_desc_err <= beat_data[69:64] != '0 || !length_ok(beat_data[159:128])
                      || !length_ok(beat_data[191:160]);
    parse_read_err <= beat_error;
  end

  // A read error wins over a bad descriptor because the beat is garbage then.
  // Descriptors of a cancelled request finish here and are never queued.
  // The window entry that the parsed descriptor fills, one-hot, registered
  // beside parse_valid and parse_entry, and equal to parse_valid &&
  // parse_entry == w in every cycle. Decoded in the window, the compare sat
  // ahead of the 32 x 50 write selects of its tables, on a path that missed
  // setup by 25.7 ps at SS (top-route-14).
  assign fill_select = parse_select;
  assign fill_finish = parse_desc_err || parse_read_err || entry_cancel[parse_entry];
  assign fill_status = parse_read_err ? STATUS_READ_ERR : (parse_desc_err ? STATUS_DESC_ERR : 3'd0);
  assign fill_dst = parse_dst;
  assign fill_dlen_m1 = parse_dlen_m1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (issue ? {1'b0, prop_count} : 5'd0) - {4'd0, parse_valid};
    end
  end

  // descriptor queue
  dcmp_fifo #(
    .WIDTH (115),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (parse_valid && !fill_finish),
    .push_data ({entry_slot[parse_entry], parse_entry, parse_fence, parse_crc, parse_dlen, parse_clen, parse_src}),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign queue_valid = queue_count != '0;

endmodule
