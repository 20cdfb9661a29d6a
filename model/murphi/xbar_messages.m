-- Switch message model

const
  INPUTS: 2;
  OUTPUTS: 2;
  VCS: 2;

  -- Credits handed out per input VC
  DEPTH: 1;

  -- Credits handed out per VC by each downstream
  SINK_DEPTH: 1;

  -- Payload flits per data packet, the last one is the tail
  PAYLOAD: 1;

  -- Data packets per VC before each marker
  PACKETS: 1;
  CYCLES: 2;

  -- Let sources choose every route, or else take the fixed routes
  ANY_ROUTE: false;

  -- Mask writes over a run
  WRITES: 1;

  -- Block the immediate mask load while a marker is at a VC head
  HEAD_CONDITION: true;

  -- Enable a source only while it is drained and at a cycle boundary
  SILENT_SOURCES: true;

  STREAM: CYCLES * (PACKETS + 1);
  MASK_VALUES: 16;

type
  input_t: 0..INPUTS - 1;
  output_t: 0..OUTPUTS - 1;
  vc_t: 0..VCS - 1;

  -- A route of OUTPUTS stands for an entry that is not valid
  route_t: 0..OUTPUTS;


  kind_t: enum { HEADER, PAYLOAD_FLIT, MARKER };
  seq_t: 0..STREAM - 1;
  cycle_t: 0..CYCLES;
  index_t: 0..PAYLOAD;

  flit_t: record
    kind: kind_t;
    source: input_t;
    vc: vc_t;
    route: route_t;
    seq: seq_t;
    index: index_t;
    cycle: cycle_t;
  end;

  source_vc_t: record
    cycle: cycle_t;
    packet: 0..PACKETS;
    index: index_t;
    seq: seq_t;
    credits: 0..DEPTH;
  end;

  head_state_t: enum { IDLE, FORWARD, DROP, MARKER_WAIT, HELD };

  input_vc_t: record
    buffer: array [0..DEPTH - 1] of flit_t;
    count: 0..DEPTH;
    state: head_state_t;
    output: output_t;
    targets: array [output_t] of boolean;
  end;

  output_vc_t: record
    credits: 0..SINK_DEPTH;
    owned: boolean;
    owner: input_t;
    credit_wire: 0..SINK_DEPTH;
  end;

  sink_vc_t: record
    busy: boolean;
    source: input_t;
    seq: seq_t;
    index: index_t;
  end;

  order_t: record
    seen: boolean;
    seq: seq_t;
  end;

var
  sources: array [input_t] of array [vc_t] of source_vc_t;
  inputs: array [input_t] of array [vc_t] of input_vc_t;
  outputs: array [output_t] of array [vc_t] of output_vc_t;
  sinks: array [output_t] of array [vc_t] of sink_vc_t;
  order: array [output_t] of array [input_t] of array [vc_t] of order_t;
  marker_count: array [output_t] of array [input_t] of 0..VCS;
  marker_cycle: array [output_t] of array [input_t] of cycle_t;
  written_mask: array [output_t] of array [input_t] of boolean;
  live_mask: array [output_t] of array [input_t] of boolean;
  writes_left: 0..WRITES;
  packets: 0..PACKETS;

-- Mask bit of a written value
function mask_bit(value: 0..MASK_VALUES - 1; o: output_t; s: input_t): boolean;
var
  rest: 0..MASK_VALUES - 1;
begin
  rest := value;
  for k := 1 to o * INPUTS + s do
    rest := rest / 2;
  end;
  return rest % 2 = 1;
end;

-- Pick the fixed route of a packet
function fixed_route(s: input_t; v: vc_t; c: cycle_t): route_t;
begin
  -- Send VC 0 of both sources to one output, so they meet on its VC
  if v = 0 then
    return c % OUTPUTS;
  end;

  -- Send VC 1 of one source to the other output and drop the other
  if s = c % INPUTS then
    return OUTPUTS;
  end;
  return (c + 1) % OUTPUTS;
end;

-- Check for a pending enable of a source
function enable_pending(s: input_t): boolean;
begin
  return exists o: output_t do written_mask[o][s] & !live_mask[o][s] end;
