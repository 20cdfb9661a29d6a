-- Input pipeline model

const
  VCS: 2;
  OUTPUTS: 2;

  -- SRAM region per VC, equal to the credits handed out
  REGION: 3;

  -- Head buffer entries per VC
  HEAD: 2;

  -- Flits each VC sends over a run
  TOTAL: 3;

  SEQUENCE: 2 * REGION + 2;

type
  vc_t: 0..VCS - 1;
  seq_t: 0..SEQUENCE - 1;
  kind_t: enum { HEADER, TAIL, MARKER };

  flit_t: record
    kind: kind_t;
    seq: seq_t;

    -- Header whose route entry is not valid
    drop: boolean;

    -- Flit of a dropped packet, numbered apart from forwarded flits
    dropped: boolean;

    -- Outputs that a marker finds in the live mask
    targets: 0..OUTPUTS;
  end;

  stage_t: record
    valid: boolean;
    vc: vc_t;
    flit: flit_t;
  end;

  region_t: record
    flits: array [0..REGION - 1] of flit_t;
    count: 0..REGION;
  end;

  head_t: record
    flits: array [0..HEAD - 1] of flit_t;
    count: 0..HEAD;

    -- Takes still owed by the marker at the head, zero before its lookup
    pending: 0..OUTPUTS;
    looked: boolean;
    held: boolean;
  end;

  source_t: record
    credits: 0..REGION;
    sent: 0..TOTAL;
    in_packet: boolean;
    packet_dropped: boolean;
    seq: array [boolean] of seq_t;
  end;

var
  sources: array [vc_t] of source_t;
  receive: stage_t;
  bypass: stage_t;
  read_issue: stage_t;
  read_data: stage_t;
  regions: array [vc_t] of region_t;
  read_pointer: vc_t;
  dropping: array [vc_t] of boolean;
  heads: array [vc_t] of head_t;
  free_slots: array [vc_t] of 0..HEAD;
  expected: array [vc_t] of array [boolean] of seq_t;

-- Advance a sequence number
function next_seq(n: seq_t): seq_t;
begin
  return (n + 1) % SEQUENCE;
end;

