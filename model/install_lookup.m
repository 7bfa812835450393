-- ===========================================================================
-- install_lookup.m : install queues and lookup pipeline, per cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and variants
-- ---------------------------------------------------------------------------

const
  BANKS       : 1;
  WAYS        : 2;
  SETS        : 2;
  TAGS        : 2;
  QUEUE_DEPTH : 2;
  BANK_WRITES : 2;
  RING_DEPTH  : 2;
  RING_READS  : 2;
  RECORDS     : 3;

  -- The queue part of the pending set is taken in R1 or in R3, and the
  -- write part covers this many cycles after R1.
  QUEUE_MATCH  : 1;
  WRITE_WINDOW : 2;

  -- False in the checked model. True asks that a lookup return the newest
  -- copy of its branch even when an older copy sits in a lower way.
  NEWEST_COPY  : false;

  -- Cycles without lookups or records after which every queue is empty
  DRAIN        : 4;

type
  bank_t  : scalarset(BANKS);
  tag_t   : scalarset(TAGS);
  way_t   : 0..WAYS-1;
  set_t   : 0..SETS-1;

  -- Record numbers grow in ring order, so a larger number is a newer record.
  -- NONE stands for no record and JUNK for the contents at power-on.
  id_t    : 0..RECORDS+1;
  count_t : 0..RECORDS+1;

  phase_t : enum { IN_RESET, SWEEP, RUNNING };

  key_t : record
    bank : bank_t;
    set  : set_t;
    tag  : tag_t;
  end;

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    id    : id_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    id    : array[0..QUEUE_DEPTH-1] of id_t;
  end;

  -- R1 and R2 registers. need and older_copy are reference values taken in
  -- the cycle of R1, not hardware.
  early_stage : record
    valid      : boolean;
    key        : key_t;
    no_read    : boolean;
    pending    : id_t;
    macro      : id_t;
    need       : id_t;
    older_copy : id_t;
  end;

  late_stage : record
    valid : boolean;
  end;

const
  NONE : 0;
  JUNK : RECORDS+1;

