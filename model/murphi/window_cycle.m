-- One-cycle retire of dcmp, cycle by cycle: one rule firing is one clk cycle

const
  ENTRIES: 2;
  LINES: 2;
  LANE_CHUNKS: 2;
  SPINE_LINES: 2;
  B_DEPTH: 2;
  READ_DEPTH: 2;
  NO_REQUEST: 2;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  request_t: 0..1;
  request_input_t: 0..NO_REQUEST;
  line_count_t: 0..LINES;
  lane_chunk_t: 0..LANE_CHUNKS-1;
  lane_chunk_count_t: 0..LANE_CHUNKS;
  spine_t: 0..SPINE_LINES-1;
  spine_count_t: 0..SPINE_LINES;
  b_slot_t: 0..B_DEPTH-1;
  b_count_t: 0..B_DEPTH;
  read_slot_t: 0..READ_DEPTH-1;
  read_count_t: 0..READ_DEPTH;

  entry_state_t: enum { FREE, DESC, READY, BUSY };
  flush_state_t: enum { NO_FLUSH, FLUSH_NEEDED, FLUSH_SENT, FLUSH_ACKED };

  window_entry_t: record
    state: entry_state_t;
    request: request_t;
    cancelled: boolean;
    read_pending: boolean;
    reads_out: 0..1;
    lines_out: line_count_t;
    b_out: line_count_t;
    done: boolean;
    flush: flush_state_t;
  end;

  -- Anything in flight, tagged with its entry and the entry's generation
  item_t: record
    entry: entry_t;
    generation: boolean;
  end;

  lane_chunk_record_t: record
    entry: entry_t;
    generation: boolean;
    has_data: boolean;
    lines_sent: line_count_t;
  end;

var
  window: array [entry_t] of window_entry_t;
  window_head: entry_t;
  window_used: entry_count_t;
  request_cancelled: array [request_t] of boolean;
  flush_busy: boolean;
  flush_entry: entry_t;

  -- Rest of the block and the fabric, as seen at the window
  generation: array [entry_t] of boolean;
  lane_chunks: array [lane_chunk_t] of lane_chunk_record_t;
  lane_chunk_count: lane_chunk_count_t;
  lane_second_beat: boolean;
  lane_flush_pending: boolean;
  read_queue: array [read_slot_t] of item_t;
  read_count: read_count_t;
  spine: array [spine_t] of item_t;
  spine_count: spine_count_t;
  open_valid: boolean;
  open_item: item_t;
  b_queue: array [b_slot_t] of item_t;
  b_count: b_count_t;

function entry_after(e: entry_t): entry_t;
begin
  if e = ENTRIES - 1 then return 0; else return e + 1; endif;
end;

function entry_live(e: entry_t): boolean;
begin
  return (e + ENTRIES - window_head) % ENTRIES < window_used;
end;

function owns(x: item_t): boolean;
begin
  return entry_live(x.entry) & window[x.entry].state != FREE & generation[x.entry] = x.generation;
end;

function owns_chunk(e: entry_t; g: boolean): boolean;
begin
  return entry_live(e) & window[e].state = BUSY & generation[e] = g;
end;

-- Retire reads registered state only
function retirable(): boolean;
begin
  if window_used = 0 then return false; endif;
  alias w: window[window_head] do
    return w.state != DESC
      & w.reads_out = 0 & w.lines_out = 0 & w.b_out = 0
      & w.flush != FLUSH_NEEDED & w.flush != FLUSH_SENT
      & (w.state = BUSY ? w.done : w.cancelled);
  end;
end;

-- Oldest entry of a state, ENTRIES if none
function oldest(state: entry_state_t; skip_cancelled: boolean): entry_count_t;
var e: entry_t;
begin
  e := window_head;
  for i: entry_t do
    if i < window_used then
      if window[e].state = state & !(skip_cancelled & window[e].cancelled) then return e; endif;
      e := entry_after(e);
    endif;
  end;
  return ENTRIES;
end;