-- Clear a pipeline stage
procedure stage_clear(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.vc;
  undefine stage.flit;
end;

-- Check a flit leaving the input
procedure leave(v: vc_t; f: flit_t);
begin
  assert f.seq = expected[v][f.dropped] "flit lost, duplicated or out of order";
  expected[v][f.dropped] := next_seq(expected[v][f.dropped]);
  assert sources[v].credits < REGION "credit above buffer";
  sources[v].credits := sources[v].credits + 1;
end;

-- Take the entry at a head and give its slot back
procedure head_pop(v: vc_t);
begin
  leave(v, heads[v].flits[0]);
  for k: 0..HEAD - 1 do
    if k + 1 < HEAD then
      heads[v].flits[k] := heads[v].flits[k + 1];
    end;
  end;
  undefine heads[v].flits[HEAD - 1];
  heads[v].count := heads[v].count - 1;
  heads[v].pending := 0;
  heads[v].looked := false;
  assert free_slots[v] < HEAD "slot count above head buffer";
  free_slots[v] := free_slots[v] + 1;
end;

-- Check that a VC head may request
function head_ready(v: vc_t): boolean;
begin
  return heads[v].count > 0
       & !heads[v].held
       & (heads[v].flits[0].kind != MARKER | heads[v].looked);
end;

-- Check that the run is over
function finished(): boolean;
begin
  return !receive.valid
       & !bypass.valid
       & !read_issue.valid
       & !read_data.valid
       & forall v: vc_t do
           sources[v].sent = TOTAL
         & sources[v].credits = REGION
         & regions[v].count = 0
         & heads[v].count = 0
         & !heads[v].held
         & free_slots[v] = HEAD
         & !dropping[v]
         end;
end;

startstate "reset"
  for v: vc_t do
    sources[v].credits := REGION;
    sources[v].sent := 0;
    sources[v].in_packet := false;
    sources[v].packet_dropped := false;
    for d: boolean do
      sources[v].seq[d] := 0;
      expected[v][d] := 0;
    end;
    undefine regions[v].flits;
    regions[v].count := 0;
    dropping[v] := false;
    undefine heads[v].flits;
    heads[v].count := 0;
    heads[v].pending := 0;
    heads[v].looked := false;
    heads[v].held := false;
    free_slots[v] := HEAD;
  end;
  stage_clear(receive);
  stage_clear(bypass);
  stage_clear(read_issue);
  stage_clear(read_data);
  read_pointer := 0;
end;

-- One clock edge
--   send: 0 for none, else 1 + 4v + choice, choice 0 data header, 1 dropped header, 2 + n marker with n targets
--   grant: 0 for none, else 1 + v
--   takes: outputs that take a granted marker in this cycle
ruleset send: 0..VCS * (OUTPUTS + 3); grant: 0..VCS; takes: 1..OUTPUTS; advance: boolean do
  rule "clock"
    -- Keep choices that do not apply at their first value
    (send = 0
     | (send - 1) % (OUTPUTS + 3) <= OUTPUTS + 2
       & (send - 1) / (OUTPUTS + 3) < VCS)
  & (send = 0
     | sources[(send - 1) / (OUTPUTS + 3)].credits > 0
       & sources[(send - 1) / (OUTPUTS + 3)].sent < TOTAL
       & (!sources[(send - 1) / (OUTPUTS + 3)].in_packet | (send - 1) % (OUTPUTS + 3) = 0)
       & (sources[(send - 1) / (OUTPUTS + 3)].in_packet
          | (send - 1) % (OUTPUTS + 3) > 1
          | sources[(send - 1) / (OUTPUTS + 3)].sent + 1 < TOTAL))
  & (grant = 0 | head_ready(grant - 1))
  & (takes = 1 | grant != 0 & heads[grant - 1].flits[0].kind = MARKER & takes <= heads[grant - 1].pending)
  & (!advance | exists v: vc_t do heads[v].held end)
  ==>
  var
    bypass_next: stage_t;
    read_issue_next: stage_t;
    read_data_next: stage_t;
    receive_next: stage_t;
    take_bypass: boolean;
    read_vc: vc_t;
    read_found: boolean;
    selected: stage_t;
    f: flit_t;
    v: vc_t;
    choice: 0..OUTPUTS + 2;
    slots: array [vc_t] of 0..HEAD;
  begin
    -- Decide reads and bypass on the slot counts of the last edge
    slots := free_slots;

    -- Look up a marker at the head
    for w: vc_t do
      if heads[w].count > 0 & heads[w].flits[0].kind = MARKER & !heads[w].looked & !heads[w].held then
        heads[w].looked := true;
        heads[w].pending := heads[w].flits[0].targets;

        -- Release a marker with no target at once
        if heads[w].pending = 0 then
          head_pop(w);
          heads[w].held := true;
        end;
      end;
    end;

    -- Grant a head entry
    if grant != 0 then
      v := grant - 1;
      if heads[v].flits[0].kind = MARKER then
        heads[v].pending := heads[v].pending - takes;

        -- Release the marker after its last take
        if heads[v].pending = 0 then
          head_pop(v);
          heads[v].held := true;
        end;
      else
        head_pop(v);
      end;
    end;

    -- Release held VCs at an advance
    if advance then
      for w: vc_t do
        heads[w].held := false;
      end;
    end;

    -- Select stage 1 into the head buffer
    assert !(bypass.valid & read_data.valid) "both stage 1 registers valid";
    if bypass.valid then
      selected := bypass;
    else
      selected := read_data;
    end;

    -- Look up the route of the selected flit
    if selected.valid then
      v := selected.vc;
      f := selected.flit;
      if dropping[v] | (f.kind = HEADER & f.drop) then
        leave(v, f);
        assert free_slots[v] < HEAD "slot count above head buffer";
        free_slots[v] := free_slots[v] + 1;
        dropping[v] := f.kind = HEADER;
      else
        assert heads[v].count < HEAD "head buffer overflow";
        heads[v].flits[heads[v].count] := f;
        heads[v].count := heads[v].count + 1;
      end;
    end;

    -- Land the SRAM read
    read_data_next := read_issue;

    -- Pick a VC to read by round robin
    read_found := false;
    for k: 0..VCS - 1 do
      if !read_found then
        read_vc := (read_pointer + k) % VCS;
        if regions[read_vc].count > 0 & slots[read_vc] > 0 then
          read_found := true;
        end;
      end;
    end;

    -- Read the SRAM
    if read_found then
      read_issue_next.valid := true;
      read_issue_next.vc := read_vc;
      read_issue_next.flit := regions[read_vc].flits[0];
      for k: 0..REGION - 1 do
        if k + 1 < REGION then
          regions[read_vc].flits[k] := regions[read_vc].flits[k + 1];
        end;
      end;
      undefine regions[read_vc].flits[REGION - 1];
      regions[read_vc].count := regions[read_vc].count - 1;
      free_slots[read_vc] := free_slots[read_vc] - 1;
      read_pointer := (read_vc + 1) % VCS;
    else
      stage_clear(read_issue_next);
    end;

    -- Bypass or write the received flit
    stage_clear(bypass_next);
    if receive.valid then
      v := receive.vc;
      take_bypass := regions[v].count = 0
                   & !(read_found & read_vc = v)
                   & slots[v] > 0
                   & !read_issue.valid;
      if take_bypass then
        bypass_next := receive;
        free_slots[v] := free_slots[v] - 1;
      else
        assert regions[v].count < REGION "SRAM region overflow";
        regions[v].flits[regions[v].count] := receive.flit;
        regions[v].count := regions[v].count + 1;
      end;
    end;

    -- Receive a flit from the link
    stage_clear(receive_next);
    if send != 0 then
      v := (send - 1) / (OUTPUTS + 3);
      choice := (send - 1) % (OUTPUTS + 3);
      f.drop := false;
      f.targets := 0;
      if sources[v].in_packet then
        f.kind := TAIL;
        undefine f.drop;
        undefine f.targets;
        f.dropped := sources[v].packet_dropped;
        sources[v].in_packet := false;
      elsif choice <= 1 then
        f.kind := HEADER;
        f.drop := choice = 1;
        undefine f.targets;
        f.dropped := f.drop;
        sources[v].in_packet := true;
        sources[v].packet_dropped := f.drop;
      else
        f.kind := MARKER;
        undefine f.drop;
        f.targets := choice - 2;
        f.dropped := false;
      end;
      f.seq := sources[v].seq[f.dropped];
      sources[v].seq[f.dropped] := next_seq(sources[v].seq[f.dropped]);
      sources[v].credits := sources[v].credits - 1;
      sources[v].sent := sources[v].sent + 1;
      receive_next.valid := true;
      receive_next.vc := v;
      receive_next.flit := f;
    end;

    -- Clock the stage registers
    receive := receive_next;
    bypass := bypass_next;
    read_issue := read_issue_next;
    read_data := read_data_next;
  end;
end;

-- Stay in the final state
rule "finished"
  finished()
==>
begin
end;

-- Stage 1 registers are never both valid
invariant "one stage 1 register valid"
  !(bypass.valid & read_data.valid);

-- Free slots match the head buffer and the flits heading for it
invariant "free slots consistent"
  forall v: vc_t do
    free_slots[v]
  + heads[v].count
  + ((bypass.valid & bypass.vc = v) ? 1 : 0)
  + ((read_issue.valid & read_issue.vc = v) ? 1 : 0)
  + ((read_data.valid & read_data.vc = v) ? 1 : 0)
  = HEAD
  end;

-- Every credit is a flit somewhere in the input
invariant "credits conserved"
  forall v: vc_t do
    sources[v].credits
  + ((receive.valid & receive.vc = v) ? 1 : 0)
  + ((bypass.valid & bypass.vc = v) ? 1 : 0)
  + ((read_issue.valid & read_issue.vc = v) ? 1 : 0)
  + ((read_data.valid & read_data.vc = v) ? 1 : 0)
  + regions[v].count
  + heads[v].count
  = REGION
  end;

liveness "traffic delivered"
  finished();
