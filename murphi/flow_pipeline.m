-- Flow-table pipeline, one bank

const
  FLOWS: 2;
  PATHS: 2;
  SEQ_SIZE: 16;
  SEQ_HALF: 8;
  IN_FLIGHT_MAX: 2;
  RING: 4;
  COUNT_READS: 1;
  REGISTER_LIMIT: 2;
  REGISTER_GAP: 2;
  SCRUB_LIMIT: 3;

type
  Flow: 0..FLOWS-1;
  Path: 0..PATHS-1;
  Seq: 0..SEQ_SIZE-1;
  Stage: 3..5;
  Pending: 0..IN_FLIGHT_MAX;
  RingIndex: 0..RING-1;
  Tally: 0..RING;

  -- flow FLOWS stands for a packet without a flow
  Owner: 0..FLOWS;

  Entry: record
    busy: boolean;
    path: Path;
    seq: Seq;
  end;

  Packet: enum { NoPacket, FlowPacket, OtherPacket };
  Access: enum { NoAccess, HeaderAccess, ReadAccess, WriteAccess, ScrubAccess };

  Slot: record
    packet: Packet;
    access: Access;
    flow: Flow;
    value: Entry;
    data: Entry;
    route: array [Path] of boolean;
    count: boolean;
  end;

  -- flow FLOWS stands for a packet of the other bank or a transit packet
  Retiring: record
    flow: Owner;
    path: Path;
  end;

var
  odd_cycle: boolean;
  pipe: array [Stage] of Slot;
  flow_table: array [Flow] of Entry;
  decided: record
    valid: boolean;
    flow: Flow;
    value: Entry;
  end;
  route_valid: array [Flow] of array [Path] of boolean;

  retire_queue: array [0..IN_FLIGHT_MAX-1] of Retiring;
  retire_length: Pending;

  -- flow of every packet from the retire pointer to the write pointer
  ring: array [RingIndex] of Owner;
  ring_write: RingIndex;
  ring_retire: RingIndex;
  counting: record
    active: boolean;
    flow: Flow;
    start: RingIndex;
    size: 0..RING-1;
    position: RingIndex;
    total: Tally;
  end;

  request: record
    pending: boolean;
    count: boolean;
    write: boolean;
    flow: Flow;
    value: Entry;
  end;
  request_wait: 0..REGISTER_LIMIT;
  register_busy: boolean;
  register_gap: 0..REGISTER_GAP;
  register_age: 0..REGISTER_LIMIT+2;

  scrub_flow: Flow;
  scrub_wait: 0..SCRUB_LIMIT;

  -- reference state, not hardware
  reference: array [Flow] of Entry;
  tainted: array [Flow] of boolean;
  expected: Pending;
  beside: boolean;

function idle_entry(): Entry;
var e: Entry;
begin
  e.busy := false;
  e.path := 0;
  e.seq := 0;
  return e;
end;

function forged_entry(): Entry;
var e: Entry;
begin
  e.busy := true;
  e.path := 1;
  e.seq := 0;
  return e;
end;

-- Sequence numbers are stored relative to the retire counter, which
-- therefore reads 0. A retirement moves every stored number down by one,
-- and that is how the wrap is reached.
function unretired(s: Seq): boolean;
begin
  return s < SEQ_HALF;
end;

function older(s: Seq): Seq;
begin
  return (s + SEQ_SIZE - 1) % SEQ_SIZE;
end;

procedure age_entry(var e: Entry);
begin
  if !isundefined(e.busy) & e.busy then
    e.seq := older(e.seq);
  end;
end;

function queued(f: Flow): boolean;
begin
  for i: 0..IN_FLIGHT_MAX-1 do
    if i < retire_length & retire_queue[i].flow = f then
      return true;
    end;
  end;
  return false;
end;

function queued_path(f: Flow): Path;
var p: Path;
begin
  p := 0;
  for i: 0..IN_FLIGHT_MAX-1 do
    if i < retire_length & retire_queue[i].flow = f then
      p := retire_queue[i].path;
    end;
  end;
  return p;
end;

function packets_ahead(): 0..IN_FLIGHT_MAX+2;
var n: 0..IN_FLIGHT_MAX+2;
begin
  n := retire_length;
  for s: Stage do
    if !isundefined(pipe[s].packet) & pipe[s].packet != NoPacket then
      n := n + 1;
    end;
  end;
  return n;
end;

function pipe_count(): boolean;
begin
  for s: Stage do
    if !isundefined(pipe[s].count) & pipe[s].count then
      return true;
    end;
  end;
  return false;
end;

