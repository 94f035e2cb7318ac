-- SIZES
const
  BROKEN_RULE: 0;       -- 0 for the rules as specified, 1 to 5 for one broken rule
  QUEUE_PLACES: 2;      -- node input queue places, also the source's credits
  LOG_PLACES: 1;        -- write register and log of a partition together
  TIME_LAST: 2;         -- last ts_low of an interval
  MARK_NONE: TIME_LAST + 1;   -- stands for 0xFFFF_FFFF
  RECORDS: 2;           -- records opened by each partition in a run
  BOUNDARIES: 2;        -- the last boundary ends the run
  SEQ_MODULUS: 8;       -- sequence numbers on the wire, 65536 in the design
  BOUNDARY_LIMIT: 0;    -- boundaries not yet out of the node, 0 for no limit

type
  lane_t: 0..1;
  time_t: 0..TIME_LAST;
  mark_t: 0..MARK_NONE;
  seq_t: 0..BOUNDARIES;
  count_t: 0..RECORDS;
  id_t: 0..RECORDS - 1;

  -- Records use time, interval and id, markers use seq.
  item_t: record
    marker: boolean;
    time: time_t;
    interval: seq_t;    -- number of the boundary before the record's first error
    id: id_t;           -- order of writing into its partition's log
    seq: seq_t;         -- whole number, the node sees it modulo SEQ_MODULUS
  end;

  source_t: record
    log: array [0..LOG_PLACES - 1] of item_t;
    logged: 0..LOG_PLACES;
    pending: boolean;
    pending_marker: item_t;
    open: boolean;
    open_time: time_t;
    open_interval: seq_t;
    opened: count_t;
    written: count_t;
    credits: 0..QUEUE_PLACES;
  end;

  -- An item on its way to the node with the watermark of its cycle
  link_t: record
    full: boolean;
    item: item_t;
    mark: mark_t;
  end;

  input_t: record
    queue: array [0..QUEUE_PLACES - 1] of item_t;
    items: 0..QUEUE_PLACES;
    mark: mark_t;
  end;

var
  ts_low: time_t;
  boundaries: seq_t;
  source: array [lane_t] of source_t;
  link: array [lane_t] of link_t;
  input: array [lane_t] of input_t;
  out_seq: seq_t;                   -- last marker out of the node
  out_any: boolean;                 -- a record has left since that marker
  out_time: time_t;
  out_lane: lane_t;
  out_records: array [lane_t] of count_t;

-- PARTITION
procedure push_log(l: lane_t; item: item_t);
begin
  assert source[l].logged < LOG_PLACES "log written while full";
  source[l].log[source[l].logged] := item;
  source[l].logged := source[l].logged + 1;
end;

procedure write_pending(l: lane_t);
begin
  if source[l].pending & source[l].logged < LOG_PLACES then
    push_log(l, source[l].pending_marker);
    source[l].pending := false;
    undefine source[l].pending_marker;
  endif;
end;

-- A record behind a waiting marker finds the log full and is dropped.
procedure close_record(l: lane_t);
var record_item: item_t;
begin
  write_pending(l);
  if !source[l].pending & source[l].logged < LOG_PLACES then
    undefine record_item;
    record_item.marker := false;
    record_item.time := source[l].open_time;
    record_item.interval := source[l].open_interval;
    record_item.id := source[l].written;
    push_log(l, record_item);
    source[l].written := source[l].written + 1;
  else
    cover "record dropped" true;
  endif;
  source[l].open := false;
  undefine source[l].open_time;
  undefine source[l].open_interval;
end;

procedure mark_boundary(l: lane_t);
var boundary_item: item_t;
begin
  if source[l].open then
    close_record(l);
  endif;
  write_pending(l);

  -- fold or write
  if source[l].pending then
    cover "boundaries fold" true;
    source[l].pending_marker.seq := boundaries;
  else
    undefine boundary_item;
    boundary_item.marker := true;
    boundary_item.seq := boundaries;
    if source[l].logged < LOG_PLACES then
      push_log(l, boundary_item);
    else
      source[l].pending := true;
      source[l].pending_marker := boundary_item;
    endif;
  endif;
end;

-- Items wait in the log, then in the pending register, then as the open record.
function source_mark(l: lane_t): mark_t;
var oldest: mark_t;
var waiting: boolean;
begin
  oldest := MARK_NONE;
  waiting := false;
  for i := 0 to LOG_PLACES - 1 do
    if i < source[l].logged then
      if source[l].log[i].marker then
        return oldest;
      endif;
      waiting := true;
      if source[l].log[i].time < oldest then
        oldest := source[l].log[i].time;
      endif;
    endif;
  endfor;
  if source[l].pending then
    return oldest;
  endif;
  if source[l].open & BROKEN_RULE != 3 then
    waiting := true;
    if source[l].open_time < oldest then
      oldest := source[l].open_time;
    endif;
  endif;
  if waiting then
    return oldest;
  endif;
  return ts_low;
end;

-- NODE
function other_lane(l: lane_t): lane_t;
begin
  return 1 - l;
end;

