-- =====================================================================
-- release_pipeline.m   Cycle model of staging reads and group release
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  EB_DEPTH     : 2;
  LINK_CREDITS : 5;
  ROW_CREDITS  : 5;
  ANNOUNCE_MAX : 7;
  TAGS         : 4;
  SETTLE       : 6;

  -- Seeded faults, 0 for the design as specified:
  -- 1 spine decides on its registered counts, one cycle late
  -- 2 read rule ignores the pop of the present edge
  -- 3 read rule counts elastic buffer entries only
  -- 4 row grants one credit fewer than ROW_CREDITS
  FAULT        : 0;
  GRANTED      : FAULT = 4 ? ROW_CREDITS - 1 : ROW_CREDITS;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  tag_t      : 0..TAGS-1;
  link_t     : 0..LINK_CREDITS;
  entry_t    : 0..EB_DEPTH-1;
  fill_t     : 0..EB_DEPTH;
  row_t      : 0..ROW_CREDITS;
  announce_t : 0..ANNOUNCE_MAX;
  sum_t      : -1..15;
  input_t    : enum { Idle, Good, Bad };

  -- A flit position, its tag undefined while empty
  slot_t : record
    full : boolean;
    tag  : tag_t;
  end;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  -- Link partner and west pipeline
  credits      : link_t;
  next_tag     : tag_t;
  front        : input_t;
  front_tag    : tag_t;

  -- Staging buffer and link credit return
  occupancy    : link_t;
  head         : tag_t;
  pending      : link_t;
  credit_pulse : boolean;

  -- Read side
  sampled      : slot_t;
  announce     : boolean;
  read_reg     : slot_t;
  eb           : array [entry_t] of slot_t;
  eb_count     : fill_t;
  station1     : slot_t;
  station2     : slot_t;

  -- Row and the east credit register
  expect       : tag_t;
  ungranted    : row_t;
  credit_reg   : boolean;
  east         : boolean;

  -- Spine, for this row
  spine_credit : row_t;
  announced    : announce_t;
  release      : boolean;
  together     : boolean;

  -- Cycles since the rows last held back a credit
  calm         : 0..SETTLE;

procedure empty(var slot : slot_t);
begin
  slot.full := false;
  undefine slot.tag;
end;

procedure fill(var slot : slot_t; tag : tag_t);
begin
  slot.full := true;
  slot.tag := tag;
end;

function bit(b : boolean) : sum_t;
begin
  return b ? 1 : 0;
end;

-- Read rule, combinational from the release register
function reads() : boolean;
var
  outstanding : sum_t;
  room        : boolean;
begin
  outstanding := bit(sampled.full) + bit(read_reg.full) + eb_count;
  if FAULT = 2 then
    room := outstanding + 1 <= EB_DEPTH;
  elsif FAULT = 3 then
    room := eb_count - bit(release) + 1 <= EB_DEPTH;
  else
    room := outstanding - bit(release) + 1 <= EB_DEPTH;
  endif;
  return occupancy > 0 & room;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  credits := LINK_CREDITS;
  next_tag := 0;
  front := Idle;
  undefine front_tag;

  occupancy := 0;
  undefine head;
  pending := 0;
  credit_pulse := false;

  empty(sampled);
  announce := false;
  empty(read_reg);
  for i : entry_t do
    empty(eb[i]);
  endfor;
  eb_count := 0;
  empty(station1);
  empty(station2);

  expect := 0;
  ungranted := GRANTED;
  credit_reg := false;
  east := false;

  spine_credit := 0;
  announced := 0;
  release := false;
  together := true;

  calm := 0;
end;

-- ---------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------

-- The other row of the group is reduced to the one bit that the spine
-- takes from it, whether it has a credit in this cycle, and the model
-- picks that bit freely. A GROUP_MAP write (remap) moves the row between
-- the shared group and a group of its own.
ruleset input : input_t; grant : boolean; partner : boolean; remap : boolean do
rule "clock edge"
  (input = Idle | credits > 0) &
  (!grant | ungranted + bit(station2.full) > 0)
==>
var
  credit_seen   : sum_t;
  announce_seen : sum_t;
  decide        : boolean;
  pop           : boolean;
  bypass        : boolean;
  read          : boolean;
  stall         : boolean;
  count         : sum_t;
  free          : sum_t;
  next_station1 : slot_t;
  next_eb       : array [entry_t] of slot_t;
  next_eb_count : fill_t;