end;

-- Check that a source may send
function source_may_send(s: input_t): boolean;
begin
  return !SILENT_SOURCES | !enable_pending(s);
end;

-- Check for a marker at the head of a VC
function marker_at_head(s: input_t; v: vc_t): boolean;
begin
  return inputs[s][v].count > 0
       & inputs[s][v].buffer[0].kind = MARKER
       & (inputs[s][v].state = IDLE | inputs[s][v].state = MARKER_WAIT);
end;

-- Check that a source is drained at a cycle boundary
function source_quiet(s: input_t): boolean;
begin
  return forall v: vc_t do
           inputs[s][v].count = 0
         & (inputs[s][v].state = IDLE | inputs[s][v].state = HELD)
         & sources[s][v].packet = 0
         & sources[s][v].index = 0
         & sources[s][v].cycle = sources[s][0].cycle
         end;
end;

-- Check that every output is done with every source
function all_done(): boolean;
begin
  return forall o: output_t do
           forall s: input_t do
             marker_count[o][s] = VCS | !live_mask[o][s]
           end
         end;
end;

-- Check that an advance changes anything
function advance_useful(): boolean;
begin
  return (exists o: output_t do exists s: input_t do marker_count[o][s] > 0 end end)
       | (exists s: input_t do exists v: vc_t do inputs[s][v].state = HELD end end)
       | written_mask != live_mask;
end;

-- Check that a source is enabled at any output
function source_enabled(s: input_t): boolean;
begin
  return exists o: output_t do live_mask[o][s] end;
end;

-- Check that all traffic is delivered
function finished(): boolean;
begin
  -- A source enabled nowhere passes one cycle per advance, so its rest stays held
  return forall s: input_t do
           forall v: vc_t do
             (sources[s][v].cycle = CYCLES
              & sources[s][v].credits = DEPTH
              & inputs[s][v].state = IDLE)
           | (!source_enabled(s) & inputs[s][v].state = HELD)
           end
         end
       & forall o: output_t do
           forall v: vc_t do
             outputs[o][v].credits = SINK_DEPTH
           & !outputs[o][v].owned
           end
         & forall s: input_t do
             marker_count[o][s] = 0
           end
         end
       & written_mask = live_mask;
end;

-- Input accepts a flit
procedure input_accept(s: input_t; f: flit_t);
begin
  assert inputs[s][f.vc].count < DEPTH "flit without credit";
  inputs[s][f.vc].buffer[inputs[s][f.vc].count] := f;
  inputs[s][f.vc].count := inputs[s][f.vc].count + 1;
end;

-- Downstream accepts a flit
procedure downstream_accept(o: output_t; f: flit_t);
begin
  -- Check packet framing per VC
  if f.kind = PAYLOAD_FLIT then
    assert sinks[o][f.vc].busy "payload without header";
    assert sinks[o][f.vc].source = f.source & sinks[o][f.vc].seq = f.seq "payload of another packet";
    assert sinks[o][f.vc].index + 1 = f.index "payload out of order";
    sinks[o][f.vc].index := f.index;
    if f.index = PAYLOAD then
      sinks[o][f.vc].busy := false;
      undefine sinks[o][f.vc].source;
      undefine sinks[o][f.vc].seq;
      undefine sinks[o][f.vc].index;
    end;
  else
    assert !sinks[o][f.vc].busy "header inside a packet";
    assert !order[o][f.source][f.vc].seen | order[o][f.source][f.vc].seq < f.seq "VC order broken";
    order[o][f.source][f.vc].seen := true;
    order[o][f.source][f.vc].seq := f.seq;
    if f.kind = HEADER then
      sinks[o][f.vc].busy := true;
      sinks[o][f.vc].source := f.source;
      sinks[o][f.vc].seq := f.seq;
      sinks[o][f.vc].index := 0;
    end;
  end;

  -- Return the credit at once
  assert outputs[o][f.vc].credit_wire < SINK_DEPTH "downstream credit above buffer";
  outputs[o][f.vc].credit_wire := outputs[o][f.vc].credit_wire + 1;
end;

