-- Retire window of dcmp as a message model: request table, window, lanes and the write path

const
  REQUESTS: 2;
  IDS: 2;
  MAX_COUNT: 2;
  ENTRIES: 2;
  LANES: 2;
  LANE_CHUNKS: 2;
  LINES: 1;
  PATH_DEPTH: 1;
  B_DEPTH: 2;
  TAGS: 4;

type
  slot_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  id_t: scalarset(IDS);
  count_t: 0..MAX_COUNT;
  chunk_t: 0..MAX_COUNT-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  lane_t: scalarset(LANES);
  lane_chunk_t: 0..LANE_CHUNKS-1;
  lane_chunk_count_t: 0..LANE_CHUNKS;
  line_count_t: 0..LINES;
  path_t: 0..PATH_DEPTH-1;
  path_count_t: 0..PATH_DEPTH;
  b_slot_t: 0..B_DEPTH-1;
  b_count_t: 0..B_DEPTH;
  tag_t: scalarset(TAGS);

  -- Ghost identity of a chunk, carried by everything that belongs to it
  ghost_t: record
    tag: tag_t;
    chunk: chunk_t;
  end;

  entry_state_t: enum { FREE, DESC, READY, BUSY };
  flush_state_t: enum { NO_FLUSH, FLUSH_NEEDED, FLUSH_SENT, FLUSH_ACKED };
  end_status_t: enum { END_OK, END_FORMAT_ERR, END_FLUSHED };
  cpl_status_t: enum { CPL_OK, CPL_CANCELLED, CPL_FORMAT_ERR };

  request_t: record
    valid: boolean;
    id: id_t;
    count: count_t;
    issued: count_t;
    live: entry_count_t;
    cancelled: boolean;
    failed: boolean;
    tag: tag_t;
  end;

  window_entry_t: record
    state: entry_state_t;
    slot: slot_t;
    fence: boolean;
    lane: lane_t;
    cancelled: boolean;
    read_pending: boolean;
    reads_out: 0..1;
    lines_out: line_count_t;
    b_out: line_count_t;
    done: boolean;
    failed: boolean;
    flush: flush_state_t;
    ghost: ghost_t;
    written: line_count_t;
  end;

  lane_chunk_record_t: record
    entry: entry_t;
    ghost: ghost_t;
    has_data: boolean;
    lines_sent: line_count_t;
  end;

  tagged_t: record
    entry: entry_t;
    ghost: ghost_t;
  end;

  lane_state_t: record
    chunks: array [lane_chunk_t] of lane_chunk_record_t;
    chunk_count: lane_chunk_count_t;
    reads: array [lane_chunk_t] of tagged_t;
    read_count: lane_chunk_count_t;
    path: array [path_t] of tagged_t;
    path_count: path_count_t;
    flush_pending: boolean;
    flush_busy: boolean;
    flush_entry: entry_t;
  end;

  -- What the requester knows, kept in submit order
  observed_t: record
    tag: tag_t;
    id: id_t;
    count: count_t;
    cancelled: boolean;
    failed: boolean;
  end;

var
  table: array [slot_t] of request_t;
  table_head: slot_t;
  table_used: request_count_t;

  window: array [entry_t] of window_entry_t;
  window_head: entry_t;
  window_used: entry_count_t;

  lanes: array [lane_t] of lane_state_t;

  descriptors: array [entry_t] of tagged_t;
  descriptor_count: entry_count_t;

  open_valid: boolean;
  open_line: tagged_t;
  b_queue: array [b_slot_t] of tagged_t;
  b_count: b_count_t;

  observed: array [slot_t] of observed_t;
  observed_count: request_count_t;

-- Helpers

function slot_after(s: slot_t): slot_t;
begin
  if s = REQUESTS - 1 then return 0; else return s + 1; endif;
end;

function entry_after(e: entry_t): entry_t;
begin
  if e = ENTRIES - 1 then return 0; else return e + 1; endif;
end;

function entry_age(e: entry_t): entry_count_t;
begin
  return (e + ENTRIES - window_head) % ENTRIES;
end;

function entry_live(e: entry_t): boolean;
begin
  return entry_age(e) < window_used;
end;

function same_ghost(a: ghost_t; b: ghost_t): boolean;
begin
  return a.tag = b.tag & a.chunk = b.chunk;
end;

function owns(e: entry_t; g: ghost_t): boolean;
begin
  return entry_live(e) & window[e].state != FREE & same_ghost(window[e].ghost, g);
