-- Selection, staging and crossbar messages

const
  TAGS: 3;
  FLOWS: 2;
  PATHS: 2;
  PORTS: 2;
  DEPTH: 2;
  ROWS: 3;
  BEATS: 2;

type
  Tag: 0..TAGS-1;
  Flow: 0..FLOWS-1;
  Path: 0..PATHS-1;
  Port: 0..PORTS-1;
  Beat: 0..BEATS-1;
  Credit: 0..DEPTH;

  Packet: record
    live: boolean;
    flow: Flow;
    path: Path;
    port: Port;
    beats: 1..BEATS;
    retired: boolean;
    delivered: 0..BEATS;
  end;

  Row: record
    tag: Tag;
    beat: Beat;
  end;

var
  packets: array [Tag] of Packet;

  -- selection
  outstanding: array [0..TAGS-1] of Tag;
  outstanding_length: 0..TAGS;

  -- descriptor on its way to the staging buffer
  descriptor: record
    full: boolean;
    tag: Tag;
  end;

  -- staging FIFO, one row a crossbar beat
  staging: array [0..ROWS-1] of Row;
  staging_length: 0..ROWS;

  -- crossbar port
  link_reset: boolean;
  credit_count: array [Port] of Credit;
  output: record
    full: boolean;
    row: Row;
  end;
  retire_message: array [0..TAGS-1] of Tag;
  retire_length: 0..TAGS;

  -- crossbar
  buffer: array [Port] of array [0..DEPTH-1] of Row;
  buffer_length: array [Port] of 0..DEPTH;
  credit_message: array [Port] of Credit;
  open_packet: array [Port] of record
    valid: boolean;
    row: Row;
  end;

-- first hop of each path
function route_port(f: Flow; p: Path): Port;
begin
  return (f + p) % PORTS;
end;

function flow_outstanding(f: Flow): boolean;
begin
  for i: 0..TAGS-1 do
    if i < outstanding_length & packets[outstanding[i]].flow = f then
      return true;
    end;
  end;
  return false;
end;

function flow_path(f: Flow): Path;
var p: Path;
begin
  p := 0;
  for i: 0..TAGS-1 do
    if i < outstanding_length & packets[outstanding[i]].flow = f then
      p := packets[outstanding[i]].path;
    end;
  end;
  return p;
end;

function place_count(t: Tag; b: Beat): 0..4;
var n: 0..4;
begin
  n := 0;
  if descriptor.full & descriptor.tag = t & b < packets[t].beats then
    n := n + 1;
  end;
  for i: 0..ROWS-1 do
    if i < staging_length & staging[i].tag = t & staging[i].beat = b then
      n := n + 1;
    end;
  end;
  if output.full & output.row.tag = t & output.row.beat = b then
    n := n + 1;
  end;
  for p: Port do
    for i: 0..DEPTH-1 do
      if i < buffer_length[p] & buffer[p][i].tag = t & buffer[p][i].beat = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function port_beats(p: Port): 0..DEPTH*2+1;
var n: 0..DEPTH*2+1;
begin
  n := buffer_length[p] + credit_message[p];
  if output.full & packets[output.row.tag].port = p then
    n := n + 1;
  end;
  return n;
end;

function waiting(t: Tag): boolean;
begin
  if descriptor.full & descriptor.tag = t then
    return true;
  end;
  for i: 0..ROWS-1 do
    if i < staging_length & staging[i].tag = t & staging[i].beat = 0 then
      return true;
    end;
  end;
  return false;
end;

function beat_held(t: Tag; b: Beat): boolean;
begin
  if !packets[t].live then
    return false;
  end;
  return b < packets[t].beats & b >= packets[t].delivered;
end;

-- a packet of the same flow selected before t has not started to leave
function earlier_waiting(t: Tag): boolean;
var u: Tag;
begin
  for i: 0..TAGS-1 do
    if i < outstanding_length then
      u := outstanding[i];
      if u = t then
        return false;
      end;
      if packets[u].flow = packets[t].flow & waiting(u) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_tag(t: Tag);