-- Take a flit from a VC head and return its credit
procedure head_pop(s: input_t; v: vc_t);
begin
  for k: 0..DEPTH - 1 do
    if k + 1 < DEPTH then
      inputs[s][v].buffer[k] := inputs[s][v].buffer[k + 1];
    end;
  end;
  undefine inputs[s][v].buffer[DEPTH - 1];
  inputs[s][v].count := inputs[s][v].count - 1;
  assert sources[s][v].credits < DEPTH "source credit above buffer";
  sources[s][v].credits := sources[s][v].credits + 1;
end;

-- Take one credit of an output VC
procedure output_take(o: output_t; v: vc_t);
begin
  assert outputs[o][v].credits > 0 "output credit below zero";
  outputs[o][v].credits := outputs[o][v].credits - 1;
end;

-- Release a marker and hold its VC
procedure marker_release(s: input_t; v: vc_t);
begin
  head_pop(s, v);
  inputs[s][v].state := HELD;
  undefine inputs[s][v].targets;
end;

-- Load live masks
procedure mask_load();
begin
  live_mask := written_mask;
end;

-- Run traffic with fixed masks, or markers alone with a mask write
ruleset scenario: 0..1 do
startstate "reset"
  for s: input_t do
    for v: vc_t do
      sources[s][v].cycle := 0;
      sources[s][v].packet := 0;
      sources[s][v].index := 0;
      sources[s][v].seq := 0;
      sources[s][v].credits := DEPTH;
      undefine inputs[s][v].buffer;
      inputs[s][v].count := 0;
      inputs[s][v].state := IDLE;
      undefine inputs[s][v].output;
      undefine inputs[s][v].targets;
    end;
  end;

  for o: output_t do
    for v: vc_t do
      outputs[o][v].credits := 0;
      outputs[o][v].owned := false;
      undefine outputs[o][v].owner;
      outputs[o][v].credit_wire := SINK_DEPTH;
      sinks[o][v].busy := false;
      undefine sinks[o][v].source;
      undefine sinks[o][v].seq;
      undefine sinks[o][v].index;
    end;
    for s: input_t do
      for v: vc_t do
        order[o][s][v].seen := false;
        undefine order[o][s][v].seq;
      end;
      marker_count[o][s] := 0;
      undefine marker_cycle[o][s];
      written_mask[o][s] := true;
      live_mask[o][s] := true;
    end;
  end;

  if scenario = 0 then
    packets := PACKETS;
    writes_left := 0;
  else
    packets := 0;
    writes_left := WRITES;
  end;
end;
end;

-- Source sends a header
ruleset s: input_t; v: vc_t; r: route_t do
  rule "source sends header"
    (ANY_ROUTE | r = fixed_route(s, v, sources[s][v].cycle))
  & sources[s][v].cycle < CYCLES
  & sources[s][v].packet < packets
  & sources[s][v].index = 0
  & sources[s][v].credits > 0
  & source_may_send(s)
  ==>
  var
    f: flit_t;
  begin
    f.kind := HEADER;
    f.source := s;
    f.vc := v;
    f.route := r;
    f.seq := sources[s][v].seq;
    f.index := 0;
    f.cycle := sources[s][v].cycle;
    input_accept(s, f);
    sources[s][v].credits := sources[s][v].credits - 1;
    sources[s][v].index := 1;
  end;
end;

-- Source sends a payload flit
ruleset s: input_t; v: vc_t do
  rule "source sends payload"
    sources[s][v].index > 0
  & sources[s][v].credits > 0
  & source_may_send(s)
  ==>
  var
    f: flit_t;
  begin
    f.kind := PAYLOAD_FLIT;
    f.source := s;
    f.vc := v;
    undefine f.route;
    f.seq := sources[s][v].seq;
    f.index := sources[s][v].index;
    f.cycle := sources[s][v].cycle;
    input_accept(s, f);
    sources[s][v].credits := sources[s][v].credits - 1;

    -- Close the packet after its tail
    if sources[s][v].index = PAYLOAD then
      sources[s][v].index := 0;
      sources[s][v].packet := sources[s][v].packet + 1;
      sources[s][v].seq := sources[s][v].seq + 1;
    else
      sources[s][v].index := sources[s][v].index + 1;
    end;
  end;