end;

function observed_index(t: tag_t): request_count_t;
begin
  for i: slot_t do
    if i < observed_count & observed[i].tag = t then return i; endif;
  end;
  return REQUESTS;
end;

-- Older in submit order, judged by the requester and not by window position
function older(a: ghost_t; b: ghost_t): boolean;
var ia: request_count_t; ib: request_count_t;
begin
  ia := observed_index(a.tag);
  ib := observed_index(b.tag);
  return ia < ib | (ia = ib & a.chunk < b.chunk);
end;

function tag_in_use(t: tag_t): boolean;
begin
  if observed_index(t) < REQUESTS then return true; endif;
  for e: entry_t do
    if window[e].state != FREE & window[e].ghost.tag = t then return true; endif;
  end;
  for l: lane_t do
    for c: lane_chunk_t do
      if c < lanes[l].chunk_count & lanes[l].chunks[c].ghost.tag = t then return true; endif;
    end;
    for c: lane_chunk_t do
      if c < lanes[l].read_count & lanes[l].reads[c].ghost.tag = t then return true; endif;
    end;
    for p: path_t do
      if p < lanes[l].path_count & lanes[l].path[p].ghost.tag = t then return true; endif;
    end;
  end;
  for d: entry_t do
    if d < descriptor_count & descriptors[d].ghost.tag = t then return true; endif;
  end;
  if open_valid & open_line.ghost.tag = t then return true; endif;
  for b: b_slot_t do
    if b < b_count & b_queue[b].ghost.tag = t then return true; endif;
  end;
  return false;
end;

function chunks_held(l: lane_t): lane_chunk_count_t;
var n: lane_chunk_count_t;
begin
  n := 0;
  for e: entry_t do
    if entry_live(e) & window[e].state = BUSY & window[e].lane = l & !window[e].done then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Oldest entry that is waiting for a lane, or ENTRIES if none
function oldest_waiting(): entry_count_t;
var e: entry_t;
begin
  e := window_head;
  for i: entry_t do
    if i < window_used then
      if window[e].state = DESC then return ENTRIES; endif;
      if window[e].state = READY & !window[e].cancelled then return e; endif;
      e := entry_after(e);
    endif;
  end;
  return ENTRIES;
end;

-- Request with descriptors left to fetch, or REQUESTS if none
function fetch_slot(): request_count_t;
var s: slot_t;
begin
  s := table_head;
  for i: slot_t do
    if i < table_used then
      if !table[s].cancelled & table[s].issued < table[s].count then return s; endif;
      s := slot_after(s);
    endif;
  end;
  return REQUESTS;
end;

function lines_in_flight(e: entry_t): 0..LANES*PATH_DEPTH;
var n: 0..LANES*PATH_DEPTH;
begin
  n := 0;
  for l: lane_t do
    for p: path_t do
      if p < lanes[l].path_count & lanes[l].path[p].entry = e then n := n + 1; endif;
    end;
  end;
  return n;
end;

function bursts_in_flight(e: entry_t): 0..B_DEPTH+1;
var n: 0..B_DEPTH+1;
begin
  n := 0;
  if open_valid & open_line.entry = e then n := 1; endif;
  for b: b_slot_t do
    if b < b_count & b_queue[b].entry = e then n := n + 1; endif;
  end;
  return n;
end;

function reads_in_flight(e: entry_t): 0..LANES*LANE_CHUNKS;
var n: 0..LANES*LANE_CHUNKS;
begin
  n := 0;
  for l: lane_t do
    for c: lane_chunk_t do
      if c < lanes[l].read_count & lanes[l].reads[c].entry = e then n := n + 1; endif;
    end;
  end;
  return n;
end;

function read_in_flight(l: lane_t; e: entry_t): boolean;
begin
  return exists c: lane_chunk_t do c < lanes[l].read_count & lanes[l].reads[c].entry = e end;
end;

procedure clear_entry(e: entry_t);
begin
  window[e].state := FREE;
  undefine window[e].slot;
  undefine window[e].fence;
  undefine window[e].lane;
  undefine window[e].cancelled;
  undefine window[e].read_pending;
  undefine window[e].reads_out;
  undefine window[e].lines_out;
  undefine window[e].b_out;
  undefine window[e].done;
  undefine window[e].failed;
  undefine window[e].flush;
  undefine window[e].ghost;
  undefine window[e].written;
