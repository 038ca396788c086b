-- Lane issue pipeline, group scoreboard, load writes and mask streams, cycle by cycle

const
  REGS: 2;                 -- v0 in bank 0, v1 in bank 1
  GROUPS: 2;
  ELEMENTS: 2;
  SLOTS: 1;
  IDS: 3;                  -- operations in the lane, the offered one included
  NIBBLES: 2;              -- mask buffer entries
  OLD: IDS;                -- writer of a value whose operation has retired
  SCALAR: REGS;
  NONE: REGS;
  WRITE_CYCLE: 5;          -- IS 1, RD 2, SC 3, EX 4, WR 5
  AGE_LIMIT: 8;
  STALL_LIMIT: 4;          -- idle cycles with loads on offer that count as a deadlock
  ALU_CHOICES: 2 * REGS * REGS * (REGS + 1);
  PATTERNS: 3;
  CMP_CHOICES: 2 * PATTERNS;           -- compares read v1 against x
  LOAD_CHOICES: 2 * REGS;
  CHOICES: ALU_CHOICES + CMP_CHOICES + LOAD_CHOICES;

type
  reg_t: 0..REGS-1;
  source_t: 0..REGS;
  group_t: 0..GROUPS-1;
  element_t: 0..ELEMENTS-1;
  id_t: 0..IDS-1;
  writer_t: 0..IDS;
  kind_t: enum {ALU, CMP, LOAD};
  bits_t: array [element_t] of boolean;
  pattern_t: 0..2;         -- no element, element 0 only, both elements

  op_t: record
    kind: kind_t;
    vd: reg_t;
    vs1: reg_t;
    vs2: source_t;
    masked: boolean;
    active: array [group_t] of bits_t;
    flags: array [group_t] of bits_t;
    issued: 0..GROUPS;
    arrived: 0..GROUPS;
    finished: 0..GROUPS;
    done: boolean;
    age: 0..AGE_LIMIT;
  end;

  read_t: record
    valid: boolean;
    op: id_t;
    group: group_t;
    first: source_t;
    second: source_t;
    final: boolean;
  end;

  scan_t: record
    valid: boolean;
    op: id_t;
    group: group_t;
    remaining: bits_t;
  end;

  beat_t: record
    valid: boolean;
    op: id_t;
    group: group_t;
    elements: bits_t;
    last: boolean;
  end;

  nibble_t: record
    op: id_t;
    group: group_t;
    bits: bits_t;
  end;

var
  -- operations in order
  ops: array [id_t] of op_t;
  head: id_t;
  tail: id_t;
  live: 0..IDS;
  offered: boolean;
  arch_mask: array [group_t] of bits_t;

  -- register file and scoreboard
  regs: array [reg_t] of array [group_t] of array [element_t] of writer_t;
  pending: array [reg_t] of array [group_t] of boolean;

  -- pipeline
  op_ready: boolean;
  issue_valid: boolean;
  issue_op: id_t;
  issue_group: group_t;
  issue_second: boolean;
  rd: read_t;
  sc: scan_t;
  ex: beat_t;
  wr: beat_t;

  -- load holding register
  hold_valid: boolean;
  hold_op: id_t;
  hold_group: group_t;

  -- flag_ register towards the top
  flag_valid: boolean;
  flag_op: id_t;
  flag_group: group_t;
  flag_bits: bits_t;

  -- mask stream
  nibbles: array [0..NIBBLES-1] of nibble_t;
  nibble_count: 0..NIBBLES;
  top_mask: array [group_t] of bits_t;
  top_pending: array [group_t] of boolean;
  stream_op: id_t;
  stream_group: group_t;

  -- cycles without progress while the load buffer offers every group
  stalled: 0..STALL_LIMIT;

-- Helpers

function age(id: id_t): 0..IDS-1;
begin
  return (id + IDS - head) % IDS;
end;

function bank(r: reg_t): 0..1;
begin
  return r % 2;
end;

function count_bits(b: bits_t): 0..ELEMENTS;
var total: 0..ELEMENTS;
begin
  total := 0;
  for e: element_t do
    if b[e] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function beats(b: bits_t): 1..ELEMENTS;