end;

-- Source sends its marker
ruleset s: input_t; v: vc_t do
  rule "source sends marker"
    sources[s][v].cycle < CYCLES
  & sources[s][v].packet = packets
  & sources[s][v].credits > 0
  & source_may_send(s)
  ==>
  var
    f: flit_t;
  begin
    f.kind := MARKER;
    f.source := s;
    f.vc := v;
    undefine f.route;
    f.seq := sources[s][v].seq;
    f.index := 0;
    f.cycle := sources[s][v].cycle;
    input_accept(s, f);
    sources[s][v].credits := sources[s][v].credits - 1;
    sources[s][v].packet := 0;
    sources[s][v].cycle := sources[s][v].cycle + 1;

    -- Keep the last sequence number in range
    if sources[s][v].cycle < CYCLES then
      sources[s][v].seq := sources[s][v].seq + 1;
    end;
  end;
end;

-- Lookup drops a header with no valid entry
ruleset s: input_t; v: vc_t do
  rule "lookup drops header"
    inputs[s][v].state = IDLE
  & inputs[s][v].count > 0
  & inputs[s][v].buffer[0].kind = HEADER
  & inputs[s][v].buffer[0].route = OUTPUTS
  ==>
  begin
    head_pop(s, v);
    inputs[s][v].state := DROP;
  end;
end;

-- Lookup drops the payload behind a dropped header
ruleset s: input_t; v: vc_t do
  rule "lookup drops payload"
    inputs[s][v].state = DROP
  & inputs[s][v].count > 0
  ==>
  var
    last: boolean;
  begin
    assert inputs[s][v].buffer[0].kind = PAYLOAD_FLIT "unexpected flit in dropped packet";
    last := inputs[s][v].buffer[0].index = PAYLOAD;
    head_pop(s, v);

    -- Return to idle after the tail
    if last then
      inputs[s][v].state := IDLE;
    end;
  end;
end;

-- Marker reaches the head of its VC
ruleset s: input_t; v: vc_t do
  rule "marker reaches head"
    inputs[s][v].state = IDLE
  & inputs[s][v].count > 0
  & inputs[s][v].buffer[0].kind = MARKER
  ==>
  begin
    for o: output_t do
      inputs[s][v].targets[o] := live_mask[o][s];
    end;

    -- Release a marker with no target at once
    if forall o: output_t do !live_mask[o][s] end then
      marker_release(s, v);
    else
      inputs[s][v].state := MARKER_WAIT;
    end;
  end;
end;

-- Output grants a header
ruleset s: input_t; v: vc_t do
  rule "output grants header"
    inputs[s][v].state = IDLE
  & inputs[s][v].count > 0
  & inputs[s][v].buffer[0].kind = HEADER
  & inputs[s][v].buffer[0].route < OUTPUTS
  & !outputs[inputs[s][v].buffer[0].route][v].owned
  & outputs[inputs[s][v].buffer[0].route][v].credits > 0
  ==>
  var
    f: flit_t;
    o: output_t;
  begin
    f := inputs[s][v].buffer[0];
    o := f.route;
    downstream_accept(o, f);
    output_take(o, v);
    outputs[o][v].owned := true;
    outputs[o][v].owner := s;
    head_pop(s, v);
    inputs[s][v].state := FORWARD;
    inputs[s][v].output := o;
  end;
end;

-- Output grants a payload flit
ruleset s: input_t; v: vc_t do
  rule "output grants payload"
    inputs[s][v].state = FORWARD
  & inputs[s][v].count > 0
  & outputs[inputs[s][v].output][v].credits > 0
  ==>
  var
    f: flit_t;
    o: output_t;
  begin
    f := inputs[s][v].buffer[0];
    o := inputs[s][v].output;
    assert f.kind = PAYLOAD_FLIT "unexpected flit inside a packet";
    assert outputs[o][v].owned & outputs[o][v].owner = s "payload without ownership";
    downstream_accept(o, f);
    output_take(o, v);
    head_pop(s, v);

    -- Free the output VC after the tail
    if f.index = PAYLOAD then
      outputs[o][v].owned := false;
      undefine outputs[o][v].owner;
      inputs[s][v].state := IDLE;
      undefine inputs[s][v].output;
    end;
  end;