begin
  if packets[t].retired & packets[t].delivered = packets[t].beats then
    undefine packets[t];
    packets[t].live := false;
  end;
end;

startstate
begin
  for t: Tag do
    undefine packets[t];
    packets[t].live := false;
  end;
  undefine outstanding;
  outstanding_length := 0;
  undefine descriptor;
  descriptor.full := false;
  undefine staging;
  staging_length := 0;
  undefine output;
  output.full := false;
  link_reset := false;
  undefine retire_message;
  retire_length := 0;
  undefine buffer;
  for p: Port do
    credit_count[p] := DEPTH;
    buffer_length[p] := 0;
    credit_message[p] := 0;
    undefine open_packet[p];
    open_packet[p].valid := false;
  end;
end;

-- path selection sends a descriptor; a credit tie may take either path, which covers the tie rules of release 1.3 and ECO 1
ruleset t: Tag; f: Flow; beats: 1..BEATS; tie: Path do
rule "select"
  !packets[t].live & !descriptor.full & forall u: Tag do u < t -> packets[u].live end
==>
var
  path: Path;
begin
  if flow_outstanding(f) then
    path := flow_path(f);
  elsif credit_count[route_port(f, 1)] > credit_count[route_port(f, 0)] then
    path := 1;
  elsif credit_count[route_port(f, 1)] = credit_count[route_port(f, 0)] then
    path := tie;
  else
    path := 0;
  end;

  packets[t].live := true;
  packets[t].flow := f;
  packets[t].path := path;
  packets[t].port := route_port(f, path);
  packets[t].beats := beats;
  packets[t].retired := false;
  packets[t].delivered := 0;

  outstanding[outstanding_length] := t;
  outstanding_length := outstanding_length + 1;

  descriptor.full := true;
  descriptor.tag := t;
end;
endruleset;

-- staging buffer takes the packet's rows
rule "stage"
  descriptor.full & staging_length + packets[descriptor.tag].beats <= ROWS
==>
begin
  for b: Beat do
    if b < packets[descriptor.tag].beats then
      staging[staging_length].tag := descriptor.tag;
      staging[staging_length].beat := b;
      staging_length := staging_length + 1;
    end;
  end;
  undefine descriptor;
  descriptor.full := false;
end;

-- read control commits the head row against the port's credit
rule "commit"
  !link_reset & staging_length > 0 & !output.full & credit_count[packets[staging[0].tag].port] > 0
==>
var
  row: Row;
  p: Port;
begin
  row := staging[0];
  p := packets[row.tag].port;
  credit_count[p] := credit_count[p] - 1;

  if row.beat = 0 then
    assert !earlier_waiting(row.tag) "flow leaves out of selection order";
  end;

  output.full := true;
  output.row := row;

  for i: 0..ROWS-2 do
    staging[i] := staging[i+1];
  end;
  undefine staging[ROWS-1];
  staging_length := staging_length - 1;

  if row.beat = packets[row.tag].beats - 1 then
    retire_message[retire_length] := row.tag;
    retire_length := retire_length + 1;
  end;
end;

-- output register presents the beat to the crossbar
rule "present"
  output.full
==>
var
  row: Row;
  p: Port;
begin
  row := output.row;
  p := packets[row.tag].port;
  assert buffer_length[p] < DEPTH "crossbar receives a beat without credit";
  assert p = route_port(packets[row.tag].flow, packets[row.tag].path) "beat on a port other than its path";
  if row.beat = 0 then
    assert !open_packet[p].valid "packet starts inside another packet";
  else
    assert open_packet[p].valid & open_packet[p].row.tag = row.tag & open_packet[p].row.beat = row.beat - 1
      "beat out of order on its port";
  end;
  if row.beat = packets[row.tag].beats - 1 then
    undefine open_packet[p];
    open_packet[p].valid := false;
  else
    open_packet[p].valid := true;
    open_packet[p].row := row;
  end;

  buffer[p][buffer_length[p]] := row;
  buffer_length[p] := buffer_length[p] + 1;
  undefine output;
  output.full := false;