var n: 0..ELEMENTS;
begin
  n := count_bits(b);
  if n <= SLOTS then
    return 1;
  endif;
  return (n + SLOTS - 1) / SLOTS;
end;

function writes_vector(id: id_t): boolean;
begin
  return ops[id].kind != CMP;
end;

function reads_vs1(id: id_t): boolean;
begin
  return ops[id].kind != LOAD;
end;

function reads_vs2(id: id_t): boolean;
begin
  return ops[id].kind != LOAD & ops[id].vs2 != SCALAR;
end;

function conflict(id: id_t): boolean;
begin
  return reads_vs1(id) & reads_vs2(id) & bank(ops[id].vs1) = bank(ops[id].vs2);
end;

-- Latest earlier operation in order that writes this element.
function expected_writer(id: id_t; r: reg_t; g: group_t; e: element_t): writer_t;
var older: id_t; latest: writer_t;
begin
  latest := OLD;
  for a := 0 to IDS - 1 do
    if a < age(id) then
      older := (head + a) % IDS;
      if writes_vector(older) & ops[older].vd = r & ops[older].active[g][e] then
        latest := older;
      endif;
    endif;
  endfor;
  return latest;
end;

function group_blocked(id: id_t; g: group_t): boolean;
begin
  if reads_vs1(id) & pending[ops[id].vs1][g] then
    return true;
  endif;
  if reads_vs2(id) & pending[ops[id].vs2][g] then
    return true;
  endif;
  if writes_vector(id) & pending[ops[id].vd][g] then
    return true;
  endif;
  return false;
end;

function scan_frees(): boolean;
begin
  return !sc.valid | count_bits(sc.remaining) <= SLOTS;
end;

function read_moves(): boolean;
begin
  return !rd.valid | !rd.final | scan_frees();
end;

-- A load group reads nothing, so it issues without a slot in RD.
function issue_possible(): boolean;
begin
  if !issue_valid | nibble_count = 0 then
    return false;
  endif;
  if ops[issue_op].kind != LOAD & !read_moves() then
    return false;
  endif;
  return !group_blocked(issue_op, issue_group);
end;

function write_bank_busy(b: 0..1): boolean;
begin
  return wr.valid & ops[wr.op].kind = ALU & bank(ops[wr.op].vd) = b & count_bits(wr.elements) > 0;
end;

-- The held load group is written this cycle.
function hold_writes(): boolean;
begin
  return hold_valid & count_bits(ops[hold_op].active[hold_group]) > 0 & !write_bank_busy(bank(ops[hold_op].vd));
end;

-- Pending bit that is certain to clear at the end of this cycle.
function clears_now(r: reg_t; g: group_t): boolean;
begin
  if wr.valid & wr.last & wr.group = g & ops[wr.op].kind = ALU & ops[wr.op].vd = r then
    return true;
  endif;
  if hold_writes() & hold_group = g & ops[hold_op].vd = r then
    return true;
  endif;
  return false;
end;

function free_for_group0(id: id_t; r: reg_t): boolean;
begin
  return !pending[r][0] | clears_now(r, 0);
end;

-- Group 0 of the offered op reaches the scanner with no stall if it issues in the next cycle.
function scan_path_clear(id: id_t): boolean;
var free: 0..16; enter: 0..16;
begin
  free := 0;
  if sc.valid then
    free := beats(sc.remaining);
  endif;
  if rd.valid & rd.final then
    enter := (free > 1) ? free : 1;
    if enter > 2 then
      return false;
    endif;
    free := enter + beats(ops[rd.op].active[rd.group]);
  endif;
  if issue_valid & ops[issue_op].kind != LOAD then
    enter := (free > 2) ? free : 2;
    if enter > 2 then
      return false;
    endif;
    free := enter + beats(ops[issue_op].active[issue_group]);
  endif;
  return free <= (conflict(id) ? 4 : 3);
end;

function nibble_waiting(id: id_t): boolean;
begin
  for i := 0 to NIBBLES - 1 do
    if i < nibble_count then
      if nibbles[i].op = id & nibbles[i].group = 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function compare_outstanding(): boolean;