function record_may_leave(l: lane_t): boolean;
var time: time_t;
var ahead: mark_t;
begin
  time := input[l].queue[0].time;
  if input[other_lane(l)].items > 0 then
    if input[other_lane(l)].queue[0].marker then
      return true;
    endif;
    ahead := input[other_lane(l)].queue[0].time;
  else
    ahead := input[other_lane(l)].mark;
  endif;
  if l = 0 | BROKEN_RULE = 1 then
    return ahead >= time;
  endif;
  return ahead > time;
end;

function node_mark(): mark_t;
var lowest: mark_t;
begin
  lowest := MARK_NONE;
  for l: lane_t do
    if input[l].items = 0 then
      if input[l].mark < lowest then
        lowest := input[l].mark;
      endif;
    elsif !input[l].queue[0].marker then
      if input[l].queue[0].time < lowest then
        lowest := input[l].queue[0].time;
      endif;
    endif;
  endfor;
  return lowest;
end;

-- A marker is lower when the wire difference is negative in the wire's width.
function seq_lower(a: seq_t; b: seq_t): boolean;
begin
  return (SEQ_MODULUS * BOUNDARIES + a - b) % SEQ_MODULUS >= SEQ_MODULUS / 2;
end;

function seq_equal(a: seq_t; b: seq_t): boolean;
begin
  return (SEQ_MODULUS * BOUNDARIES + a - b) % SEQ_MODULUS = 0;
end;

-- The credit goes back as the item leaves the queue.
procedure pop(l: lane_t);
begin
  for i := 0 to QUEUE_PLACES - 1 do
    if i + 1 < QUEUE_PLACES then
      input[l].queue[i] := input[l].queue[i + 1];
    endif;
  endfor;
  undefine input[l].queue[QUEUE_PLACES - 1];
  input[l].items := input[l].items - 1;
  assert source[l].credits < QUEUE_PLACES "credit returned twice";
  source[l].credits := source[l].credits + 1;
end;

-- OUTPUT CHECKS
procedure leave_record(l: lane_t; item: item_t);
begin
  assert item.interval = out_seq "record leaves outside its boundary interval";
  if out_any then
    assert item.time > out_time | (item.time = out_time & l >= out_lane)
      "record leaves out of time and lane order";
  endif;
  assert item.id = out_records[l] "record lost or repeated";
  out_records[l] := out_records[l] + 1;
  out_any := true;
  out_time := item.time;
  out_lane := l;
end;

procedure leave_marker(item: item_t);
begin
  assert item.seq > out_seq "marker repeated or out of order";
  out_seq := item.seq;
  out_any := false;
  undefine out_time;
  undefine out_lane;
end;

-- RUN STATE
function record_ahead(item: item_t; lowest: mark_t): boolean;
begin
  return !item.marker & item.interval = out_seq & item.time < lowest;
end;

-- True when a record of the node's interval, waiting anywhere, is older than lowest
function older_record_waits(lowest: mark_t): boolean;
begin
  for l: lane_t do
    for i := 0 to LOG_PLACES - 1 do
      if i < source[l].logged then
        if record_ahead(source[l].log[i], lowest) then
          return true;
        endif;
      endif;
    endfor;
    if source[l].open then
      if source[l].open_interval = out_seq & source[l].open_time < lowest then
        return true;
      endif;
    endif;
    if link[l].full then
      if record_ahead(link[l].item, lowest) then
        return true;
      endif;
    endif;
    for i := 0 to QUEUE_PLACES - 1 do
      if i < input[l].items then
        if record_ahead(input[l].queue[i], lowest) then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function run_complete(): boolean;
begin
  if boundaries < BOUNDARIES then
    return false;
  endif;
  for l: lane_t do
    if source[l].open | source[l].pending | source[l].logged > 0 then
      return false;
    endif;
    if link[l].full | input[l].items > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

startstate "reset"
begin
  undefine source;
  undefine link;
  undefine input;
  ts_low := 0;
  boundaries := 0;
  for l: lane_t do
    source[l].logged := 0;
    source[l].pending := false;
    source[l].open := false;
    source[l].opened := 0;
    source[l].written := 0;
    source[l].credits := QUEUE_PLACES;
    link[l].full := false;
    input[l].items := 0;
    input[l].mark := 0;
    out_records[l] := 0;
  endfor;
  out_seq := 0;
  out_any := false;
  undefine out_time;
  undefine out_lane;
end;

-- TIMESTAMP
rule "time advances"
  ts_low < TIME_LAST
==>
begin
  ts_low := ts_low + 1;
end;

-- One rule stands for a wrap at TIME_LAST to 0, a clear by ts_sync to 0 and
-- a TS_LOW write to any value.
ruleset start: time_t do
  rule "boundary"
    boundaries < BOUNDARIES
    & (BOUNDARY_LIMIT = 0 | boundaries + 1 - out_seq <= BOUNDARY_LIMIT)
  ==>
  begin
    boundaries := boundaries + 1;
    for l: lane_t do
      mark_boundary(l);
    endfor;
    ts_low := start;
  end;
endruleset;

