-- Load reorder buffer: out-of-order returns, in-order drain to the lanes, credits

const
  ENTRIES: 8;
  LANES: 2;
  LANE_GROUPS: 2;                        -- groups of one load for each lane
  LOAD_GROUPS: LANES * LANE_GROUPS;
  SEQUENCE: 2 * ENTRIES;                 -- group numbers are kept modulo this
  LOAD_NUMBERS: SEQUENCE / LOAD_GROUPS;
  LANE_LOADS: 3;                         -- loads a lane may have issued and not received
  CREDIT_BREAK: false;                   -- the break run sets this

type
  entry_t: 0..ENTRIES-1;
  lane_t: 0..LANES-1;
  sequence_t: 0..SEQUENCE-1;
  load_t: 0..LOAD_NUMBERS-1;
  position_t: 0..LANE_GROUPS-1;
  count_t: 0..ENTRIES;

var
  -- load-store unit
  lsu_base: sequence_t;                  -- credits received so far
  lsu_sent: array [entry_t] of boolean;  -- groups base to base+ENTRIES-1
  broken: boolean;                       -- a group was sent without a credit

  -- reorder buffer
  entry_valid: array [entry_t] of boolean;
  entry_data: array [entry_t] of sequence_t;
  head: sequence_t;
  overrun: boolean;

  -- drain register on the shared load bus
  bus_valid: boolean;
  bus_group: sequence_t;
  bus_data: sequence_t;

  -- ld_credit pulses on their way to the load-store unit
  credits_in_flight: count_t;

  -- lanes
  lane_loads: array [lane_t] of 0..LANE_LOADS;
  lane_load: array [lane_t] of load_t;
  lane_position: array [lane_t] of position_t;
  wrong_data: boolean;

function owner(group: sequence_t): lane_t;
begin
  return (group % LOAD_GROUPS) / LANE_GROUPS;
end;

function expected_group(lane: lane_t): sequence_t;
begin
  return (lane_load[lane] * LOAD_GROUPS + lane * LANE_GROUPS + lane_position[lane]) % SEQUENCE;
end;

function sent_count(): count_t;
var total: count_t;
begin
  total := 0;
  for i: entry_t do
    if lsu_sent[i] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function held_count(): count_t;
var total: count_t;
begin
  total := 0;
  for i: entry_t do
    if entry_valid[i] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

procedure receive(group: sequence_t);
var tag: entry_t;
begin
  tag := group % ENTRIES;
  if entry_valid[tag] then
    overrun := true;
  else
    entry_valid[tag] := true;
    entry_data[tag] := group;
  endif;
end;

startstate
begin
  lsu_base := 0;
  for i: entry_t do
    lsu_sent[i] := false;
    entry_valid[i] := false;
    undefine entry_data[i];
  endfor;
  broken := false;
  head := 0;
  overrun := false;
  bus_valid := false;
  undefine bus_group;
  undefine bus_data;
  credits_in_flight := 0;
  for k: lane_t do
    lane_loads[k] := 0;
    lane_load[k] := 0;
    lane_position[k] := 0;
  endfor;
  wrong_data := false;
end;

-- Load-store unit

ruleset i: entry_t do
  rule "lsu returns a group"
    !lsu_sent[i]
  ==>
  begin
    receive((lsu_base + i) % SEQUENCE);
    lsu_sent[i] := true;
  end;
end;

-- The break run lets one group go past the credit limit, to see what the
-- buffer does with it. Liveness is only meaningful with this off.
ruleset i: entry_t do
  rule "lsu breaks the credit rule"
    CREDIT_BREAK & !broken
  ==>
  begin
    broken := true;
    receive((lsu_base + ENTRIES + i) % SEQUENCE);
  end;
end;

rule "lsu takes a credit"
  credits_in_flight > 0
==>
begin
  assert broken | lsu_sent[0] "credit returned for a group that was never sent";
  credits_in_flight := credits_in_flight - 1;
  for i := 0 to ENTRIES - 2 do
    lsu_sent[i] := lsu_sent[i + 1];
  endfor;
  lsu_sent[ENTRIES - 1] := false;
  lsu_base := (lsu_base + 1) % SEQUENCE;
end;

-- Drain

rule "buffer reads the head entry"
  !bus_valid & entry_valid[head % ENTRIES]
==>
begin
  bus_valid := true;
  bus_group := head;
  bus_data := entry_data[head % ENTRIES];
  entry_valid[head % ENTRIES] := false;
  undefine entry_data[head % ENTRIES];
  head := (head + 1) % SEQUENCE;
end;

-- Lanes

ruleset k: lane_t do
  rule "lane issues a load"
    lane_loads[k] < LANE_LOADS
  ==>
  begin
    lane_loads[k] := lane_loads[k] + 1;
  end;

  rule "lane takes the bus group"
    bus_valid & owner(bus_group) = k & lane_loads[k] > 0
  ==>
  begin
    assert bus_group = expected_group(k) "group drained out of order";
    if bus_data != expected_group(k) then
      wrong_data := true;
    endif;
    assert broken | !wrong_data "lane received another group's data";

    if lane_position[k] = LANE_GROUPS - 1 then
      lane_position[k] := 0;
      lane_load[k] := (lane_load[k] + 1) % LOAD_NUMBERS;
      lane_loads[k] := lane_loads[k] - 1;
    else
      lane_position[k] := lane_position[k] + 1;
    endif;

    bus_valid := false;
    undefine bus_group;
    undefine bus_data;
    assert broken | credits_in_flight < ENTRIES "more credits than entries";
    if credits_in_flight < ENTRIES then
      credits_in_flight := credits_in_flight + 1;
    endif;
  end;
end;

-- Properties

invariant "only a credit-breaking group hits an occupied entry"
  broken | !overrun;

invariant "credits and entries add up"
  broken | sent_count() = held_count() + (bus_valid ? 1 : 0) + credits_in_flight;

liveness "buffer and lanes drain"
  broken | (held_count() = 0 & !bus_valid & credits_in_flight = 0
            & forall k: lane_t do lane_loads[k] = 0 endforall);

cover "credit-breaking group dropped" !CREDIT_BREAK | overrun;
cover "credit-breaking group taken as data" !CREDIT_BREAK | (wrong_data & !overrun);
cover "two loads held" held_count() = ENTRIES;