function header_blocked(): boolean;
begin
  return (request.pending & request_wait = REGISTER_LIMIT) | scrub_wait = SCRUB_LIMIT;
end;

procedure push_retire(f: 0..FLOWS; p: Path);
begin
  assert retire_length < IN_FLIGHT_MAX "retire queue overflow";
  retire_queue[retire_length].flow := f;
  if COUNT_READS = 1 then
    ring[ring_write] := f;
    ring_write := (ring_write + 1) % RING;
  end;
  if f = FLOWS then
    undefine retire_queue[retire_length].path;
  else
    retire_queue[retire_length].path := p;
  end;
  retire_length := retire_length + 1;
end;

procedure pop_retire();
begin
  for i: 0..IN_FLIGHT_MAX-2 do
    retire_queue[i] := retire_queue[i+1];
  end;
  undefine retire_queue[IN_FLIGHT_MAX-1];
  retire_length := retire_length - 1;
  if COUNT_READS = 1 then
    ring_retire := (ring_retire + 1) % RING;
  end;

  -- age every stored sequence number
  for f: Flow do
    age_entry(flow_table[f]);
    age_entry(reference[f]);
  end;
  for s: Stage do
    if !isundefined(pipe[s].access) then
      age_entry(pipe[s].data);
      age_entry(pipe[s].value);
    end;
  end;
  if decided.valid then
    age_entry(decided.value);
  end;
  if request.pending & !request.count then
    if request.write then
      age_entry(request.value);
    end;
  end;
end;

function ring_size(): 0..RING-1;
begin
  return (ring_write + RING - ring_retire) % RING;
end;

function queued_count(f: Flow): Pending;
var n: Pending;
begin
  n := 0;
  for i: 0..IN_FLIGHT_MAX-1 do
    if i < retire_length & retire_queue[i].flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Entries outside the window are never counted, so forget their stale flows
-- unless a count may still read them.
procedure tidy_ring();
begin
  if !counting.active then
    for i: RingIndex do
      if (i + RING - ring_retire) % RING >= ring_size() then
        undefine ring[i];
      end;
    end;
  end;
end;

-- count read: snapshot both pointers in cycle 5
procedure snapshot_count();
begin
  counting.active := true;
  counting.start := ring_retire;
  counting.size := ring_size();
  counting.position := 0;
  counting.total := 0;
  expected := queued_count(counting.flow);
  beside := false;
  if pipe[5].packet = FlowPacket then
    beside := pipe[5].flow = counting.flow;
  end;
end;

-- count read: one ring entry in every cycle after the snapshot, read before
-- the writes at the end of the cycle
procedure scan_ring();
begin
  if counting.active then
    if (counting.position + RING - counting.start) % RING < counting.size then
      if ring[counting.position] = counting.flow then
        counting.total := counting.total + 1;
      end;
    end;
    if counting.position = RING - 1 then
      assert counting.total = expected "count read differs from the flow's packets in flight at its slot";
      undefine counting;
      counting.active := false;
      undefine expected;
      undefine beside;
      register_busy := false;
      register_gap := REGISTER_GAP;
    else
      counting.position := counting.position + 1;
    end;
  end;
end;

-- cycle 3: flow and route read
procedure read_tables();
var f: Flow;
begin
  if !isundefined(pipe[3].access) then
    f := pipe[3].flow;
    switch pipe[3].access
    case HeaderAccess:
      pipe[3].data := flow_table[f];
      pipe[3].route := route_valid[f];
    case ReadAccess, ScrubAccess:
      pipe[3].data := flow_table[f];
    else
    end;
  end;
end;

-- cycle 5: decision with bypass
procedure decide(compare: 0..1);
var
  f: Flow;
  view: Entry;
  result: Entry;
  in_flight: boolean;
  truth: boolean;
  drop: boolean;
  path: Path;
