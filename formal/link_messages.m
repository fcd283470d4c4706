-- =====================================================================
-- link_messages.m      Messages between link, slice, spine and row
-- =====================================================================

-- ---------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------

const
  LINKS        : 2;
  LINK_CREDITS : 2;
  EB_DEPTH     : 2;
  ROW_CREDITS  : 1;
  ANNOUNCE_MAX : 7;
  TAGS         : 2;

  -- Seeded faults, 0 for the design as specified:
  -- 1 spine releases a group when any row of its mask has credit
  -- 2 spine releases a group only when every row has a flit announced
  -- 3 slice loads the sender's credits by pulses as it leaves reset
  FAULT        : 0;

-- ---------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------

type
  link_t     : scalarset(LINKS);
  tag_t      : 0..TAGS-1;
  credit_t   : 0..LINK_CREDITS;
  queue_t    : 0..LINK_CREDITS-1;
  out_t      : 0..EB_DEPTH-1;
  fill_t     : 0..EB_DEPTH;
  row_t      : 0..ROW_CREDITS;
  announce_t : 0..ANNOUNCE_MAX;
  sum_t      : -1..15;
  phase_t    : enum { InReset, Running };

  -- Link flit, its tag undefined for a flit that fails its CRC
  flit_t : record
    bad : boolean;
    tag : tag_t;
  end;

  sender_state : record
    credits  : credit_t;
    next_tag : tag_t;
    closed   : boolean;
  end;

  slice_state : record
    phase     : phase_t;
    occupancy : credit_t;
    head      : tag_t;
    held      : array [out_t] of tag_t;
    held_count: fill_t;
  end;

  row_state : record
    ungranted : row_t;
    expect    : tag_t;
  end;

  -- Pulse channels carry no data, so each is a count of pulses in flight
  wires : record
    link       : array [queue_t] of flit_t;
    link_count : credit_t;
    credit     : credit_t;
    announce   : fill_t;
    release    : fill_t;
    row_credit : row_t;
  end;

-- ---------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------

var
  sender       : array [link_t] of sender_state;
  slice        : array [link_t] of slice_state;
  row          : array [link_t] of row_state;
  wire         : array [link_t] of wires;
  spine_credit : array [link_t] of row_t;
  announced    : array [link_t] of announce_t;
  together     : boolean;
  map_final    : boolean;

function bit(b : boolean) : sum_t;
begin
  return b ? 1 : 0;
end;

-- The output stations carry a released flit to its row without a
-- decision of their own, so the model delivers it with the release.
procedure deliver(r : link_t; tag : tag_t);
begin
  alias rw : row[r] do
    if rw.ungranted = ROW_CREDITS then
      error "flit without a row credit";
    endif;
    assert tag = rw.expect "flit out of order on its row";
    rw.expect := (rw.expect + 1) % TAGS;
    rw.ungranted := rw.ungranted + 1;
  endalias;
end;

-- Rows that share a group with row r, r itself included
function grouped(r : link_t; other : link_t) : boolean;
begin
  return r = other | together;
end;

-- ---------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------

startstate "reset"
begin
  for l : link_t do
    sender[l].credits := LINK_CREDITS;
    sender[l].next_tag := 0;
    sender[l].closed := false;

    slice[l].phase := InReset;
    slice[l].occupancy := 0;
    undefine slice[l].head;
    undefine slice[l].held;
    slice[l].held_count := 0;

    row[l].ungranted := ROW_CREDITS;
    row[l].expect := 0;

    undefine wire[l].link;
    wire[l].link_count := 0;
    wire[l].credit := 0;
    wire[l].announce := 0;
    wire[l].release := 0;
    wire[l].row_credit := 0;

    spine_credit[l] := 0;
    announced[l] := 0;
  endfor;
  together := true;
  map_final := false;
end;

-- ---------------------------------------------------------------------
-- Link partner
-- ---------------------------------------------------------------------

ruleset l : link_t do

  rule "slice leaves reset"
    slice[l].phase = InReset
  ==>
  begin
    slice[l].phase := Running;
    if FAULT = 3 then
      wire[l].credit := LINK_CREDITS;
    endif;
  end;

  -- The sender waits for link_ready, which is the slice leaving reset
  ruleset bad : boolean do
    rule "sender sends a flit"
      slice[l].phase = Running & !sender[l].closed & sender[l].credits > 0
    ==>
    begin
      assert wire[l].link_count < LINK_CREDITS "link channel overflow";
      alias flit : wire[l].link[wire[l].link_count] do
        flit.bad := bad;
        if bad then
          undefine flit.tag;
        else
          flit.tag := sender[l].next_tag;
          sender[l].next_tag := (sender[l].next_tag + 1) % TAGS;
        endif;
      endalias;
      wire[l].link_count := wire[l].link_count + 1;
      sender[l].credits := sender[l].credits - 1;
    end;
  endruleset;

  rule "sender goes idle for good"
    !sender[l].closed
  ==>
  begin
    sender[l].closed := true;
  end;

  rule "sender takes a link credit"
    wire[l].credit > 0
  ==>
  begin
    if sender[l].credits = LINK_CREDITS then
      error "link credit beyond the flits sent";
    endif;
    sender[l].credits := sender[l].credits + 1;
    wire[l].credit := wire[l].credit - 1;
  end;