var id: id_t;
begin
  for a := 0 to IDS - 1 do
    if a < live then
      id := (head + a) % IDS;
      if ops[id].kind = CMP & !ops[id].done then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- op_ready for the next cycle, from the state at its start
function next_op_ready(): boolean;
var id: id_t;
begin
  if !offered then
    return false;
  endif;
  id := tail;

  if ops[id].kind = CMP & compare_outstanding() then
    return false;
  endif;

  if issue_valid then
    if issue_group != GROUPS - 1 | (conflict(issue_op) & !issue_second) | !issue_possible() then
      return false;
    endif;
  endif;

  if reads_vs1(id) & !free_for_group0(id, ops[id].vs1) then
    return false;
  endif;
  if reads_vs2(id) & !free_for_group0(id, ops[id].vs2) then
    return false;
  endif;
  if writes_vector(id) & !free_for_group0(id, ops[id].vd) then
    return false;
  endif;

  return nibble_waiting(id) & scan_path_clear(id);
end;

procedure clear_op(id: id_t);
begin
  undefine ops[id];
end;

procedure write_element(id: id_t; r: reg_t; g: group_t; e: element_t);
var previous: writer_t;
begin
  previous := regs[r][g][e];
  assert previous = OLD | age(previous) < age(id) "writes to a group out of order";
  regs[r][g][e] := id;
end;

procedure check_read(id: id_t; r: reg_t; g: group_t; written_now: array [reg_t] of array [group_t] of boolean);
begin
  assert !written_now[r][g] "row read in the cycle it is written";
  for e: element_t do
    if ops[id].active[g][e] then
      assert regs[r][g][e] = expected_writer(id, r, g, e) "read returned a stale or early value";
    endif;
  endfor;
end;

procedure retire();
var id: id_t;
begin
  while live > 0 & ops[head].done do
    id := head;
    for r: reg_t do
      for g: group_t do
        for e: element_t do
          if regs[r][g][e] = id then
            regs[r][g][e] := OLD;
          endif;
        endfor;
      endfor;
    endfor;
    clear_op(id);
    head := (head + 1) % IDS;
    live := live - 1;
  endwhile;
end;

startstate
begin
  for i: id_t do
    undefine ops[i];
  endfor;
  head := 0;
  tail := 0;
  live := 0;
  offered := false;
  for g: group_t do
    for e: element_t do
      arch_mask[g][e] := false;
      top_mask[g][e] := false;
    endfor;
    top_pending[g] := false;
  endfor;
  for r: reg_t do
    for g: group_t do
      pending[r][g] := false;
      for e: element_t do
        regs[r][g][e] := OLD;
      endfor;
    endfor;
  endfor;
  op_ready := false;
  issue_valid := false;
  undefine issue_op;
  undefine issue_group;
  undefine issue_second;
  undefine rd;
  rd.valid := false;
  undefine sc;
  sc.valid := false;
  undefine ex;
  ex.valid := false;
  undefine wr;
  wr.valid := false;
  hold_valid := false;
  undefine hold_op;
  undefine hold_group;
  flag_valid := false;
  undefine flag_op;
  undefine flag_group;
  undefine flag_bits;
  undefine nibbles;
  nibble_count := 0;
  stream_op := 0;
  stream_group := 0;
  stalled := 0;
end;

-- One clock cycle. The ruleset picks what the environment does in it: the
-- operation that the top starts to offer and whether the load buffer offers
-- the next load group.

ruleset choice: 0..CHOICES; load_offered: boolean do
  rule "cycle"
    choice = CHOICES | (!offered & live < IDS)