begin

  -- Spine release decision
  if FAULT = 1 then
    credit_seen := spine_credit;
    announce_seen := announced;
  else
    credit_seen := spine_credit + bit(east);
    announce_seen := announced + bit(announce);
  endif;
  decide := credit_seen > 0 & (partner | !together) & announce_seen > 0;

  -- Read rule
  pop := release;
  read := reads();

  -- Elastic buffer and first output station
  next_eb := eb;
  next_eb_count := eb_count;
  empty(next_station1);
  bypass := false;
  if pop then
    if eb_count > 0 then
      next_station1 := eb[0];
      for i : entry_t do
        if i < EB_DEPTH - 1 then
          next_eb[i] := eb[i + 1];
        endif;
      endfor;
      empty(next_eb[EB_DEPTH - 1]);
      next_eb_count := eb_count - 1;
    elsif read_reg.full then
      next_station1 := read_reg;
      bypass := true;
    else
      error "release of an unannounced flit";
    endif;
  endif;
  if read_reg.full & !bypass then
    if next_eb_count = EB_DEPTH then
      error "elastic buffer overflow";
    endif;
    next_eb[next_eb_count] := read_reg;
    next_eb_count := next_eb_count + 1;
  endif;

  -- Row samples the east pins
  free := ungranted;
  if station2.full then
    assert station2.tag = expect "flit out of order on its row";
    expect := (expect + 1) % TAGS;
    free := free + 1;
  endif;
  stall := !grant & free > 0 | together & !partner;
  if grant then
    free := free - 1;
  endif;

  -- Spine counts
  count := spine_credit + bit(east) - bit(decide);
  assert count >= 0 "release without row credit";
  assert count <= ROW_CREDITS "row credit count overflow";
  spine_credit := count;
  count := announced + bit(announce) - bit(decide);
  assert count >= 0 "release of an unannounced flit";
  assert count <= ANNOUNCE_MAX "announced count overflow";
  announced := count;

  -- Row credit loop registers
  east := credit_reg;
  credit_reg := grant;
  ungranted := free;

  -- Output stations and release register
  station2 := station1;
  station1 := next_station1;
  eb := next_eb;
  eb_count := next_eb_count;
  release := decide;

  -- Read register, macro read sample and announce register
  read_reg := sampled;
  if read then
    fill(sampled, head);
  else
    empty(sampled);
  endif;
  announce := read;

  -- Staging write and occupancy
  count := occupancy - bit(read);
  if front = Good then
    if occupancy > 0 then
      assert front_tag = (head + occupancy) % TAGS "staging write out of order";
    endif;
    count := count + 1;
    assert count <= LINK_CREDITS "staging overflow";
  endif;
  if count = 0 then
    undefine head;
  elsif occupancy = 0 then
    head := front_tag;
  elsif read then
    head := (head + 1) % TAGS;
  endif;
  occupancy := count;

  -- Link credit return, one pulse a cycle
  count := credits + bit(credit_pulse) - bit(input != Idle);
  assert count <= LINK_CREDITS "link credit beyond the flits sent";
  credits := count;
  count := pending + bit(read) + bit(front = Bad) - bit(pending > 0);
  assert count <= LINK_CREDITS "link credit queue overflow";
  credit_pulse := pending > 0;
  pending := count;

  -- Link partner
  front := input;
  if input = Good then
    front_tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
  else
    undefine front_tag;
  endif;

  -- Group map write, seen by decisions after this edge
  if remap then
    together := !together;
  endif;

  if stall then
    calm := 0;
  elsif calm < SETTLE then
    calm := calm + 1;
  endif;
end;
endruleset;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "link credits conserved"
  credits + bit(front != Idle) + occupancy + pending + bit(credit_pulse)
    = LINK_CREDITS;

invariant "row credits conserved"
  ungranted + bit(credit_reg) + bit(east) + spine_credit + bit(release) +
  bit(station1.full) + bit(station2.full) = GRANTED;

invariant "announced flits match the read side"
  bit(sampled.full) + bit(read_reg.full) + eb_count =
  announced + bit(announce) + bit(release);

-- The rate check applies once every row of the group has returned each
-- credit it could for SETTLE cycles in a row.
invariant "one flit a cycle sustained"
  calm = SETTLE & occupancy > 0 -> reads();

liveness "every flit drains"
  credits = LINK_CREDITS & occupancy = 0 & !sampled.full & !read_reg.full &
  eb_count = 0 & !station1.full & !station2.full;

cover "rate check in force with a full read side"
  calm = SETTLE & occupancy > 0 & sampled.full & read_reg.full;

cover "elastic buffer full"
  eb_count = EB_DEPTH;