function dispatchable(): entry_count_t;
var e: entry_count_t; held: 0..ENTRIES;
begin
  e := oldest(READY, true);
  if e = ENTRIES then return ENTRIES; endif;
  if oldest(DESC, false) != ENTRIES then
    if (oldest(DESC, false) + ENTRIES - window_head) % ENTRIES < (e + ENTRIES - window_head) % ENTRIES then
      return ENTRIES;
    endif;
  endif;
  held := 0;
  for o: entry_t do
    if entry_live(o) & window[o].state = BUSY & !window[o].done then held := held + 1; endif;
  end;
  if held >= LANE_CHUNKS then return ENTRIES; endif;
  return e;
end;

function oldest_read(): entry_count_t;
var e: entry_t;
begin
  if read_count = READ_DEPTH then return ENTRIES; endif;
  e := window_head;
  for i: entry_t do
    if i < window_used then
      if window[e].state = BUSY & window[e].read_pending & !window[e].cancelled then return e; endif;
      e := entry_after(e);
    endif;
  end;
  return ENTRIES;
end;

function oldest_flush(): entry_count_t;
var e: entry_t;
begin
  e := window_head;
  for i: entry_t do
    if i < window_used then
      if window[e].flush = FLUSH_NEEDED then return e; endif;
      e := entry_after(e);
    endif;
  end;
  return ENTRIES;
end;

-- Lane chunk that a flush names, LANE_CHUNKS if the lane does not hold it
function flushed_chunk(): lane_chunk_count_t;
begin
  for c: lane_chunk_t do
    if c < lane_chunk_count & lane_chunks[c].entry = flush_entry then return c; endif;
  end;
  return LANE_CHUNKS;
end;

function line_count(e: entry_t): 0..SPINE_LINES;
var n: 0..SPINE_LINES;
begin
  n := 0;
  for i: spine_t do
    if i < spine_count & spine[i].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function burst_count(e: entry_t): 0..B_DEPTH + 1;
var n: 0..B_DEPTH + 1;
begin
  n := 0;
  if open_valid & open_item.entry = e then n := 1; endif;
  for i: b_slot_t do
    if i < b_count & b_queue[i].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function read_count_of(e: entry_t): 0..READ_DEPTH;
var n: 0..READ_DEPTH;
begin
  n := 0;
  for i: read_slot_t do
    if i < read_count & read_queue[i].entry = e then n := n + 1; endif;
  end;
  return n;
end;

procedure clear_entry(e: entry_t);
begin
  window[e].state := FREE;
  undefine window[e].request;
  undefine window[e].cancelled;
  undefine window[e].read_pending;
  undefine window[e].reads_out;
  undefine window[e].lines_out;
  undefine window[e].b_out;
  undefine window[e].done;
  undefine window[e].flush;
end;

procedure add_lines(e: entry_t; delta: -1..1);
begin
  assert window[e].state = BUSY "line counted on an entry without a chunk";
  assert delta >= 0 | window[e].lines_out > 0 "line counter underflow";
  assert delta <= 0 | window[e].lines_out < LINES "line counter overflow";
  window[e].lines_out := window[e].lines_out + delta;
end;

procedure add_bursts(e: entry_t; delta: -1..1);
begin
  assert window[e].state = BUSY "B counted on an entry without a chunk";
  assert delta >= 0 | window[e].b_out > 0 "B counter underflow";
  assert delta <= 0 | window[e].b_out < LINES "B counter overflow";
  window[e].b_out := window[e].b_out + delta;
end;

startstate
begin
  for e: entry_t do
    clear_entry(e);
    generation[e] := false;
  end;
  window_head := 0;
  window_used := 0;
  for r: request_t do request_cancelled[r] := false; end;
  flush_busy := false;
  undefine flush_entry;

  undefine lane_chunks;
  lane_chunk_count := 0;
  lane_second_beat := false;
  lane_flush_pending := false;
  undefine read_queue;
  read_count := 0;
  undefine spine;
  spine_count := 0;
  open_valid := false;
  undefine open_item;
  undefine b_queue;
  b_count := 0;
end;