==>
  var
    transfer: boolean;
    issue_go: boolean;
    group_done: boolean;
    scan_frees_now: boolean;
    rd_moves_now: boolean;
    hold_write: boolean;
    written: array [reg_t] of array [group_t] of boolean;
    next_ex: beat_t;
    next_rd: read_t;
    id: id_t;
    g: group_t;
    pick: element_t;
    found: boolean;
    nibble: bits_t;
    send: boolean;
    forwarded: boolean;
    load_op: id_t;
    load_found: boolean;
    progress: boolean;
    kind: kind_t;
    vd: reg_t;
    vs1: reg_t;
    vs2: source_t;
    masked: boolean;
    pattern0: pattern_t;
    pattern1: pattern_t;
    index: 0..CHOICES;
  begin
    -- decisions from the state at the start of the cycle
    transfer := offered & op_ready;
    issue_go := issue_possible();
    scan_frees_now := scan_frees();
    rd_moves_now := read_moves();
    hold_write := hold_writes();
    progress := issue_go | wr.valid | ex.valid | sc.valid | hold_valid | flag_valid;

    if issue_valid & issue_group = 0 & !issue_second & ops[issue_op].age = 1 then
      assert issue_go "op_ready was high but group 0 did not issue in the next cycle";
    endif;

    for r: reg_t do
      for gg: group_t do
        written[r][gg] := false;
      endfor;
    endfor;

    -- write-back
    if wr.valid then
      id := wr.op;
      g := wr.group;
      if ops[id].kind = ALU then
        for e: element_t do
          if wr.elements[e] then
            write_element(id, ops[id].vd, g, e);
            written[ops[id].vd][g] := true;
          endif;
        endfor;
        if wr.last & count_bits(ops[id].active[g]) > 0 then
          assert pending[ops[id].vd][g] "last write to a group that was not pending";
          pending[ops[id].vd][g] := false;
        endif;
      endif;

      if wr.last & g = 0 & ops[id].kind != LOAD then
        assert ops[id].age <= WRITE_CYCLE
                             + (count_bits(ops[id].active[0]) > SLOTS ? 1 : 0)
                             + (conflict(id) ? 1 : 0)
               "first group written later than the bound";
      endif;

      if wr.last then
        ops[id].finished := ops[id].finished + 1;
        if ops[id].kind = ALU & ops[id].finished = GROUPS then
          ops[id].done := true;
        endif;
      endif;
    endif;

    -- load write, which gives way to the ALU on the bank write port
    if hold_valid then
      id := hold_op;
      g := hold_group;
      if count_bits(ops[id].active[g]) = 0 | hold_write then
        if hold_write then
          assert !write_bank_busy(bank(ops[id].vd)) "two writes on one bank port";
          for e: element_t do
            if ops[id].active[g][e] then
              write_element(id, ops[id].vd, g, e);
            endif;
          endfor;
          written[ops[id].vd][g] := true;
          assert pending[ops[id].vd][g] "load wrote a group that was not pending";
          pending[ops[id].vd][g] := false;
        endif;
        ops[id].finished := ops[id].finished + 1;
        if ops[id].finished = GROUPS then
          ops[id].done := true;
        endif;
        hold_valid := false;
        undefine hold_op;
        undefine hold_group;
      endif;
    endif;

    -- register reads
    if rd.valid then
      if rd.first != NONE then
        check_read(rd.op, rd.first, rd.group, written);
      endif;
      if rd.second != NONE then
        check_read(rd.op, rd.second, rd.group, written);
      endif;
    endif;

    -- flags reach the top's mask register
    if flag_valid then
      assert top_pending[flag_group] "flag beat for a group that no compare owes";
      top_mask[flag_group] := flag_bits;
      top_pending[flag_group] := false;
      ops[flag_op].arrived := ops[flag_op].arrived + 1;
      if ops[flag_op].arrived = GROUPS then
        ops[flag_op].done := true;
      endif;
    endif;
    flag_valid := false;
    undefine flag_op;
    undefine flag_group;
    undefine flag_bits;
    if wr.valid & wr.last & ops[wr.op].kind = CMP then
      flag_valid := true;
      flag_op := wr.op;
      flag_group := wr.group;
      flag_bits := ops[wr.op].flags[wr.group];
    endif;

    -- pipeline: EX to WR, scanner to EX
    wr := ex;
    undefine next_ex;
    next_ex.valid := false;
    if sc.valid then
      next_ex.valid := true;
      next_ex.op := sc.op;
      next_ex.group := sc.group;
      for e: element_t do
        next_ex.elements[e] := false;
      endfor;
      found := false;
      for e: element_t do
        if !found & sc.remaining[e] then
          found := true;
          next_ex.elements[e] := true;
          sc.remaining[e] := false;
        endif;
      endfor;
      next_ex.last := count_bits(sc.remaining) = 0;
      if next_ex.last then
        undefine sc;
        sc.valid := false;
      endif;
    endif;
    ex := next_ex;
    if !wr.valid then
      undefine wr;
      wr.valid := false;
    endif;
    if !ex.valid then
      undefine ex;
      ex.valid := false;
    endif;

    -- RD to the scanner
    if rd.valid & rd_moves_now then
      if rd.final then
        assert !sc.valid "scanner overrun";
        sc.valid := true;
        sc.op := rd.op;
        sc.group := rd.group;
        sc.remaining := ops[rd.op].active[rd.group];
      endif;
      undefine rd;
      rd.valid := false;
    endif;

    -- issue
    if issue_go then
      id := issue_op;
      g := issue_group;
      assert nibbles[0].op = id & nibbles[0].group = g "mask nibble for another group";
      assert nibbles[0].bits = ops[id].active[g] "mask nibble differs from the mask register";

      undefine next_rd;
      next_rd.valid := true;
      next_rd.op := id;
      next_rd.group := g;
      next_rd.first := NONE;
      next_rd.second := NONE;
      group_done := true;
      if conflict(id) then
        if issue_second then
          next_rd.first := ops[id].vs2;
        else
          next_rd.first := ops[id].vs1;
          group_done := false;
        endif;
      else
        if reads_vs1(id) then
          next_rd.first := ops[id].vs1;
        endif;
        if reads_vs2(id) then
          next_rd.second := ops[id].vs2;
        endif;
      endif;
      next_rd.final := group_done;
      if ops[id].kind != LOAD then
        rd := next_rd;
      endif;

      if group_done then
        if writes_vector(id) & count_bits(ops[id].active[g]) > 0 then
          pending[ops[id].vd][g] := true;
        endif;
        ops[id].issued := ops[id].issued + 1;
        for i := 0 to NIBBLES - 2 do
          nibbles[i] := nibbles[i + 1];
        endfor;
        undefine nibbles[NIBBLES - 1];
        nibble_count := nibble_count - 1;
        issue_second := false;
        if g = GROUPS - 1 then
          issue_valid := false;
          undefine issue_op;
          undefine issue_group;
          undefine issue_second;
        else
          issue_group := g + 1;
        endif;
      else
        issue_second := true;
      endif;
    endif;

    -- transfer on op_
    if transfer then
      assert !issue_valid "op_ready was high while the issue stage was busy";
      issue_valid := true;
      issue_op := tail;
      issue_group := 0;
      issue_second := false;
      ops[tail].age := 0;
      tail := (tail + 1) % IDS;
      live := live + 1;
      offered := false;
    endif;

    -- load group on load_, taken only for a group that its load has issued
    if load_offered & !hold_valid then
      load_found := false;
      for a := 0 to IDS - 1 do
        if !load_found & a < live then
          id := (head + a) % IDS;
          if ops[id].kind = LOAD & ops[id].arrived < GROUPS then
            load_found := true;
            load_op := id;
          endif;
        endif;
      endfor;
      if load_found then
        if ops[load_op].arrived < ops[load_op].issued then
          hold_valid := true;
          hold_op := load_op;
          hold_group := ops[load_op].arrived;
          ops[load_op].arrived := ops[load_op].arrived + 1;
        endif;
      endif;
    endif;

    -- mask stream
    if nibble_count < NIBBLES & (stream_op != tail | offered) then
      id := stream_op;
      g := stream_group;
      send := true;
      forwarded := false;
      if !ops[id].masked then
        for e: element_t do
          nibble[e] := true;
        endfor;
      elsif top_pending[g] then
        send := false;
      else
        nibble := top_mask[g];
      endif;

      -- A compare's nibble waits while its mask group is still owed by an
      -- earlier compare. Sending it would set a pending bit that the earlier
      -- flags then clear, and a later masked op would read the old flags.
      if ops[id].kind = CMP & top_pending[g] then
        send := false;
      endif;
      if send then
        progress := true;
        nibbles[nibble_count].op := id;
        nibbles[nibble_count].group := g;
        nibbles[nibble_count].bits := nibble;
        nibble_count := nibble_count + 1;
        if ops[id].kind = CMP then
          top_pending[g] := true;
        endif;
        if g = GROUPS - 1 then
          stream_op := (stream_op + 1) % IDS;
          stream_group := 0;
        else
          stream_group := g + 1;
        endif;
      endif;
    endif;

    -- operation offered on op_
    if choice != CHOICES then
      vd := 0;
      vs1 := 0;
      vs2 := SCALAR;
      pattern0 := 0;
      pattern1 := 0;
      if choice < ALU_CHOICES then
        kind := ALU;
        masked := choice / (ALU_CHOICES / 2) = 1;
        vd := (choice / (REGS * (REGS + 1))) % REGS;
        vs1 := (choice / (REGS + 1)) % REGS;
        vs2 := choice % (REGS + 1);
      elsif choice < ALU_CHOICES + CMP_CHOICES then
        kind := CMP;
        index := choice - ALU_CHOICES;
        masked := index / PATTERNS = 1;
        vs1 := 1;
        pattern0 := (index % PATTERNS + 2) % 3;
        pattern1 := (index % PATTERNS) % 3;
      else
        kind := LOAD;
        index := choice - ALU_CHOICES - CMP_CHOICES;
        masked := index / REGS = 1;
        vd := index % REGS;
      endif;

      id := tail;
      undefine ops[id];
      ops[id].kind := kind;
      ops[id].vd := vd;
      ops[id].vs1 := vs1;
      ops[id].vs2 := vs2;
      ops[id].masked := masked;
      for gg: group_t do
        for e: element_t do
          ops[id].active[gg][e] := !masked | arch_mask[gg][e];
        endfor;
      endfor;
      ops[id].issued := 0;
      ops[id].arrived := 0;
      ops[id].finished := 0;
      ops[id].done := false;
      if kind = CMP then
        for gg: group_t do
          for e: element_t do
            ops[id].flags[gg][e] := ops[id].active[gg][e]
                                    & (((gg = 0 ? pattern0 : pattern1) = 2) | ((gg = 0 ? pattern0 : pattern1) = 1 & e = 0));
            arch_mask[gg][e] := ops[id].flags[gg][e];
          endfor;
        endfor;
      endif;
      offered := true;
    endif;

    -- first-write age
    for i: id_t do
      if !isundefined(ops[i].age) then
        if ops[i].finished > 0 | (ops[i].kind = LOAD & ops[i].issued > 0) then
          undefine ops[i].age;
        elsif ops[i].age < AGE_LIMIT then
          ops[i].age := ops[i].age + 1;
        endif;
      endif;
    endfor;

    -- progress watchdog
    if (live = 0 & !offered) | progress | transfer then
      stalled := 0;
    elsif load_offered then
      assert stalled < STALL_LIMIT "no progress although every input is offered";
      stalled := stalled + 1;
    endif;

    retire();
    op_ready := next_op_ready();
  end;
end;

-- Properties

invariant "one writer for each pending group"
  forall r: reg_t do forall g: group_t do
    pending[r][g] -> exists a: 0..IDS-1 do
      a < live & ops[(head + a) % IDS].kind != CMP & ops[(head + a) % IDS].vd = r
    endexists
  endforall endforall;

cover "dense group written" exists i: id_t do !isundefined(ops[i].kind) & ops[i].kind = ALU & ops[i].done & count_bits(ops[i].active[0]) = 2 endexists;
cover "compare flags forwarded into a stream" exists g: group_t do top_pending[g] & flag_valid & nibble_count < NIBBLES endexists;
cover "load waits for the ALU write" hold_valid & !hold_writes() & count_bits(ops[hold_op].active[hold_group]) > 0;
cover "three operations in the lane" live = IDS;