end;

-- Output takes a marker
ruleset s: input_t; v: vc_t; o: output_t do
  rule "output takes marker"
    inputs[s][v].state = MARKER_WAIT
  & inputs[s][v].targets[o]
  & !outputs[o][v].owned
  & outputs[o][v].credits > 0
  ==>
  var
    f: flit_t;
  begin
    f := inputs[s][v].buffer[0];
    downstream_accept(o, f);
    output_take(o, v);

    -- Count the marker within one source cycle
    assert marker_count[o][s] < VCS "marker beyond the VC count";
    if marker_count[o][s] = 0 then
      marker_cycle[o][s] := f.cycle;
    else
      assert marker_cycle[o][s] = f.cycle "markers of two cycles counted together";
    end;
    marker_count[o][s] := marker_count[o][s] + 1;
    inputs[s][v].targets[o] := false;

    -- Release the marker after its last take
    if forall p: output_t do !inputs[s][v].targets[p] end then
      marker_release(s, v);
    end;
  end;
end;

-- Output takes a credit
ruleset o: output_t; v: vc_t do
  rule "output takes credit"
    outputs[o][v].credit_wire > 0
  ==>
  begin
    outputs[o][v].credit_wire := outputs[o][v].credit_wire - 1;
    assert outputs[o][v].credits < SINK_DEPTH "output credit above buffer";
    outputs[o][v].credits := outputs[o][v].credits + 1;
  end;
end;

-- Cycle controller advances
rule "advance"
  all_done() & advance_useful()
==>
begin
  for o: output_t do
    for s: input_t do
      marker_count[o][s] := 0;
      undefine marker_cycle[o][s];
    end;
  end;
  for s: input_t do
    for v: vc_t do
      if inputs[s][v].state = HELD then
        inputs[s][v].state := IDLE;
      end;
    end;
  end;
  mask_load();
end;

-- Live masks load between cycles
rule "mask loads at once"
  written_mask != live_mask
& (forall o: output_t do forall s: input_t do marker_count[o][s] = 0 end end)
& (forall s: input_t do forall v: vc_t do inputs[s][v].state != HELD end end)
& (!HEAD_CONDITION | forall s: input_t do forall v: vc_t do !marker_at_head(s, v) end end)
==>
begin
  mask_load();
end;

-- Host writes the masks
ruleset value: 0..MASK_VALUES - 1 do
  rule "host writes masks"
    writes_left > 0
  & (!SILENT_SOURCES
     | forall o: output_t do
         forall s: input_t do
           !mask_bit(value, o, s) | written_mask[o][s] | source_quiet(s)
         end
       end)
  ==>
  begin
    for o: output_t do
      for s: input_t do
        written_mask[o][s] := mask_bit(value, o, s);
      end;
    end;
    writes_left := writes_left - 1;
  end;
end;

-- Stay in the final state
rule "finished"
  finished()
==>
begin
end;

-- Credits are conserved
invariant "input credits conserved"
  forall s: input_t do
    forall v: vc_t do
      sources[s][v].credits
    + inputs[s][v].count
    = DEPTH
    end
  end;

invariant "output credits conserved"
  forall o: output_t do
    forall v: vc_t do
      outputs[o][v].credits
    + outputs[o][v].credit_wire
    = SINK_DEPTH
    end
  end;

-- Output VC owner is busy on that input
invariant "one packet per output VC"
  forall o: output_t do
    forall v: vc_t do
      outputs[o][v].owned
      -> (inputs[outputs[o][v].owner][v].state = FORWARD
          & inputs[outputs[o][v].owner][v].output = o)
    end
  end;

-- Advance never meets a marker in flight
invariant "no advance during a multicast"
  all_done() & advance_useful()
  -> forall s: input_t do forall v: vc_t do inputs[s][v].state != MARKER_WAIT end end;

liveness "traffic delivered"
  finished();