-- ---------------------------------------------------------------------
-- Slice
-- ---------------------------------------------------------------------

  rule "slice takes a flit"
    wire[l].link_count > 0
  ==>
  var
    flit : flit_t;
  begin
    flit := wire[l].link[0];
    for i : queue_t do
      if i < wire[l].link_count - 1 then
        wire[l].link[i] := wire[l].link[i + 1];
      endif;
    endfor;
    wire[l].link_count := wire[l].link_count - 1;
    undefine wire[l].link[wire[l].link_count];

    alias sl : slice[l] do
      if sl.phase = InReset then
        error "flit while the slice is in reset";
      endif;
      if flit.bad then
        assert wire[l].credit < LINK_CREDITS "link credit channel overflow";
        wire[l].credit := wire[l].credit + 1;
      else
        if sl.occupancy = LINK_CREDITS then
          error "staging overflow";
        endif;
        if sl.occupancy = 0 then
          sl.head := flit.tag;
        else
          assert flit.tag = (sl.head + sl.occupancy) % TAGS "staging write out of order";
        endif;
        sl.occupancy := sl.occupancy + 1;
      endif;
    endalias;
  end;

  -- A staging read moves the flit into the elastic buffer side, which
  -- here also stands for the read register, and returns its credit.
  rule "slice reads and announces a flit"
    slice[l].occupancy > 0 & slice[l].held_count < EB_DEPTH
  ==>
  begin
    alias sl : slice[l] do
      sl.held[sl.held_count] := sl.head;
      sl.held_count := sl.held_count + 1;
      sl.occupancy := sl.occupancy - 1;
      if sl.occupancy = 0 then
        undefine sl.head;
      else
        sl.head := (sl.head + 1) % TAGS;
      endif;
    endalias;
    assert wire[l].credit < LINK_CREDITS "link credit channel overflow";
    wire[l].credit := wire[l].credit + 1;
    wire[l].announce := wire[l].announce + 1;
  end;

  rule "slice takes a release"
    wire[l].release > 0
  ==>
  begin
    wire[l].release := wire[l].release - 1;
    alias sl : slice[l] do
      if sl.held_count = 0 then
        error "release of an unannounced flit";
      endif;
      deliver(l, sl.held[0]);
      for i : out_t do
        if i < sl.held_count - 1 then
          sl.held[i] := sl.held[i + 1];
        endif;
      endfor;
      sl.held_count := sl.held_count - 1;
      undefine sl.held[sl.held_count];
    endalias;
  end;

-- ---------------------------------------------------------------------
-- Spine
-- ---------------------------------------------------------------------

  rule "spine takes an announce"
    wire[l].announce > 0
  ==>
  begin
    if announced[l] = ANNOUNCE_MAX then
      error "announced count overflow";
    endif;
    announced[l] := announced[l] + 1;
    wire[l].announce := wire[l].announce - 1;
  end;

  -- The slice's east register forwards each row_credit pulse unchanged,
  -- so the model sends it straight to the spine.
  rule "spine takes a row credit"
    wire[l].row_credit > 0
  ==>
  begin
    if slice[l].phase = InReset then
      error "row credit while the slice is in reset";
    endif;
    if spine_credit[l] = ROW_CREDITS then
      error "row credit count overflow";
    endif;
    spine_credit[l] := spine_credit[l] + 1;
    wire[l].row_credit := wire[l].row_credit - 1;
  end;

  -- Row l stands for its group, so a shared group is offered twice
  rule "spine releases a group"
    (exists r : link_t do grouped(l, r) & announced[r] > 0 end) &
    (FAULT = 1 ->
       exists r : link_t do grouped(l, r) & spine_credit[r] > 0 end) &
    (FAULT != 1 ->
       forall r : link_t do grouped(l, r) -> spine_credit[r] > 0 end) &
    (FAULT = 2 ->
       forall r : link_t do grouped(l, r) -> announced[r] > 0 end)
  ==>
  begin
    for r : link_t do
      if grouped(l, r) & announced[r] > 0 then
        if spine_credit[r] = 0 then
          error "release without row credit";
        endif;
        spine_credit[r] := spine_credit[r] - 1;
        announced[r] := announced[r] - 1;
        wire[r].release := wire[r].release + 1;
      endif;
    endfor;
  end;

-- ---------------------------------------------------------------------
-- Row
-- ---------------------------------------------------------------------

  -- The row waits for row_ready, which is the slice leaving reset
  rule "row grants a credit"
    slice[l].phase = Running & row[l].ungranted > 0
  ==>
  begin
    row[l].ungranted := row[l].ungranted - 1;
    wire[l].row_credit := wire[l].row_credit + 1;
  end;

endruleset;

-- ---------------------------------------------------------------------
-- Group map
-- ---------------------------------------------------------------------

rule "GROUP_MAP write"
  !map_final
==>
begin
  together := !together;
end;

rule "last GROUP_MAP write"
  !map_final
==>
begin
  map_final := true;
end;

-- ---------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------

invariant "link credits conserved"
  forall l : link_t do
    sender[l].credits + wire[l].link_count + slice[l].occupancy +
    wire[l].credit = LINK_CREDITS
  end;

invariant "row credits conserved"
  forall r : link_t do
    row[r].ungranted + wire[r].row_credit + spine_credit[r] +
    wire[r].release = ROW_CREDITS
  end;

invariant "announced flits match the held flits"
  forall l : link_t do
    slice[l].held_count = wire[l].announce + announced[l] + wire[l].release
  end;

-- Deadlock is checked as a state with no rule enabled. Links go idle and
-- the group map settles for good, so a flit that is stuck while others
-- move also leads to such a state. A drained tile rests here instead.
rule "drained tile at rest"
  map_final &
  forall l : link_t do
    sender[l].closed & sender[l].credits = LINK_CREDITS &
    slice[l].held_count = 0 & row[l].ungranted = 0
  end
==>
begin
end;

cover "one row of a shared group out of credit"
  together &
  exists a : link_t do exists b : link_t do
    a != b & announced[a] > 0 & spine_credit[b] = 0
  end end;