begin
  if isundefined(pipe[5].packet) then
    undefine decided;
    decided.valid := false;
    return;
  end;

  if pipe[5].count then
    snapshot_count();
  end;

  if pipe[5].packet = OtherPacket then
    push_retire(FLOWS, 0);
  end;

  if pipe[5].access = NoAccess then
    undefine decided;
    decided.valid := false;
    return;
  end;

  f := pipe[5].flow;
  if pipe[5].access != WriteAccess then
    if decided.valid & decided.flow = f then
      view := decided.value;
    else
      view := pipe[5].data;
    end;
    assert view = reference[f] "decision does not see the entry in pipeline order";
  end;

  switch pipe[5].access
  case HeaderAccess:
    in_flight := view.busy & pipe[5].route[view.path] & unretired(view.seq);
    truth := queued(f) & pipe[5].route[queued_path(f)];
    if !tainted[f] then
      assert in_flight = truth "in-flight test disagrees with the packets in flight";
    end;

    -- path selection
    drop := false;
    if in_flight then
      path := view.path;
    elsif pipe[5].route[0] & pipe[5].route[1] then
      if compare = 1 then
        path := 1;
      else
        path := 0;
      end;
    elsif pipe[5].route[0] then
      path := 0;
    elsif pipe[5].route[1] then
      path := 1;
    else
      drop := true;
    end;

    if drop then
      undefine decided;
      decided.valid := false;
    else
      if !tainted[f] & queued(f) & path != queued_path(f) then
        assert !pipe[5].route[queued_path(f)] "flow with packets in flight changed path";
      end;

      result.busy := true;
      result.path := path;
      result.seq := retire_length;

      push_retire(f, path);
      decided.valid := true;
      decided.flow := f;
      decided.value := result;
      reference[f] := result;
    end;

  case ReadAccess:
    if view.busy & unretired(view.seq) then
      result := view;
    else
      result := idle_entry();
    end;
    if reference[f].busy & unretired(reference[f].seq) then
      assert result = reference[f] "register read out of pipeline order";
    else
      assert result = idle_entry() "register read of an idle flow not zero";
    end;
    register_busy := false;
    register_gap := REGISTER_GAP;
    register_age := 0;
    undefine decided;
    decided.valid := false;

  case WriteAccess:
    if pipe[5].value.busy | queued(f) then
      tainted[f] := true;
    end;
    decided.valid := true;
    decided.flow := f;
    decided.value := pipe[5].value;
    reference[f] := pipe[5].value;
    register_busy := false;
    register_gap := REGISTER_GAP;
    register_age := 0;

  case ScrubAccess:
    in_flight := view.busy & unretired(view.seq);
    if !tainted[f] & view.busy then
      assert in_flight = queued(f) "scrubber takes a retired flow as busy";
    end;
    if view.busy & !in_flight then
      decided.valid := true;
      decided.flow := f;
      decided.value := idle_entry();
      reference[f] := idle_entry();
    else
      undefine decided;
      decided.valid := false;
    end;
  else
  end;
end;

-- cycle 6: write back
procedure write_table();
begin
  if decided.valid then
    flow_table[decided.flow] := decided.value;
  end;
end;

-- cycle 2: fill the slot
procedure enter_slot(arrival: 0..3);
begin
  undefine pipe[3];
  pipe[3].packet := NoPacket;
  pipe[3].access := NoAccess;
  pipe[3].count := false;

  -- a count read takes no bank and never waits
  if request.pending & request.count then
    pipe[3].count := true;
    counting.flow := request.flow;
    undefine request;
    request.pending := false;
    register_busy := true;
  end;

  if arrival = 1 | arrival = 2 then
    pipe[3].packet := FlowPacket;
    pipe[3].access := HeaderAccess;
    pipe[3].flow := arrival - 1;
    if request.pending then
      request_wait := request_wait + 1;
    end;
    scrub_wait := scrub_wait + 1;
  else
    if arrival = 3 then
      pipe[3].packet := OtherPacket;
    end;
    if request.pending then
      pipe[3].access := request.write ? WriteAccess : ReadAccess;
      pipe[3].flow := request.flow;
      if request.write then
        pipe[3].value := request.value;
      end;
      undefine request;
      request.pending := false;
      request_wait := 0;
      register_busy := true;
      if scrub_wait < SCRUB_LIMIT then
        scrub_wait := scrub_wait + 1;
      end;
    else
      pipe[3].access := ScrubAccess;
      pipe[3].flow := scrub_flow;
      scrub_flow := (scrub_flow + 1) % FLOWS;
      scrub_wait := 0;
    end;
  end;

  if pipe[3].packet = NoPacket & pipe[3].access = NoAccess & !pipe[3].count then
    undefine pipe[3];
  end;
end;

procedure new_request(access: 0..4);
begin
  if access = 4 then
    request.pending := true;
    request.count := true;
    request.flow := 0;
  elsif access != 0 then
    request.pending := true;
    request.count := false;
    request.flow := 0;
    request.write := access > 1;
    if access = 3 then
      request.value := forged_entry();
    elsif access = 2 then
      request.value := idle_entry();
    end;
  end;
end;

procedure release_taint();
begin
  for f: Flow do
    if tainted[f] & !queued(f) & !reference[f].busy then
      tainted[f] := false;
    end;
  end;