end;

-- crossbar forwards a beat and returns its credit
ruleset p: Port do
rule "drain"
  buffer_length[p] > 0
==>
var
  t: Tag;
begin
  t := buffer[p][0].tag;
  for i: 0..DEPTH-2 do
    buffer[p][i] := buffer[p][i+1];
  end;
  undefine buffer[p][DEPTH-1];
  buffer_length[p] := buffer_length[p] - 1;
  assert credit_message[p] < DEPTH "credit message queue overflow";
  credit_message[p] := credit_message[p] + 1;

  packets[t].delivered := packets[t].delivered + 1;
  free_tag(t);
end;
endruleset;

-- credit counter takes a returned credit
ruleset p: Port do
rule "credit"
  credit_message[p] > 0
==>
begin
  assert credit_count[p] < DEPTH "credit returned that was never taken";
  credit_count[p] := credit_count[p] + 1;
  credit_message[p] := credit_message[p] - 1;
end;
endruleset;

-- crossbar link reset, applied to both ends at once
rule "link reset"
  !link_reset
==>
var
  t: Tag;
begin
  -- drop every packet that has started to leave
  for u: Tag do
    if packets[u].live & !waiting(u) & packets[u].delivered < packets[u].beats then
      packets[u].delivered := packets[u].beats;
      free_tag(u);
    end;
  end;

  -- discard the rest of the packet being sent and retire it
  if staging_length > 0 & staging[0].beat != 0 then
    t := staging[0].tag;
    while staging_length > 0 & staging[0].tag = t do
      for i: 0..ROWS-1 do
        if i + 1 < staging_length then
          staging[i] := staging[i+1];
        else
          undefine staging[i];
        end;
      end;
      staging_length := staging_length - 1;
    end;
    retire_message[retire_length] := t;
    retire_length := retire_length + 1;
  end;

  undefine output;
  output.full := false;
  undefine buffer;
  for p: Port do
    buffer_length[p] := 0;
    credit_count[p] := 0;
    credit_message[p] := 0;
    undefine open_packet[p];
    open_packet[p].valid := false;
  end;
  link_reset := true;
end;

-- the crossbar returns its buffer depth after the release
rule "link release"
  link_reset
==>
begin
  for p: Port do
    credit_message[p] := DEPTH;
  end;
  link_reset := false;
end;

-- selection takes the retire pulse
rule "retire"
  retire_length > 0
==>
var
  t: Tag;
begin
  t := retire_message[0];
  assert outstanding_length > 0 "retire with no packet outstanding";
  assert outstanding[0] = t "retire out of selection order";
  for i: 0..TAGS-1 do
    if i + 1 < outstanding_length then
      outstanding[i] := outstanding[i+1];
    else
      undefine outstanding[i];
    end;
    if i + 1 < retire_length then
      retire_message[i] := retire_message[i+1];
    else
      undefine retire_message[i];
    end;
  end;
  outstanding_length := outstanding_length - 1;
  retire_length := retire_length - 1;
  packets[t].retired := true;
  free_tag(t);
end;

invariant "every beat is in exactly one place until it leaves the crossbar"
  forall t: Tag do
    forall b: Beat do
      place_count(t, b) = (beat_held(t, b) ? 1 : 0)
    end
  end;

invariant "credits are conserved"
  forall p: Port do
    credit_count[p] + port_beats(p) = (link_reset ? 0 : DEPTH)
  end;

invariant "a flow's packets in flight share one path"
  forall i: 0..TAGS-1 do
    forall j: 0..TAGS-1 do
      (i < outstanding_length & j < outstanding_length
       & packets[outstanding[i]].flow = packets[outstanding[j]].flow)
        -> packets[outstanding[i]].path = packets[outstanding[j]].path
    end
  end;

liveness "traffic drains"
  outstanding_length = 0 & staging_length = 0 & !descriptor.full & !output.full
  & forall p: Port do buffer_length[p] = 0 end;
