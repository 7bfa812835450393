-- ===========================================================================
-- tag_protocol.m : L2 request and fill tags across core reset
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------

const
  SLOTS        : 2;
  LINES        : 2;
  REGIONS      : 3;
  LINE_PIPE    : 2;
  RECORD_QUEUE : 4;
  RESETS       : 2;

  -- Both are false in the checked model. Each one set alone breaks an
  -- integration rule of the L2 and must give a counterexample.
  L2_LATE_OLD_LINES : false;
  L2_DUPLICATES     : false;

type
  slot_t   : 0..SLOTS-1;
  line_t   : 0..LINES-1;
  region_t : scalarset(REGIONS);
  phase_t  : enum { IN_RESET, SWEEP, RUNNING };

  slot_state : record
    in_use      : boolean;
    region      : region_t;
    missed      : line_t;
    issued      : 0..LINES;
    outstanding : array[line_t] of boolean;
    counted     : array[line_t] of boolean;
    in_flight   : 0..LINES;
  end;

  -- A line held by the L2 carries the region whose data it holds.
  l2_line : record
    held   : boolean;
    region : region_t;
  end;

  pipe_line : record
    slot   : slot_t;
    line   : line_t;
    region : region_t;
  end;

  pipe_record : record
    slot   : slot_t;
    region : region_t;
  end;

var
  phase        : phase_t;
  resets_left  : 0..RESETS;

  -- Region tracker
  slot         : array[slot_t] of slot_state;
  issue_order  : array[0..SLOTS-1] of slot_t;
  issue_count  : 0..SLOTS;
  accepted_before : array[slot_t] of array[slot_t] of boolean;

  -- Fill register to line done, then records to bank queues
  lines        : array[0..LINE_PIPE-1] of pipe_line;
  line_count   : 0..LINE_PIPE;
  records      : array[0..RECORD_QUEUE-1] of pipe_record;
  record_count : 0..RECORD_QUEUE;

  -- L2, by tag
  current      : array[slot_t] of array[line_t] of l2_line;
  old          : array[slot_t] of array[line_t] of l2_line;
  duplicate    : array[slot_t] of array[line_t] of l2_line;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure clear_l2_line(var entry : l2_line);
begin
  entry.held := false;
  undefine entry.region;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].in_use := false;
  undefine slot[s].region;
  undefine slot[s].missed;
  undefine slot[s].issued;
  undefine slot[s].in_flight;
  for l : line_t do
    slot[s].outstanding[l] := false;
    undefine slot[s].counted[l];
  end;
  for o : slot_t do
    accepted_before[s][o] := false;
    accepted_before[o][s] := false;
  end;
end;

procedure clear_tracker();
begin
  for s : slot_t do
    free_slot(s);
  end;
  undefine issue_order;
  issue_count := 0;
  undefine lines;
  line_count := 0;
  undefine records;
  record_count := 0;
end;

function region_tracked(r : region_t) : boolean;
begin
  return exists s : slot_t do slot[s].in_use & slot[s].region = r end;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do !slot[s].in_use end;
end;

function lowest_free_slot() : slot_t;
begin
  for s : slot_t do
    if !slot[s].in_use then
      return s;
    end;
  end;
  error "no free slot";
end;

function old_lines_held() : boolean;
begin
  return exists s : slot_t do exists l : line_t do old[s][l].held end end;
end;

function next_line(s : slot_t) : line_t;
begin
  return (slot[s].missed + slot[s].issued) % LINES;
end;

-- A fill is taken in the cycle it is offered only when the line register
-- has room, so l2_fill_ready is low in reset and while the pipe is full.
function fill_ready() : boolean;
begin
  return phase != IN_RESET & line_count < LINE_PIPE;
end;

-- Fill check, as the tracker sees a fill on the bus. A fill with its
-- outstanding bit clear is dropped and counted, and is legal only for a
-- line requested before a reset or for a duplicate.
procedure take_fill(s : slot_t; l : line_t; data : region_t; stale : boolean;
                    repeated : boolean);
begin
  if phase = RUNNING & slot[s].outstanding[l] then
    assert slot[s].in_use "outstanding bit on a free slot";
    assert data = slot[s].region "fill installed under another region";
    assert !stale "fill from before a core reset accepted";
    assert !repeated "duplicate fill accepted";
    slot[s].outstanding[l] := false;
    lines[line_count].slot := s;
    lines[line_count].line := l;
    lines[line_count].region := slot[s].region;
    line_count := line_count + 1;
  else
    assert stale | repeated "fill of an outstanding request dropped";
  end;
end;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  phase := IN_RESET;
  clear_tracker();

  -- Lines in the L2 now answer requests made before the reset. The model
  -- keeps one such line a tag, so an older one still held is dropped.
  for s : slot_t do
    for l : line_t do
      if current[s][l].held then
        old[s][l] := current[s][l];
      end;
      clear_l2_line(current[s][l]);
    end;
  end;
end;

rule "reset release"
  phase = IN_RESET
==>
begin
  phase := SWEEP;
end;

-- The integration rule lets the sweep end only after the L2 has returned or
-- dropped every line requested before the reset.
rule "sweep end"
  phase = SWEEP & (L2_LATE_OLD_LINES | !old_lines_held())
==>
begin
  phase := RUNNING;
end;

-- ---------------------------------------------------------------------------
-- Miss port and slot allocation
-- ---------------------------------------------------------------------------