end;

-- Lane end and flush_ack reach the top on fixed-latency wires, so the top
-- takes them in the lane's own step. Every unexpected report is an error.
procedure take_done(l: lane_t; e: entry_t; status: end_status_t; g: ghost_t);
begin
  assert owns(e, g) "done for an entry that was reused";
  assert window[e].state = BUSY & window[e].lane = l "done from a lane that does not hold the entry";
  assert !window[e].done "second done for one chunk";
  if status = END_FLUSHED then
    assert window[e].cancelled & window[e].flush = FLUSH_SENT "flushed done without a flush";
  endif;
  window[e].done := true;
  window[e].failed := status = END_FORMAT_ERR;
  if window[e].flush = FLUSH_NEEDED then
    window[e].flush := NO_FLUSH;
  endif;
end;

procedure take_flush_ack(l: lane_t);
var e: entry_t;
begin
  assert lanes[l].flush_busy "flush_ack without a flush";
  e := lanes[l].flush_entry;
  assert entry_live(e) & window[e].state = BUSY & window[e].flush = FLUSH_SENT "flush_ack for an entry not being flushed";
  assert window[e].done "flush_ack before the flushed chunk ended";
  window[e].flush := FLUSH_ACKED;
  lanes[l].flush_busy := false;
  undefine lanes[l].flush_entry;
end;

procedure pop_lane_chunk(l: lane_t; c: lane_chunk_t);
begin
  for i: lane_chunk_t do
    if i >= c & i + 1 < lanes[l].chunk_count then
      lanes[l].chunks[i] := lanes[l].chunks[i + 1];
    endif;
  end;
  lanes[l].chunk_count := lanes[l].chunk_count - 1;
  undefine lanes[l].chunks[lanes[l].chunk_count];
end;

procedure pop_observed();
begin
  for i: slot_t do
    if i + 1 < observed_count then observed[i] := observed[i + 1]; endif;
  end;
  observed_count := observed_count - 1;
  undefine observed[observed_count];
end;

startstate
begin
  for s: slot_t do
    table[s].valid := false;
    undefine table[s].id;
    undefine table[s].count;
    undefine table[s].issued;
    undefine table[s].live;
    undefine table[s].cancelled;
    undefine table[s].failed;
    undefine table[s].tag;
    undefine observed[s];
  end;
  table_head := 0;
  table_used := 0;
  observed_count := 0;

  for e: entry_t do clear_entry(e); end;
  window_head := 0;
  window_used := 0;

  for l: lane_t do
    undefine lanes[l];
    lanes[l].chunk_count := 0;
    lanes[l].read_count := 0;
    lanes[l].path_count := 0;
    lanes[l].flush_pending := false;
    lanes[l].flush_busy := false;
  end;

  undefine descriptors;
  descriptor_count := 0;

  open_valid := false;
  undefine open_line;
  undefine b_queue;
  b_count := 0;
end;

-- Command port

ruleset id: id_t; count: count_t; t: tag_t do
  rule "submit"
    table_used < REQUESTS & !tag_in_use(t)
  ==>
  var s: slot_t;
  begin
    s := (table_head + table_used) % REQUESTS;
    table[s].valid := true;
    table[s].id := id;
    table[s].count := count;
    table[s].issued := 0;
    table[s].live := 0;
    table[s].cancelled := false;
    table[s].failed := false;
    table[s].tag := t;
    table_used := table_used + 1;

    observed[observed_count].tag := t;
    observed[observed_count].id := id;
    observed[observed_count].count := count;
    observed[observed_count].cancelled := false;
    observed[observed_count].failed := false;
    observed_count := observed_count + 1;
  end;
endruleset;

-- A cancel marks every request with the ID and all their window entries
ruleset id: id_t do
  rule "cancel"
    true
  ==>
  begin
    for s: slot_t do
      if table[s].valid & table[s].id = id then
        table[s].cancelled := true;
      endif;
    end;
    for e: entry_t do
      if entry_live(e) & window[e].state != FREE & table[window[e].slot].cancelled
         & !window[e].cancelled then
        window[e].cancelled := true;
        window[e].read_pending := false;
        if window[e].state = BUSY & !window[e].done then
          window[e].flush := FLUSH_NEEDED;
        endif;
      endif;
    end;
    for i: slot_t do
      if i < observed_count & observed[i].id = id then
        observed[i].cancelled := true;
      endif;
    end;
  end;