end;

startstate
begin
  odd_cycle := true;
  for s: Stage do
    undefine pipe[s];
  end;
  for f: Flow do
    flow_table[f] := idle_entry();
    reference[f] := idle_entry();
    tainted[f] := false;
    for p: Path do
      route_valid[f][p] := true;
    end;
  end;
  undefine decided;
  decided.valid := false;
  undefine retire_queue;
  retire_length := 0;
  undefine ring;
  ring_write := 0;
  ring_retire := 0;
  undefine counting;
  counting.active := false;
  undefine expected;
  undefine beside;
  undefine request;
  request.pending := false;
  request_wait := 0;
  register_busy := false;
  register_gap := 0;
  register_age := 0;
  scrub_flow := 0;
  scrub_wait := 0;
end;

-- one clk_core cycle
ruleset arrival: 0..3; compare: 0..1; retire_now: boolean; toggle: 0..2; access: 0..4 do
rule "cycle"
  (odd_cycle -> (arrival = 0 & toggle = 0 & access = 0)) &
  (!odd_cycle -> (compare = 0 & !retire_now)) &
  (compare != 0 -> (!isundefined(pipe[5].access) & pipe[5].access = HeaderAccess)) &
  (retire_now -> retire_length > 0) &
  (arrival != 0 -> (!header_blocked() & packets_ahead() < IN_FLIGHT_MAX)) &
  (access != 0 -> (!request.pending & !register_busy & register_gap = 0)) &
  (access = 4 -> COUNT_READS = 1)
==>
begin
  scan_ring();

  if odd_cycle then
    read_tables();
    decide(compare);
    pipe[4] := pipe[3];
    undefine pipe[3];
    undefine pipe[5];
  else
    write_table();
    pipe[5] := pipe[4];
    undefine pipe[4];
    enter_slot(arrival);
    if (request.pending & !request.count) | (register_busy & !counting.active & !pipe_count()) then
      assert register_age < REGISTER_LIMIT+2 "register access not acknowledged in time";
      register_age := register_age + 1;
    end;
    if register_gap > 0 then
      register_gap := register_gap - 1;
    end;
    new_request(access);
    if toggle != 0 then
      route_valid[0][toggle - 1] := !route_valid[0][toggle - 1];
    end;
  end;

  if retire_now then
    pop_retire();
  end;
  tidy_ring();
  release_taint();
  odd_cycle := !odd_cycle;
end;
endruleset;

invariant "register access waits at most the stated slots"
  request_wait <= REGISTER_LIMIT;

invariant "flow table holds every decision in pipeline order"
  odd_cycle -> forall f: Flow do flow_table[f] = reference[f] end;

invariant "idle flow never looks busy"
  forall f: Flow do
    (!tainted[f] & reference[f].busy & !queued(f)) -> !unretired(reference[f].seq)
  end;

cover "retired entry waits five retirements for the scrubber"
  exists f: Flow do !tainted[f] & reference[f].busy & reference[f].seq = SEQ_SIZE - 5 end;

cover "idle entry written one slot ahead of a header of its flow"
  !odd_cycle & decided.valid & !decided.value.busy & !isundefined(pipe[4].access) & pipe[4].access = HeaderAccess
  & pipe[4].flow = decided.flow;

cover "register write one slot behind a header on its entry"
  !odd_cycle & !isundefined(pipe[4].access) & pipe[4].access = WriteAccess & decided.valid & decided.value.busy
  & decided.flow = pipe[4].flow;

cover "flow changes path after its first hop became invalid"
  exists f: Flow do
    !tainted[f] & retire_length = 2 & retire_queue[0].flow = f & retire_queue[1].flow = f
    & retire_queue[0].path != retire_queue[1].path
  end;

cover "register access waits the longest"
  register_age = REGISTER_LIMIT+2;

invariant "ring holds the flow of every packet in flight, in order"
  COUNT_READS = 1 ->
  (ring_size() = retire_length
   & forall i: 0..IN_FLIGHT_MAX-1 do
       i < retire_length -> ring[(ring_retire + i) % RING] = retire_queue[i].flow
     end);

-- count read covers, left out of the run without count reads
cover "count read in the slot of a header of its flow"
  counting.active & counting.position = RING - 1 & beside;

cover "count read of two packets in flight"
  counting.active & counting.position = RING - 1 & expected = 2;

cover "packet of the snapshot retires during the count"
  counting.active & counting.size > 0 & ring_retire != counting.start;

cover "packet written into the ring during the count"
  counting.active & ring_write != (counting.start + counting.size) % RING;