ruleset r : region_t; missed : line_t do
  rule "miss"
    phase = RUNNING & free_slot_exists()
  ==>
  var s : slot_t;
  begin
    if !region_tracked(r) then
      s := lowest_free_slot();
      slot[s].in_use := true;
      slot[s].region := r;
      slot[s].missed := missed;
      slot[s].issued := 0;
      slot[s].in_flight := 0;
      for l : line_t do
        slot[s].outstanding[l] := false;
        slot[s].counted[l] := false;
      end;
      for o : slot_t do
        if slot[o].in_use & o != s then
          accepted_before[o][s] := true;
        end;
      end;
      issue_order[issue_count] := s;
      issue_count := issue_count + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Request channel
-- ---------------------------------------------------------------------------

rule "request handshake"
  phase = RUNNING & issue_count > 0
==>
var s : slot_t;
var l : line_t;
begin
  s := issue_order[0];
  l := next_line(s);

  -- Issue order
  assert !slot[s].outstanding[l] & !slot[s].counted[l] "line requested twice";
  assert !current[s][l].held "tag reused while the L2 holds it";
  for o : slot_t do
    if accepted_before[o][s] then
      assert slot[o].issued = LINES "slot issued ahead of an earlier miss";
    end;
  end;

  slot[s].outstanding[l] := true;
  slot[s].issued := slot[s].issued + 1;
  current[s][l].held := true;
  current[s][l].region := slot[s].region;

  if slot[s].issued = LINES then
    for i := 1 to SLOTS-1 do
      if i < issue_count then
        issue_order[i-1] := issue_order[i];
      end;
    end;
    undefine issue_order[issue_count-1];
    issue_count := issue_count - 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- L2 fills, in any order and after any delay
-- ---------------------------------------------------------------------------

ruleset s : slot_t; l : line_t do
  rule "fill"
    fill_ready() & current[s][l].held
  ==>
  var data : region_t;
  begin
    data := current[s][l].region;
    if L2_DUPLICATES & !duplicate[s][l].held then
      duplicate[s][l] := current[s][l];
    end;
    clear_l2_line(current[s][l]);
    take_fill(s, l, data, false, false);
  end;

  rule "fill from before reset"
    fill_ready() & old[s][l].held
  ==>
  var data : region_t;
  begin
    data := old[s][l].region;
    clear_l2_line(old[s][l]);
    take_fill(s, l, data, true, false);
  end;

  rule "fill repeated"
    fill_ready() & duplicate[s][l].held
  ==>
  var data : region_t;
  begin
    data := duplicate[s][l].region;
    clear_l2_line(duplicate[s][l]);
    take_fill(s, l, data, false, true);
  end;

  rule "L2 drops line from before reset"
    old[s][l].held
  ==>
  begin
    clear_l2_line(old[s][l]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Predecode, compaction and install
-- ---------------------------------------------------------------------------

ruleset kept : 0..1 do
  rule "line done"
    phase = RUNNING & line_count > 0
  ==>
  var s : slot_t;
  begin
    s := lines[0].slot;
    assert slot[s].in_use & slot[s].region = lines[0].region
      "line counted for another region";
    slot[s].counted[lines[0].line] := true;
    slot[s].in_flight := slot[s].in_flight + kept;
    if kept = 1 then
      records[record_count].slot := s;
      records[record_count].region := lines[0].region;
      record_count := record_count + 1;
    end;
    for i := 1 to LINE_PIPE-1 do
      if i < line_count then
        lines[i-1] := lines[i];
      end;
    end;
    undefine lines[line_count-1];
    line_count := line_count - 1;
  end;
end;

-- The installer completes each record with its region from the tracker, so
-- the slot must still hold the region that the record was predecoded for.
rule "record enters bank queue"
  phase = RUNNING & record_count > 0
==>
var s : slot_t;
begin
  s := records[0].slot;
  assert slot[s].in_use & slot[s].region = records[0].region
    "record installed under another region";
  slot[s].in_flight := slot[s].in_flight - 1;
  for i := 1 to RECORD_QUEUE-1 do
    if i < record_count then
      records[i-1] := records[i];
    end;
  end;
  undefine records[record_count-1];
  record_count := record_count - 1;
end;

ruleset s : slot_t do
  rule "slot release"
    slot[s].in_use
    & (forall l : line_t do slot[s].counted[l] end)
    & slot[s].in_flight = 0
  ==>
  begin
    free_slot(s);
  end;
end;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------

startstate "power on"
begin
  phase := IN_RESET;
  resets_left := RESETS;
  clear_tracker();
  for s : slot_t do
    for l : line_t do
      clear_l2_line(current[s][l]);
      clear_l2_line(old[s][l]);
      clear_l2_line(duplicate[s][l]);
    end;
  end;
end;

invariant "no request before the sweep ends"
  phase != RUNNING ->
    forall s : slot_t do forall l : line_t do !current[s][l].held end end;

invariant "outstanding bit matches the L2"
  phase = RUNNING ->
    forall s : slot_t do forall l : line_t do
      slot[s].outstanding[l] = current[s][l].held
    end end;

invariant "free slot holds nothing"
  forall s : slot_t do
    !slot[s].in_use ->
      (forall l : line_t do !slot[s].outstanding[l] end)
      & (forall i : 0..LINE_PIPE-1 do i < line_count -> lines[i].slot != s end)
      & (forall i : 0..RECORD_QUEUE-1 do i < record_count -> records[i].slot != s end)
  end;

-- Resets are limited, so a state with none left must drain on its own.
liveness "every slot released"
  forall s : slot_t do !slot[s].in_use end;