endruleset;

-- Descriptor fetch reserves the entry when the read is issued

rule "descriptor read"
  window_used < ENTRIES & fetch_slot() < REQUESTS
==>
var s: slot_t; e: entry_t;
begin
  s := fetch_slot();
  e := (window_head + window_used) % ENTRIES;
  window[e].state := DESC;
  window[e].slot := s;
  window[e].cancelled := false;
  window[e].read_pending := false;
  window[e].reads_out := 0;
  window[e].lines_out := 0;
  window[e].b_out := 0;
  window[e].done := false;
  window[e].failed := false;
  window[e].flush := NO_FLUSH;
  window[e].ghost.tag := table[s].tag;
  window[e].ghost.chunk := table[s].issued;
  window[e].written := 0;
  table[s].issued := table[s].issued + 1;
  table[s].live := table[s].live + 1;
  window_used := window_used + 1;
  descriptors[descriptor_count].entry := e;
  descriptors[descriptor_count].ghost := window[e].ghost;
  descriptor_count := descriptor_count + 1;
end;

-- Descriptors return in order, a fenced one or not
ruleset fence: boolean do
  rule "descriptor return"
    descriptor_count > 0
  ==>
  var e: entry_t;
  begin
    e := descriptors[0].entry;
    assert owns(e, descriptors[0].ghost) & window[e].state = DESC "descriptor for an entry that was reused";
    for i: entry_t do
      if i + 1 < descriptor_count then descriptors[i] := descriptors[i + 1]; endif;
    end;
    descriptor_count := descriptor_count - 1;
    undefine descriptors[descriptor_count];
    window[e].state := READY;
    window[e].fence := fence;
  end;
endruleset;

-- Dispatcher gives the oldest waiting chunk to a lane with room

ruleset l: lane_t do
  rule "dispatch"
    oldest_waiting() < ENTRIES
    & chunks_held(l) < LANE_CHUNKS
    & lanes[l].chunk_count < LANE_CHUNKS
    & (!window[oldest_waiting()].fence | oldest_waiting() = window_head)
  ==>
  var e: entry_t;
  begin
    e := oldest_waiting();

    if window[e].fence then
      for o: entry_t do
        if entry_live(o) & window[o].state != FREE then
          assert !older(window[o].ghost, window[e].ghost) "fenced chunk dispatched before an older chunk retired";
        endif;
      end;
    endif;

    window[e].state := BUSY;
    window[e].lane := l;
    window[e].read_pending := true;

    alias c: lanes[l].chunks[lanes[l].chunk_count] do
      c.entry := e;
      c.ghost := window[e].ghost;
      c.has_data := false;
      c.lines_sent := 0;
    end;
    lanes[l].chunk_count := lanes[l].chunk_count + 1;
  end;
endruleset;

-- Data reads, one burst per chunk

ruleset e: entry_t do
  rule "data read"
    entry_live(e) & window[e].state = BUSY & window[e].read_pending & !window[e].cancelled
    & lanes[window[e].lane].read_count < LANE_CHUNKS
  ==>
  begin
    alias lane: lanes[window[e].lane] do
      lane.reads[lane.read_count].entry := e;
      lane.reads[lane.read_count].ghost := window[e].ghost;
      lane.read_count := lane.read_count + 1;
    end;
    window[e].read_pending := false;
    window[e].reads_out := 1;
  end;
endruleset;

-- R beats are dropped in the top when their entry is cancelled
ruleset l: lane_t do
  rule "data return"
    lanes[l].read_count > 0
  ==>
  var e: entry_t; g: ghost_t;
  begin
    e := lanes[l].reads[0].entry;
    g := lanes[l].reads[0].ghost;
    assert owns(e, g) "R burst returns to an entry that was reused";
    assert window[e].reads_out = 1 "R burst without a read outstanding";
    window[e].reads_out := 0;

    for i: lane_chunk_t do
      if i + 1 < lanes[l].read_count then lanes[l].reads[i] := lanes[l].reads[i + 1]; endif;
    end;
    lanes[l].read_count := lanes[l].read_count - 1;
    undefine lanes[l].reads[lanes[l].read_count];

    if !window[e].cancelled then
      for c: lane_chunk_t do
        if c < lanes[l].chunk_count & lanes[l].chunks[c].entry = e then
          assert same_ghost(lanes[l].chunks[c].ghost, g) "lane takes data of another chunk";
          lanes[l].chunks[c].has_data := true;
        endif;
      end;
    endif;
  end;
