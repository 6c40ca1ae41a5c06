-- Master table read-modify-write, write broadcast and lane forwarding, one rule per clk edge

const
  ENTRIES: 2;
  LANES: 2;
  LOW: -3;
  HIGH: 3;
  DRAIN: 6;

  -- design switches, each turned off once to show its counterexample
  MASTER_CAPTURE: true;
  NEWEST_FIRST: true;
  LANE_FORWARD: true;
  WRITE_SIDE_RESET: false;

type
  Entry: 0..ENTRIES-1;
  Lane: 0..LANES-1;
  Value: LOW..HIGH;
  Operation: enum { NONE, UPDATE_UP, UPDATE_DOWN, HOST_WRITE, HOST_READ, CLEAR_STEP };

  -- M0 and M1
  Issue: record
    valid: boolean;
    entry: Entry;
  end;

  -- M2
  Fetch: record
    valid: boolean;
    entry: Entry;
    raw: Value;
    collided: boolean;
    captured: Value;
  end;

  -- M3, M4 (broadcast) and lane input registers
  Write: record
    enable: boolean;
    entry: Entry;
    data: Value;
  end;

var
  m0: Issue;
  m1: Issue;
  m2: Fetch;
  m3: Write;
  m4: Write;
  lane_input: array[Lane] of Write;
  master: array[Entry] of Value;
  copy: array[Lane] of array[Entry] of Value;
  reference: array[Entry] of Value;
  quiet: 0..DRAIN;  -- edges since the last slot, held at DRAIN

function saturate(sum: LOW-1..HIGH+1): Value;
begin
  if sum < LOW then
    return LOW;
  elsif sum > HIGH then
    return HIGH;
  else
    return sum;
  end;
end;

function apply(operation: Operation; value: Value; old: Value): Value;
begin
  switch operation
    case UPDATE_UP:
      return saturate(old + 1);
    case UPDATE_DOWN:
      return saturate(old - 1);
    case HOST_WRITE:
      return value;
    case CLEAR_STEP:
      return 0;
  else
    return old;
  end;
end;

procedure idle_issue(var stage: Issue);
begin
  stage.valid := false;
  undefine stage.entry;
end;

procedure idle_fetch(var stage: Fetch);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.raw;
  undefine stage.collided;
  undefine stage.captured;
end;

procedure idle_write(var stage: Write);
begin
  stage.enable := false;
  undefine stage.entry;
  undefine stage.data;
end;

function drained(): boolean;
begin
  if m0.valid | m1.valid | m2.valid | m3.enable | m4.enable then
    return false;
  end;
  for l: Lane do
    if lane_input[l].enable then
      return false;
    end;
  end;
  return true;
end;

-- tables cleared, pipeline empty
startstate
begin
  quiet := DRAIN;
  idle_issue(m0);
  idle_issue(m1);
  idle_fetch(m2);
  idle_write(m3);
  idle_write(m4);
  for l: Lane do
    idle_write(lane_input[l]);
  end;
  for e: Entry do
    master[e] := 0;
    reference[e] := 0;
    for l: Lane do
      copy[l][e] := 0;
    end;
  end;
end;

-- The operation code rides unchanged from M0 to M3 and nothing reads it
-- before M3, so we choose it when the slot reaches M3 (m3_operation) and keep
-- only valid and entry in M0 to M2. Unused parameters are pinned to one value.
ruleset reset: boolean; slot: boolean; slot_entry: Entry; m3_operation: Operation; write_value: Value do
rule "clk edge"
  !(reset & slot)
  & (slot | slot_entry = 0)
  & (m2.valid = (m3_operation != NONE))
  & (m3_operation = HOST_WRITE | write_value = 0)
==>
var
  next_m2: Fetch;
  next_m3: Write;
  newest: Value;
  before: array[Entry] of Value;
  collided: boolean;
  result: Value;