-- SOURCES
ruleset l: lane_t do

  rule "error opens a record"
    !source[l].open & source[l].opened < RECORDS & boundaries < BOUNDARIES
  ==>
  begin
    source[l].open := true;
    source[l].open_time := ts_low;
    source[l].open_interval := boundaries;
    source[l].opened := source[l].opened + 1;
  end;

  rule "record closes"
    source[l].open
  ==>
  begin
    close_record(l);
  end;

  rule "pending marker written"
    source[l].pending & source[l].logged < LOG_PLACES
  ==>
  begin
    write_pending(l);
  end;

  rule "item sent"
    !link[l].full & source[l].credits > 0 & source[l].logged > 0
  ==>
  begin
    link[l].full := true;
    link[l].item := source[l].log[0];
    for i := 0 to LOG_PLACES - 1 do
      if i + 1 < LOG_PLACES then
        source[l].log[i] := source[l].log[i + 1];
      endif;
    endfor;
    undefine source[l].log[LOG_PLACES - 1];
    source[l].logged := source[l].logged - 1;
    source[l].credits := source[l].credits - 1;
    link[l].mark := source_mark(l);
  end;

  -- A watermark alone may pass the link at once, since no item is in flight.
  rule "watermark sent"
    (!link[l].full | BROKEN_RULE = 5) & source_mark(l) != input[l].mark
  ==>
  begin
    input[l].mark := source_mark(l);
  end;

  rule "item arrives"
    link[l].full
  ==>
  begin
    assert input[l].items < QUEUE_PLACES "item arrives at a full queue";
    input[l].queue[input[l].items] := link[l].item;
    input[l].items := input[l].items + 1;
    if BROKEN_RULE != 5 then
      input[l].mark := link[l].mark;
    endif;
    link[l].full := false;
    undefine link[l].item;
    undefine link[l].mark;
  end;

-- NODE RULES
  rule "record leaves"
    input[l].items > 0 & !input[l].queue[0].marker & record_may_leave(l)
  ==>
  var item: item_t;
  begin
    item := input[l].queue[0];
    pop(l);
    leave_record(l, item);
  end;

  rule "marker passes a record"
    BROKEN_RULE = 2 & input[l].items > 0 & input[other_lane(l)].items > 0
    & input[l].queue[0].marker & !input[other_lane(l)].queue[0].marker
  ==>
  var item: item_t;
  begin
    item := input[l].queue[0];
    pop(l);
    leave_marker(item);
  end;

  rule "marker leaves an empty queue behind"
    BROKEN_RULE = 4 & input[l].items > 0 & input[other_lane(l)].items = 0
    & input[l].queue[0].marker
  ==>
  var item: item_t;
  begin
    item := input[l].queue[0];
    pop(l);
    leave_marker(item);
  end;

endruleset;

rule "markers meet"
  input[0].items > 0 & input[1].items > 0
  & input[0].queue[0].marker & input[1].queue[0].marker
==>
var lower: item_t;
var higher: item_t;
begin
  lower := input[0].queue[0];
  higher := input[1].queue[0];
  if seq_equal(lower.seq, higher.seq) then
    pop(0);
    pop(1);
    leave_marker(lower);
  elsif seq_lower(lower.seq, higher.seq) then
    pop(0);
    leave_marker(lower);
  else
    pop(1);
    leave_marker(higher);
  endif;
end;

-- END OF RUN
rule "run complete"
  run_complete()
==>
begin
  assert out_seq = BOUNDARIES "boundary lost";
  for l: lane_t do
    assert out_records[l] = source[l].written "record lost";
  endfor;
end;

-- PROPERTIES
invariant "heads belong to the node's interval"
  forall l: lane_t do
    (input[l].items > 0 & !input[l].queue[0].marker)
    -> input[l].queue[0].interval = out_seq
  end;

invariant "node watermark below every record still to leave"
  !older_record_waits(node_mark());

-- Records yet to open take the current ts_low.
invariant "node watermark below ts_low within the interval"
  boundaries = out_seq -> node_mark() <= ts_low;

liveness "every run completes"
  run_complete();

-- COVERAGE
cover "records of equal time at both heads"
  input[0].items > 0 & input[1].items > 0
  & !input[0].queue[0].marker & !input[1].queue[0].marker
  & input[0].queue[0].time = input[1].queue[0].time;

cover "higher lane waits on an equal watermark"
  input[1].items > 0 & !input[1].queue[0].marker & input[0].items = 0
  & input[0].mark = input[1].queue[0].time;

cover "record faces a marker"
  exists l: lane_t do
    input[l].items > 0 & input[other_lane(l)].items > 0
    & !input[l].queue[0].marker & input[other_lane(l)].queue[0].marker
  end;

cover "markers of different numbers meet"
  input[0].items > 0 & input[1].items > 0
  & input[0].queue[0].marker & input[1].queue[0].marker
  & input[0].queue[0].seq != input[1].queue[0].seq;

cover "queue full"
  exists l: lane_t do
    input[l].items = QUEUE_PLACES
  end;

cover "record in flight behind the watermark"
  exists l: lane_t do
    link[l].full & input[l].items = 0 & !link[l].item.marker
  end;