endruleset;

-- Lane

ruleset l: lane_t do
  rule "lane emits line"
    lanes[l].chunk_count > 0
    & lanes[l].chunks[0].has_data
    & lanes[l].chunks[0].lines_sent < LINES
    & lanes[l].path_count < PATH_DEPTH
  ==>
  var e: entry_t;
  begin
    e := lanes[l].chunks[0].entry;
    assert owns(e, lanes[l].chunks[0].ghost) "line counted against another chunk";
    lanes[l].path[lanes[l].path_count].entry := e;
    lanes[l].path[lanes[l].path_count].ghost := lanes[l].chunks[0].ghost;
    lanes[l].path_count := lanes[l].path_count + 1;
    lanes[l].chunks[0].lines_sent := lanes[l].chunks[0].lines_sent + 1;
    window[e].lines_out := window[e].lines_out + 1;
  end;

  rule "lane ends chunk"
    lanes[l].chunk_count > 0
    & lanes[l].chunks[0].lines_sent = LINES
  ==>
  begin
    take_done(l, lanes[l].chunks[0].entry, END_OK, lanes[l].chunks[0].ghost);
    pop_lane_chunk(l, 0);
  end;

  -- A format error can show in the first beat, with the rest of the burst
  -- still in flight
  rule "lane ends chunk with format error"
    lanes[l].chunk_count > 0
    & lanes[l].chunks[0].lines_sent < LINES
    & (lanes[l].chunks[0].has_data | read_in_flight(l, lanes[l].chunks[0].entry))
  ==>
  begin
    take_done(l, lanes[l].chunks[0].entry, END_FORMAT_ERR, lanes[l].chunks[0].ghost);
    pop_lane_chunk(l, 0);
  end;

  -- The flush travels to the lane while the lane may end the chunk itself
  rule "lane takes flush"
    lanes[l].flush_pending
  ==>
  var e: entry_t; held: boolean;
  begin
    e := lanes[l].flush_entry;
    lanes[l].flush_pending := false;
    held := false;
    for c: lane_chunk_t do
      if !held & c < lanes[l].chunk_count & lanes[l].chunks[c].entry = e then
        held := true;
        take_done(l, e, END_FLUSHED, lanes[l].chunks[c].ghost);
        pop_lane_chunk(l, c);
      endif;
    end;
    take_flush_ack(l);
  end;
endruleset;

-- One flush outstanding per lane
ruleset e: entry_t do
  rule "send flush"
    entry_live(e) & window[e].state = BUSY & window[e].flush = FLUSH_NEEDED
    & !lanes[window[e].lane].flush_busy
  ==>
  var l: lane_t;
  begin
    l := window[e].lane;
    window[e].flush := FLUSH_SENT;
    lanes[l].flush_pending := true;
    lanes[l].flush_busy := true;
    lanes[l].flush_entry := e;
  end;
endruleset;

-- Write master: arbitration, AW open with first beat, second beat, B

ruleset l: lane_t do
  rule "write master takes line"
    lanes[l].path_count > 0 & !open_valid
  ==>
  var line: tagged_t; e: entry_t;
  begin
    line := lanes[l].path[0];
    for i: path_t do
      if i + 1 < lanes[l].path_count then lanes[l].path[i] := lanes[l].path[i + 1]; endif;
    end;
    lanes[l].path_count := lanes[l].path_count - 1;
    undefine lanes[l].path[lanes[l].path_count];

    e := line.entry;
    assert owns(e, line.ghost) "line would be written to another chunk's destination";
    assert window[e].lines_out > 0 "line without a count";
    window[e].lines_out := window[e].lines_out - 1;
    if !window[e].cancelled then
      assert !observed[observed_index(line.ghost.tag)].cancelled "write of a cancelled request";
      open_valid := true;
      open_line := line;
      window[e].b_out := window[e].b_out + 1;
    endif;
  end;
endruleset;

rule "second beat"
  open_valid & b_count < B_DEPTH
==>
begin
  b_queue[b_count] := open_line;
  b_count := b_count + 1;
  open_valid := false;
  undefine open_line;
end;

rule "B response"
  b_count > 0