var
  phase       : phase_t;
  sweep_row   : set_t;

  -- Tier and installer
  tier        : array[bank_t] of array[set_t] of array[way_t] of entry_t;
  way_pointer : array[bank_t] of way_t;
  queue       : array[bank_t] of queue_t;
  ring        : array[0..RING_DEPTH-1] of id_t;
  ring_count  : 0..RING_DEPTH;

  -- Lookup pipeline
  r0          : record valid : boolean; key : key_t; end;
  r1          : early_stage;
  r2          : early_stage;
  r3          : late_stage;
  r4          : late_stage;

  -- Record stream
  quiet       : 0..DRAIN;
  next_id     : count_t;
  epoch_start : count_t;
  record_key  : array[1..RECORDS] of key_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure clear_entry(var entry : entry_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.id;
end;

procedure clear_early(var stage : early_stage);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.no_read;
  undefine stage.pending;
  undefine stage.macro;
  undefine stage.need;
  undefine stage.older_copy;
end;

procedure clear_late(var stage : late_stage);
begin
  stage.valid := false;
end;

procedure clear_engine();
begin
  for b : bank_t do
    way_pointer[b] := 0;
    queue[b].count := 0;
    undefine queue[b].id;
  end;
  undefine ring;
  ring_count := 0;
  r0.valid := false;
  undefine r0.key;
  clear_early(r1);
  clear_early(r2);
  clear_late(r3);
  clear_late(r4);
end;

function key_of(id : id_t; b : bank_t; s : set_t; t : tag_t) : boolean;
begin
  return id != NONE & id != JUNK
    & record_key[id].bank = b & record_key[id].set = s & record_key[id].tag = t;
end;

function newer(a : id_t; b : id_t) : id_t;
begin
  if a = NONE then
    return b;
  elsif b = NONE then
    return a;
  elsif a > b then
    return a;
  else
    return b;
  end;
end;

function newest_queued(key : key_t) : id_t;
var found : id_t;
begin
  found := NONE;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue[key.bank].count then
      if key_of(queue[key.bank].id[i], key.bank, key.set, key.tag) then
        found := newer(found, queue[key.bank].id[i]);
      end;
    end;
  end;
  return found;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

procedure cycle(lookup : boolean; var lookup_key : key_t;
                offer : boolean; var offer_key : key_t);
var port_use   : array[bank_t] of 0..3;
var taken      : boolean;
var taken_bank : bank_t;
var issued     : array[bank_t] of 0..BANK_WRITES;
var written    : array[bank_t] of array[0..BANK_WRITES-1] of id_t;
var stage      : early_stage;
var result     : id_t;
var merged     : late_stage;
var id         : id_t;
var queued     : id_t;
var way        : way_t;
var blocked    : boolean;
var b          : bank_t;
begin
  for x : bank_t do
    port_use[x] := 0;
    issued[x] := 0;
  end;
  undefine written;
  taken := false;

  -- Reset sweep, every bank
  if phase = SWEEP then
    for x : bank_t do
      for w : way_t do
        clear_entry(tier[x][sweep_row][w]);
      end;
      port_use[x] := port_use[x] + 1;
    end;
  end;

  -- R1: the lookup in R0 takes its bank, except during the sweep
  clear_early(stage);
  if r0.valid then
    stage.valid := true;
    stage.key := r0.key;
    if phase = SWEEP then
      stage.no_read := true;
    else
      stage.no_read := false;
      taken := true;
      taken_bank := r0.key.bank;
      port_use[taken_bank] := port_use[taken_bank] + 1;

      -- Pending set, queue part
      queued := newest_queued(r0.key);
      if QUEUE_MATCH = 1 then
        stage.pending := queued;
      else
        stage.pending := NONE;
      end;

      -- Macro read, lowest hitting way
      stage.macro := NONE;
      for w := WAYS-1 to 0 by -1 do
        if tier[taken_bank][r0.key.set][w].valid
           & tier[taken_bank][r0.key.set][w].tag = r0.key.tag then
          stage.macro := tier[taken_bank][r0.key.set][w].id;
        end;
      end;

      -- Reference: the newest copy present, and an older copy in a lower way
      stage.need := queued;
      stage.older_copy := NONE;
      if stage.need = NONE then
        for w : way_t do
          if tier[taken_bank][r0.key.set][w].valid
             & tier[taken_bank][r0.key.set][w].tag = r0.key.tag then
            stage.need := newer(stage.need, tier[taken_bank][r0.key.set][w].id);
          end;
        end;
        if stage.macro != stage.need then
          stage.older_copy := stage.macro;
        end;
      end;
    end;
  end;

  -- Pending set, queue part for a match made in R3
  if QUEUE_MATCH = 3 & r2.valid & !r2.no_read then
    r2.pending := newer(r2.pending, newest_queued(r2.key));
  end;

  -- Installer writes, up to two a bank into successive ways
  if phase = RUNNING then
    for x : bank_t do
      if !(taken & taken_bank = x) then
        for k := 0 to BANK_WRITES-1 do
          if queue[x].count > 0 then
            id := queue[x].id[0];
            way := way_pointer[x];
            tier[x][record_key[id].set][way].valid := true;
            tier[x][record_key[id].set][way].tag := record_key[id].tag;
            tier[x][record_key[id].set][way].id := id;
            way_pointer[x] := (way + 1) % WAYS;
            written[x][issued[x]] := id;
            issued[x] := issued[x] + 1;
            for i := 1 to QUEUE_DEPTH-1 do
              if i < queue[x].count then
                queue[x].id[i-1] := queue[x].id[i];
              end;
            end;
            undefine queue[x].id[queue[x].count-1];
            queue[x].count := queue[x].count - 1;
          end;
        end;
        if issued[x] > 0 then
          port_use[x] := port_use[x] + 1;
        end;
      end;
    end;
  end;

  for x : bank_t do
    assert port_use[x] <= 1 "bank read and written in one cycle";
  end;

  -- Pending set, write part: R2 and R3 see this cycle's writes
  if WRITE_WINDOW >= 1 & r1.valid & !r1.no_read then
    for k := 0 to BANK_WRITES-1 do
      if k < issued[r1.key.bank] then
        if key_of(written[r1.key.bank][k], r1.key.bank, r1.key.set, r1.key.tag) then
          r1.pending := newer(r1.pending, written[r1.key.bank][k]);
        end;
      end;
    end;
  end;
  if WRITE_WINDOW >= 2 & r2.valid & !r2.no_read then
    for k := 0 to BANK_WRITES-1 do
      if k < issued[r2.key.bank] then
        if key_of(written[r2.key.bank][k], r2.key.bank, r2.key.set, r2.key.tag) then
          r2.pending := newer(r2.pending, written[r2.key.bank][k]);
        end;
      end;
    end;
  end;

  -- R3: pending match wins over the macro
  clear_late(merged);
  if r2.valid then
    merged.valid := true;
    if !r2.no_read then
      if r2.pending != NONE then
        result := r2.pending;
      else
        result := r2.macro;
      end;

      -- Data
      if result != NONE then
        assert result != JUNK "power-on contents returned";
        assert result >= epoch_start "record from before the reset returned";
        assert key_of(result, r2.key.bank, r2.key.set, r2.key.tag)
          "record returned for another PC";
      end;

      -- Order and visibility
      if r2.need != NONE then
        assert result = r2.need
               | (result != NONE & result > r2.need)
               | (!NEWEST_COPY & r2.older_copy != NONE & result = r2.older_copy)
          "record queued before R1 not returned";
      end;
    end;
  end;

  -- Ring to bank queues, in ring order
  if phase = RUNNING then
    blocked := false;
    for k := 0 to RING_READS-1 do
      if !blocked & ring_count > 0 then
        id := ring[0];
        b := record_key[id].bank;
        if queue[b].count + issued[b] >= QUEUE_DEPTH then
          blocked := true;
        else
          queue[b].id[queue[b].count] := id;
          queue[b].count := queue[b].count + 1;
          for i := 1 to RING_DEPTH-1 do
            if i < ring_count then
              ring[i-1] := ring[i];
            end;
          end;
          undefine ring[ring_count-1];
          ring_count := ring_count - 1;
        end;
      end;
    end;
  end;

  -- Compactor writes the ring
  if phase = RUNNING & offer & next_id <= RECORDS & ring_count < RING_DEPTH then
    record_key[next_id] := offer_key;
    ring[ring_count] := next_id;
    ring_count := ring_count + 1;
    next_id := next_id + 1;
  end;

  -- Pipeline registers
  r4 := r3;
  r3 := merged;
  r2 := r1;
  r1 := stage;
  r0.valid := lookup;
  if lookup then
    r0.key := lookup_key;
  else
    undefine r0.key;
  end;

  if lookup | offer then
    quiet := 0;
  elsif quiet < DRAIN then
    quiet := quiet + 1;
  end;

  -- Sweep row counter
  if phase = SWEEP then
    if sweep_row = SETS-1 then
      phase := RUNNING;
      undefine sweep_row;
      assert forall x : bank_t do forall s : set_t do forall w : way_t do
               !tier[x][s][w].valid end end end
        "row left valid after the sweep";
    else
      sweep_row := sweep_row + 1;
    end;
  end;
end;

ruleset k : bank_t; s : set_t; t : tag_t do
  rule "cycle, lookup"
    phase != IN_RESET
  ==>
  var lookup_key : key_t;
  var offer_key  : key_t;
  begin
    lookup_key.bank := k;
    lookup_key.set := s;
    lookup_key.tag := t;
    cycle(true, lookup_key, false, offer_key);
  end;

  rule "cycle, record"
    phase != IN_RESET
  ==>
  var lookup_key : key_t;
  var offer_key  : key_t;
  begin
    offer_key.bank := k;
    offer_key.set := s;
    offer_key.tag := t;
    cycle(false, lookup_key, true, offer_key);
  end;

  ruleset ok : bank_t; os : set_t; ot : tag_t do
    rule "cycle, lookup and record"
      phase != IN_RESET
    ==>
    var lookup_key : key_t;
    var offer_key  : key_t;
    begin
      lookup_key.bank := k;
      lookup_key.set := s;
      lookup_key.tag := t;
      offer_key.bank := ok;
      offer_key.set := os;
      offer_key.tag := ot;
      cycle(true, lookup_key, true, offer_key);
    end;
  end;
end;

rule "cycle, idle"
  phase != IN_RESET
==>
var lookup_key : key_t;
var offer_key  : key_t;
begin
  cycle(false, lookup_key, false, offer_key);
end;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

rule "reset held"
  phase = IN_RESET
==>
begin
  phase := SWEEP;
  sweep_row := 0;
end;

-- A core reset can come in any cycle, the sweep included.
rule "core reset"
  true
==>
begin
  phase := IN_RESET;
  undefine sweep_row;
  clear_engine();
  quiet := 0;
  epoch_start := next_id;
end;

-- ---------------------------------------------------------------------------
-- Start and properties
-- ---------------------------------------------------------------------------

-- Power-on contents are valid entries of one tag, so a missed sweep row
-- would hit.
ruleset t : tag_t do
  startstate "power on"
  begin
    phase := IN_RESET;
    undefine sweep_row;
    for b : bank_t do
      for s : set_t do
        for w : way_t do
          tier[b][s][w].valid := true;
          tier[b][s][w].tag := t;
          tier[b][s][w].id := JUNK;
        end;
      end;
    end;
    clear_engine();
    quiet := 0;
    next_id := 1;
    epoch_start := 1;
    undefine record_key;
  end;
end;

invariant "no record during reset or sweep"
  phase != RUNNING ->
    ring_count = 0 & forall b : bank_t do queue[b].count = 0 end;

invariant "queues drain once lookups stop"
  quiet = DRAIN ->
    ring_count = 0 & forall b : bank_t do queue[b].count = 0 end;