begin
  -- M2: raw read data beside the write that landed on the M1 edge
  -- The broadcast register holds exactly the write that landed on the M1 edge.
  -- The macro returns an undefined word for a read of that entry, so we leave
  -- raw undefined and any use of it is an error.
  if m1.valid & !reset then
    next_m2.valid := true;
    next_m2.entry := m1.entry;
    next_m2.collided := m4.enable & m4.entry = m1.entry;
    if next_m2.collided then
      undefine next_m2.raw;
      next_m2.captured := m4.data;
    else
      next_m2.raw := master[m1.entry];
      undefine next_m2.captured;
    end;
  else
    idle_fetch(next_m2);
  end;

  -- M3: forward newest first, then add
  if m2.valid & !(WRITE_SIDE_RESET & reset) then
    if m3.enable & m3.entry = m2.entry & (NEWEST_FIRST | !(m4.enable & m4.entry = m2.entry)) then
      newest := m3.data;
    elsif m4.enable & m4.entry = m2.entry then
      newest := m4.data;
    elsif MASTER_CAPTURE & m2.collided then
      newest := m2.captured;
    else
      assert !isundefined(m2.raw) "M3 used the undefined read of a same-edge write";
      newest := m2.raw;
    end;
    assert newest = reference[m2.entry] "M3 did not see the newest value";

    cover "M3 forwards the M2 capture" !(m3.enable & m3.entry = m2.entry) & !(m4.enable & m4.entry = m2.entry) & m2.collided;
    cover "M3 forwards a write one edge older" m3.enable & m3.entry = m2.entry;
    cover "M3 forwards a write two edges older" !(m3.enable & m3.entry = m2.entry) & m4.enable & m4.entry = m2.entry;
    cover "M3 loads on a reset edge" reset;
    cover "update saturates" (m3_operation = UPDATE_UP & newest = HIGH) | (m3_operation = UPDATE_DOWN & newest = LOW);

    if m3_operation = HOST_READ then
      idle_write(next_m3);
    else
      next_m3.enable := true;
      next_m3.entry := m2.entry;
      next_m3.data := apply(m3_operation, write_value, newest);
      reference[m2.entry] := apply(m3_operation, write_value, reference[m2.entry]);
    end;
  else
    idle_write(next_m3);
  end;

  -- lanes: port B write, port A reads of every entry, input register
  -- Reading every entry on every edge stands for any lane read address. The
  -- registers behind the lane's port A only delay the result, so we check it
  -- against the copy as of the read edge.
  for l: Lane do
    before := copy[l];
    if lane_input[l].enable then
      copy[l][lane_input[l].entry] := lane_input[l].data;
    end;

    for a: Entry do
      collided := lane_input[l].enable & lane_input[l].entry = a;
      if collided & LANE_FORWARD then
        result := lane_input[l].data;
      else
        assert !collided "lane read used the undefined read of a same-edge write";
        result := before[a];
      end;
      assert result = copy[l][a] "lane read missed the write on its own edge";
    end;

    cover "lane read forwards a same-edge write" lane_input[l].enable;

    if WRITE_SIDE_RESET & reset then
      idle_write(lane_input[l]);
    else
      lane_input[l] := m4;
    end;
  end;

  -- M4: master port B write and broadcast register
  -- Neither has a reset, so a write in M3 on a reset edge still reaches every copy.
  if m3.enable then
    master[m3.entry] := m3.data;
  end;
  cover "reset with a write in M3" reset & m3.enable;
  cover "reset with a write in the broadcast register" reset & m4.enable;
  if WRITE_SIDE_RESET & reset then
    idle_write(m4);
  else
    m4 := m3;
  end;

  m3 := next_m3;
  m2 := next_m2;

  -- M1 and M0, cleared by reset
  if m0.valid & !reset then
    m1 := m0;
  else
    idle_issue(m1);
  end;
  if slot then
    m0.valid := true;
    m0.entry := slot_entry;
    quiet := 0;
  else
    idle_issue(m0);
    if quiet < DRAIN then
      quiet := quiet + 1;
    end;
  end;
end;
end;

-- master lags the reference by the M3 register
invariant "master with the M3 write equals the reference"
  forall e: Entry do
    (m3.enable & m3.entry = e & m3.data = reference[e])
    | (!(m3.enable & m3.entry = e) & master[e] = reference[e])
  end;

invariant "pipeline drains within six edges of the last slot"
  quiet = DRAIN -> drained();

invariant "drained lane copies equal the master"
  drained() -> forall l: Lane do forall e: Entry do copy[l][e] = master[e] end end;