-- Inputs of one cycle: a descriptor read of a request, a descriptor beat, a
-- cancel, the last R beat of a burst, the lane's first line beat, done and
-- flush action, the write master taking a line, the second W beat, and a B.
ruleset allocate: request_input_t; descriptor: boolean; cancel: request_input_t;
        read_return: boolean; line: boolean; done: boolean; flush_act: boolean;
        take: boolean; second_beat: boolean; b_return: boolean do
  rule "cycle"
    (allocate = NO_REQUEST | (window_used < ENTRIES & !request_cancelled[allocate]))
    & (!descriptor | oldest(DESC, false) != ENTRIES)
    & (!read_return | read_count > 0)
    & (!take | (spine_count > 0 & !open_valid & b_count < B_DEPTH))
    & (!second_beat | open_valid)
    & (!b_return | b_count > 0)
    & (!flush_act | lane_flush_pending)
    -- A flushed chunk stops at a line boundary, and done follows the last beat
    & (!done | (lane_chunk_count > 0 & !lane_second_beat
                & (lane_chunks[0].lines_sent = LINES | lane_chunks[0].has_data)
                & !(flush_act & flushed_chunk() = 0)))
    & (!flush_act | flushed_chunk() = LANE_CHUNKS | flushed_chunk() != 0 | !lane_second_beat)
    & (!line | (!lane_second_beat & spine_count < SPINE_LINES
                & (done ? (lane_chunk_count > 1 & lane_chunks[1].has_data & lane_chunks[1].lines_sent < LINES
                           & !(flush_act & flushed_chunk() = 1))
                        : (lane_chunk_count > 0 & lane_chunks[0].has_data & lane_chunks[0].lines_sent < LINES
                           & !(flush_act & flushed_chunk() = 0)))))
  ==>
  var
    retire: boolean;
    head: entry_t;
    dispatch: entry_count_t;
    read_issue: entry_count_t;
    flush_send: entry_count_t;
    descriptor_entry: entry_t;
    read_item: item_t;
    line_chunk: lane_chunk_t;
    line_item: item_t;
    done_item: item_t;
    flush_chunk: lane_chunk_count_t;
    flush_item: item_t;
    take_item: item_t;
    take_cancelled: boolean;
    b_item: item_t;
    tail: entry_t;
    old_window: array [entry_t] of window_entry_t;
  begin
    -- Decisions from registered state
    old_window := window;
    retire := retirable();
    head := window_head;
    dispatch := dispatchable();
    read_issue := oldest_read();
    if flush_busy then flush_send := ENTRIES; else flush_send := oldest_flush(); endif;
    tail := (window_head + window_used) % ENTRIES;
    if descriptor then descriptor_entry := oldest(DESC, false); endif;
    if read_return then read_item := read_queue[0]; endif;
    if done then
      done_item.entry := lane_chunks[0].entry;
      done_item.generation := lane_chunks[0].generation;
      line_chunk := 1;
    else
      line_chunk := 0;
    endif;
    if line then
      line_item.entry := lane_chunks[line_chunk].entry;
      line_item.generation := lane_chunks[line_chunk].generation;
    endif;
    if flush_act then
      flush_chunk := flushed_chunk();
      flush_item.entry := flush_entry;
      flush_item.generation := generation[flush_entry];
    endif;
    if take then
      take_item := spine[0];
      take_cancelled := window[take_item.entry].cancelled;
    endif;
    if b_return then b_item := b_queue[0]; endif;

    -- Nothing may reach an entry in the cycle it retires
    if retire then
      assert !(descriptor & descriptor_entry = head) "descriptor for a retiring entry";
      assert !(read_return & read_item.entry = head) "R burst for a retiring entry";
      assert !(line & line_item.entry = head) "line for a retiring entry";
      assert !(done & done_item.entry = head) "done for a retiring entry";
      assert !(flush_act & flush_entry = head) "flush_ack for a retiring entry";
      assert !(take & take_item.entry = head) "AW for a retiring entry";
      assert !(b_return & b_item.entry = head) "B for a retiring entry";
    endif;

    -- Every event belongs to the chunk now in its entry
    if read_return then assert owns(read_item) "R burst of a reused entry"; endif;
    if line then assert owns(line_item) "line of a reused entry"; endif;
    if done then assert owns(done_item) "done of a reused entry"; endif;
    if take then assert owns(take_item) "AW of a reused entry"; endif;
    if b_return then assert owns(b_item) "B of a reused entry"; endif;

    -- Descriptor return, dropped for a cancelled request
    if descriptor then
      window[descriptor_entry].state := READY;
      if request_cancelled[window[descriptor_entry].request] then
        window[descriptor_entry].cancelled := true;
      endif;
    endif;

    -- R return, dropped in the top for a cancelled entry
    if read_return then
      window[read_item.entry].reads_out := 0;
      if !old_window[read_item.entry].cancelled then
        for c: lane_chunk_t do
          if c < lane_chunk_count & lane_chunks[c].entry = read_item.entry then
            lane_chunks[c].has_data := true;
          endif;
        end;
      endif;
      for i: read_slot_t do
        if i + 1 < read_count then read_queue[i] := read_queue[i + 1]; endif;
      end;
      read_count := read_count - 1;
      undefine read_queue[read_count];
    endif;

    -- Write master and B
    if take then
      for i: spine_t do
        if i + 1 < spine_count then spine[i] := spine[i + 1]; endif;
      end;
      spine_count := spine_count - 1;
      undefine spine[spine_count];
      add_lines(take_item.entry, -1);
      if !take_cancelled then
        assert !request_cancelled[window[take_item.entry].request] "write of a cancelled request";
        add_bursts(take_item.entry, 1);
      endif;
    endif;
    if b_return then
      for i: b_slot_t do
        if i + 1 < b_count then b_queue[i] := b_queue[i + 1]; endif;
      end;
      b_count := b_count - 1;
      undefine b_queue[b_count];
      add_bursts(b_item.entry, -1);
    endif;
    if second_beat then
      assert b_count < B_DEPTH "B queue overflow";
      b_queue[b_count] := open_item;
      b_count := b_count + 1;
      open_valid := false;
      undefine open_item;
    endif;
    if take & !take_cancelled then
      open_valid := true;
      open_item := take_item;
    endif;

    -- Lane: end of its head chunk, flush, then a new line
    lane_second_beat := false;
    if done then
      alias w: window[done_item.entry] do
        assert w.state = BUSY & !w.done "done that the window does not expect";
        w.done := true;
        if w.flush = FLUSH_NEEDED & flush_send != done_item.entry then
          w.flush := NO_FLUSH;
        endif;
      end;
    endif;
    if flush_act then
      alias w: window[flush_entry] do
        assert flush_busy & entry_live(flush_entry) & w.flush = FLUSH_SENT "flush_ack that the window does not expect";
        if flush_chunk != LANE_CHUNKS then
          assert w.state = BUSY & !w.done "flushed done that the window does not expect";
          w.done := true;
        endif;
        assert w.done "flush_ack before the chunk ended";
        w.flush := FLUSH_ACKED;
      end;
      lane_flush_pending := false;
      flush_busy := false;
      undefine flush_entry;
    endif;
    if line then
      lane_chunks[line_chunk].lines_sent := lane_chunks[line_chunk].lines_sent + 1;
      lane_second_beat := true;
      assert spine_count < SPINE_LINES "spine overflow";
      spine[spine_count] := line_item;
      spine_count := spine_count + 1;
      add_lines(line_item.entry, 1);
    endif;
    if flush_act then
      if flush_chunk != LANE_CHUNKS then
        for i: lane_chunk_t do
          if i >= flush_chunk & i + 1 < lane_chunk_count then lane_chunks[i] := lane_chunks[i + 1]; endif;
        end;
        lane_chunk_count := lane_chunk_count - 1;
        undefine lane_chunks[lane_chunk_count];
      endif;
    endif;
    if done then
      for i: lane_chunk_t do
        if i + 1 < lane_chunk_count then lane_chunks[i] := lane_chunks[i + 1]; endif;
      end;
      lane_chunk_count := lane_chunk_count - 1;
      undefine lane_chunks[lane_chunk_count];
    endif;

    -- Cancel marks the request and its live entries. An entry already
    -- cancelled is left alone, so a repeated cancel cannot re-arm a flush that
    -- was already sent.
    if cancel != NO_REQUEST then
      request_cancelled[cancel] := true;
      for e: entry_t do
        if entry_live(e) & old_window[e].state != FREE & old_window[e].request = cancel
           & !old_window[e].cancelled then
          window[e].cancelled := true;
          if old_window[e].state = BUSY & !window[e].done then
            window[e].flush := FLUSH_NEEDED;
          endif;
        endif;
      end;
    endif;

    -- Flush to the lane
    if flush_send != ENTRIES then
      window[flush_send].flush := FLUSH_SENT;
      flush_busy := true;
      flush_entry := flush_send;
      lane_flush_pending := true;
    endif;

    -- Data read, only into free input space
    if read_issue != ENTRIES then
      window[read_issue].read_pending := false;
      window[read_issue].reads_out := 1;
      assert read_count < READ_DEPTH "read queue overflow";
      read_queue[read_count].entry := read_issue;
      read_queue[read_count].generation := generation[read_issue];
      read_count := read_count + 1;
    endif;

    -- Dispatch
    if dispatch != ENTRIES then
      window[dispatch].state := BUSY;
      window[dispatch].read_pending := true;
      -- A chunk dispatched in the cycle of its cancel is flushed as well,
      -- because the top drops its reads and the lane would wait for ever.
      if window[dispatch].cancelled then
        window[dispatch].flush := FLUSH_NEEDED;
      endif;
      assert lane_chunk_count < LANE_CHUNKS "lane given a third chunk";
      lane_chunks[lane_chunk_count].entry := dispatch;
      lane_chunks[lane_chunk_count].generation := generation[dispatch];
      lane_chunks[lane_chunk_count].has_data := false;
      lane_chunks[lane_chunk_count].lines_sent := 0;
      lane_chunk_count := lane_chunk_count + 1;
    endif;

    -- Retire the head
    if retire then
      clear_entry(head);
      window_head := entry_after(head);
      window_used := window_used - 1;
    endif;

    -- Descriptor read reserves the tail entry
    if allocate != NO_REQUEST then
      generation[tail] := !generation[tail];
      window[tail].state := DESC;
      window[tail].request := allocate;
      window[tail].cancelled := false;
      window[tail].read_pending := false;
      window[tail].reads_out := 0;
      window[tail].lines_out := 0;
      window[tail].b_out := 0;
      window[tail].done := false;
      window[tail].flush := NO_FLUSH;
      window_used := window_used + 1;
    endif;

    -- A cancelled request without live entries completes and its slot is reused
    for r: request_t do
      if request_cancelled[r] & cancel != r
         & !(exists e: entry_t do entry_live(e) & window[e].request = r end) then
        request_cancelled[r] := false;
      endif;
    end;
  end;
endruleset;

invariant "in-flight work belongs to the chunk in its entry"
  (forall c: lane_chunk_t do c < lane_chunk_count ->
     owns_chunk(lane_chunks[c].entry, lane_chunks[c].generation) end)
  & (forall i: read_slot_t do i < read_count -> owns(read_queue[i]) end)
  & (forall i: spine_t do i < spine_count -> owns(spine[i]) end)
  & (open_valid -> owns(open_item))
  & (forall i: b_slot_t do i < b_count -> owns(b_queue[i]) end);

invariant "window counters match the work in flight"
  forall e: entry_t do
    (entry_live(e) & window[e].state != FREE) ->
      (window[e].lines_out = line_count(e)
       & window[e].b_out = burst_count(e)
       & window[e].reads_out = read_count_of(e))
  end;

liveness "every state can drain to idle"
  window_used = 0 & lane_chunk_count = 0 & read_count = 0 & spine_count = 0
  & !open_valid & b_count = 0 & !flush_busy;