==>
var e: entry_t;
begin
  e := b_queue[0].entry;
  assert owns(e, b_queue[0].ghost) "B counted against another chunk";
  assert window[e].b_out > 0 "B without a burst outstanding";
  window[e].b_out := window[e].b_out - 1;
  window[e].written := window[e].written + 1;
  for i: b_slot_t do
    if i + 1 < b_count then b_queue[i] := b_queue[i + 1]; endif;
  end;
  b_count := b_count - 1;
  undefine b_queue[b_count];
end;

-- Retire of the head, every retirement with nothing outstanding

rule "retire"
  window_used > 0
  & window[window_head].state != DESC
  & window[window_head].reads_out = 0
  & window[window_head].lines_out = 0
  & window[window_head].b_out = 0
  & window[window_head].flush != FLUSH_NEEDED
  & window[window_head].flush != FLUSH_SENT
  & (window[window_head].state = BUSY ? window[window_head].done : window[window_head].cancelled)
==>
var e: entry_t; s: slot_t; i: request_count_t;
begin
  e := window_head;
  s := window[e].slot;
  i := observed_index(window[e].ghost.tag);
  assert i < REQUESTS "retire of a chunk of a completed request";

  if !window[e].cancelled & !window[e].failed then
    assert window[e].written = LINES "chunk retires before all its lines are written";
  endif;
  if window[e].failed & !window[e].cancelled then
    table[s].failed := true;
    observed[i].failed := true;
  endif;
  table[s].live := table[s].live - 1;

  clear_entry(e);
  window_head := entry_after(e);
  window_used := window_used - 1;
end;

-- Completion of the oldest request

rule "completion"
  table_used > 0
  & table[table_head].live = 0
  & (table[table_head].issued = table[table_head].count | table[table_head].cancelled)
==>
var s: slot_t; status: cpl_status_t;
begin
  s := table_head;
  if table[s].cancelled then
    status := CPL_CANCELLED;
  elsif table[s].failed then
    status := CPL_FORMAT_ERR;
  else
    status := CPL_OK;
  endif;

  assert observed_count > 0 "completion without a submit";
  assert observed[0].tag = table[s].tag "completion out of request order";
  assert observed[0].id = table[s].id & observed[0].count = table[s].count "completion with wrong ID or count";
  if observed[0].cancelled then
    assert status = CPL_CANCELLED "cancelled request completes with another status";
  elsif observed[0].failed then
    assert status = CPL_FORMAT_ERR "failed request completes with another status";
  else
    assert status = CPL_OK "clean request completes with an error";
  endif;
  pop_observed();
  assert !tag_in_use(table[s].tag) "request completes with a chunk still live";

  table[s].valid := false;
  undefine table[s].id;
  undefine table[s].count;
  undefine table[s].issued;
  undefine table[s].live;
  undefine table[s].cancelled;
  undefine table[s].failed;
  undefine table[s].tag;
  table_head := slot_after(s);
  table_used := table_used - 1;
end;

-- Ownership and counts

invariant "every message belongs to a live chunk"
  forall l: lane_t do
    (forall c: lane_chunk_t do c < lanes[l].chunk_count -> owns(lanes[l].chunks[c].entry, lanes[l].chunks[c].ghost) end)
    & (forall c: lane_chunk_t do c < lanes[l].read_count -> owns(lanes[l].reads[c].entry, lanes[l].reads[c].ghost) end)
    & (forall p: path_t do p < lanes[l].path_count -> owns(lanes[l].path[p].entry, lanes[l].path[p].ghost) end)
  end
  & (forall d: entry_t do d < descriptor_count -> owns(descriptors[d].entry, descriptors[d].ghost) end)
  & (open_valid -> owns(open_line.entry, open_line.ghost))
  & (forall b: b_slot_t do b < b_count -> owns(b_queue[b].entry, b_queue[b].ghost) end);

invariant "window counters match the messages in flight"
  forall e: entry_t do
    (entry_live(e) & window[e].state != FREE) ->
      (window[e].lines_out = lines_in_flight(e)
       & window[e].b_out = bursts_in_flight(e)
       & window[e].reads_out = reads_in_flight(e))
  end;

invariant "request table and requester agree"
  table_used = observed_count;

liveness "every state can drain to idle"
  table_used = 0 & window_used = 0 & descriptor_count = 0 & open_valid = false & b_count = 0
  & (forall l: lane_t do lanes[l].chunk_count = 0
       & lanes[l].read_count = 0 & lanes[l].path_count = 0 & !lanes[l].flush_busy end);
