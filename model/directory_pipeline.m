-- Cycle model of the sorter directory pipeline (R, C, U, W) with its tables

-- A run is offered in its R cycle and the macro samples its address at the closing edge of R. The
-- capture register takes the macro output at the end of C, U picks the fill from forwarding or the
-- qualified capture, and W writes the directory at its closing edge. The bank write follows a cycle
-- later from the registered write stage, where it also wins over a drain read. Admission is a register
-- decided a cycle ahead, with one more spill-queue place kept for the run it lets in. One rule is one
-- core cycle: every register below is updated from the values it held at the start of the cycle.

const
  BUCKETS: 3;
  FREE_BUCKETS: 2;
  SLOTS: 3;
  BANKS: 3;
  SPILL_DEPTH: 4;
  FORWARD_DEPTH: 3;
  USE_NONEMPTY: 1;
  READY_RESERVE: 1;
  SCRIPTS: 4;
  SCRIPT_LENGTH: 8;
  POWERUP_CHOICES: 64;

type
  Bucket: 0..BUCKETS-1;
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Bank: 0..BANKS-1;
  SpillCount: 0..SPILL_DEPTH;
  Age: 0..2;
  ScriptId: 0..SCRIPTS;
  Position: 0..SCRIPT_LENGTH;

  -- arrival codes: a bucket, no run, or the end-of-pattern token
  Offer: 0..BUCKETS+1;

  ReadStage: record
    valid: boolean;
    bucket: Bucket;
    fill: Fill;
  end;

  WriteStage: record
    valid: boolean;
    bucket: Bucket;
    slot: Slot;
  end;

  SweepPhase: enum { SweepIdle, SweepRead, SweepSlots, SweepSpill, SweepMarker };

var
  -- tables
  directory: array [Bucket] of Fill;
  nonempty: array [Bucket] of boolean;
  full: array [Bucket] of boolean;
  bank: array [Bank] of array [Bucket] of boolean;
  spill_count: SpillCount;

  -- pipeline registers; forward[0] is the W stage, forward[1] and [2] the two W cycles before it
  stage_c: ReadStage;
  stage_u: ReadStage;
  forward: array [Age] of WriteStage;
  ready: boolean;

  -- drain and sweep
  pointer: Bucket;
  drain_active: boolean;
  drain_bucket: Bucket;
  drain_slot: Slot;
  eop_pending: boolean;
  sweep_phase: SweepPhase;
  sweep_bucket: Bucket;
  sweep_fill: Fill;
  sweep_slot: Slot;
  sweep_last: Bucket;
  sweep_started: boolean;

  -- arrival script; script 0 is free arrival
  script: ScriptId;
  position: Position;
  last_idle: boolean;

  -- sequential reference fill per bucket
  reference: array [Bucket] of Fill;

const
  OFFER_NONE: BUCKETS;
  OFFER_EOP: BUCKETS + 1;

-- R1 sequences, each closed by the end-of-pattern token
function script_offer(id: ScriptId; step: Position): Offer;
begin
  switch id
  case 1:
    switch step case 0: return 0; case 1: return 1; case 2: return 0; else return OFFER_EOP; endswitch;
  case 2:
    switch step case 0: return 0; case 1: return 1; case 2: return 2; case 3: return 0; else return OFFER_EOP; endswitch;
  case 3:
    if step < 4 then return 0; else return OFFER_EOP; endif;
  case 4:
    if step < 7 then return 0; else return OFFER_EOP; endif;
  else
    return OFFER_NONE;
  endswitch;
end;

function bank_of(b: Bucket; s: Slot): Bank;
begin
  return (b + s) % BANKS;
end;

function count(valid: boolean): SpillCount;
begin
  if valid then return 1; else return 0; endif;
end;

function pipeline_empty(): boolean;
begin
  return !stage_c.valid & !stage_u.valid & !forward[0].valid & !forward[1].valid;
end;

procedure clear_bucket(b: Bucket);
begin
  for s: Slot do
    assert !bank[bank_of(b, s)][b] "run left behind in a cleared bucket";
  endfor;
  full[b] := false;
  nonempty[b] := false;
  reference[b] := 0;
end;

-- Lowest full bucket at or above the pointer, wrapping.
function next_full(): Bucket;
var candidate: Bucket;
begin
  for step: Bucket do
    candidate := (pointer + step) % BUCKETS;
    if full[candidate] then return candidate; endif;
  endfor;
  error "next_full called with no full bucket";
  return 0;
end;

procedure core_cycle(offer: Offer; out_ready: boolean; collision_value: Fill);
var
  written: WriteStage;
  banked: WriteStage;
  next_c: ReadStage;
  next_u: ReadStage;
  next_w: WriteStage;
  fill: Fill;
  found: boolean;
  accepted: boolean;
  eop_taken: boolean;
  word_taken: boolean;
  read_bank: Bank;
  clear_drain: boolean;
  drained: Bucket;
  ready_next: boolean;
begin
  written := forward[0];
  banked := forward[1];
  undefine next_c;
  undefine next_u;
  undefine next_w;
  next_c.valid := false;
  next_u.valid := false;
  next_w.valid := false;

  -- admission from the registered ready
  -- Next cycle's ready counts the runs in C and U now, a place for the run accepted now and the places
  -- kept for the run it admits.
  accepted := offer < BUCKETS & ready;
  eop_taken := offer = OFFER_EOP & ready;
  ready_next := !eop_pending & !eop_taken
                & spill_count + count(stage_c.valid) + count(stage_u.valid) + 1 + READY_RESERVE <= SPILL_DEPTH;
  assert !accepted | spill_count + count(stage_c.valid) + count(stage_u.valid) + 1 <= SPILL_DEPTH
    "run accepted without spill-queue room for every run in flight";

  -- R: macro read at the closing edge
  if accepted then
    next_c.valid := true;
    next_c.bucket := offer;
    if written.valid & written.bucket = offer then
      next_c.fill := collision_value;
    else
      next_c.fill := directory[offer];
    endif;
  endif;

  -- C: capture register
  if stage_c.valid then
    next_u := stage_c;
  endif;

  -- U: youngest forwarded write, else qualified capture
  if stage_u.valid then
    found := false;
    for age: Age do
      if !found & age < FORWARD_DEPTH & forward[age].valid & forward[age].bucket = stage_u.bucket then
        found := true;
        fill := forward[age].slot + 1;
      endif;
    endfor;
    if !found then
      if USE_NONEMPTY = 1 & !nonempty[stage_u.bucket] then
        fill := 0;
      else
        fill := stage_u.fill;
      endif;
    endif;

    assert (fill = SLOTS) = (reference[stage_u.bucket] = SLOTS) "spill decision differs from the bucket's real fill";

    if fill = SLOTS then
      assert spill_count < SPILL_DEPTH "spill queue overflow";
      spill_count := spill_count + 1;
    else
      next_w.valid := true;
      next_w.bucket := stage_u.bucket;
      next_w.slot := fill;
      reference[stage_u.bucket] := reference[stage_u.bucket] + 1;
    endif;
  endif;

  -- W: bank and directory write at the closing edge
  if banked.valid then
    assert !bank[bank_of(banked.bucket, banked.slot)][banked.bucket] "bank slot written while it holds a live run";
    bank[bank_of(banked.bucket, banked.slot)][banked.bucket] := true;
  endif;
  if written.valid then
    directory[written.bucket] := written.slot + 1;
    nonempty[written.bucket] := true;
    if written.slot + 1 = SLOTS then
      full[written.bucket] := true;
    endif;
  endif;

  -- output word: spilled runs first, then drain, sweep or marker
  word_taken := false;
  clear_drain := false;
  if out_ready & spill_count > 0 then
    spill_count := spill_count - 1;
    word_taken := true;
  endif;

  if out_ready & !word_taken & drain_active then
    read_bank := bank_of(drain_bucket, drain_slot);
    if !(banked.valid & bank_of(banked.bucket, banked.slot) = read_bank) then
      assert bank[read_bank][drain_bucket] "drain read a slot that holds no live run";
      bank[read_bank][drain_bucket] := false;
      word_taken := true;
      if drain_slot = SLOTS - 1 then
        clear_drain := true;
        drained := drain_bucket;
      else
        drain_slot := drain_slot + 1;
      endif;
    endif;
  endif;

  if sweep_phase = SweepRead then
    if nonempty[sweep_bucket] | USE_NONEMPTY = 0 then
      sweep_fill := directory[sweep_bucket];
    else
      sweep_fill := 0;
    endif;
    sweep_slot := 0;
    sweep_phase := SweepSlots;
  elsif sweep_phase = SweepSlots & (sweep_fill = 0 | (out_ready & !word_taken)) then
    if sweep_fill > 0 then
      read_bank := bank_of(sweep_bucket, sweep_slot);
      assert bank[read_bank][sweep_bucket] "sweep read a slot that holds no live run";
      assert !sweep_started | sweep_bucket >= sweep_last "sweep output out of order";
      bank[read_bank][sweep_bucket] := false;
      sweep_last := sweep_bucket;
      sweep_started := true;
      word_taken := true;
    endif;
    if sweep_fill = 0 | sweep_slot + 1 = sweep_fill then
      clear_bucket(sweep_bucket);
      undefine sweep_fill;
      undefine sweep_slot;
      if sweep_bucket = BUCKETS - 1 then
        undefine sweep_bucket;
        sweep_phase := SweepSpill;
      else
        sweep_bucket := sweep_bucket + 1;
        sweep_phase := SweepRead;
      endif;
    else
      sweep_slot := sweep_slot + 1;
    endif;
  elsif sweep_phase = SweepSpill & spill_count = 0 & !word_taken then
    sweep_phase := SweepMarker;
  elsif sweep_phase = SweepMarker & out_ready & !word_taken then
    -- marker word
    for k: Bank do
      for b: Bucket do
        assert !bank[k][b] "marker sent before a run of its pattern";
      endfor;
    endfor;
    assert spill_count = 0 & pipeline_empty() "marker sent before a run of its pattern";
    sweep_phase := SweepIdle;
    undefine sweep_last;
    sweep_started := false;
    eop_pending := false;
    pointer := 0;
    if script > 0 then
      position := 0;
    endif;
  endif;

  -- drain pointer and bucket clear after the last slot
  if clear_drain then
    assert !(written.valid & written.bucket = drained) "bucket written on the edge that clears it";
    clear_bucket(drained);
    pointer := (drained + 1) % BUCKETS;
    drain_active := false;
    undefine drain_bucket;
    undefine drain_slot;
  elsif !drain_active & !eop_pending & sweep_phase = SweepIdle & exists b: Bucket do full[b] endexists then
    drain_bucket := next_full();
    for step: Bucket do
      assert !(step < (drain_bucket + BUCKETS - pointer) % BUCKETS & full[(pointer + step) % BUCKETS])
        "drain skipped a lower full bucket above the pointer";
    endfor;
    drain_slot := 0;
    drain_active := true;
  endif;

  -- end of pattern: sweep once every earlier run is written and no drain is running
  if eop_pending & sweep_phase = SweepIdle & pipeline_empty() & !drain_active & !clear_drain then
    sweep_phase := SweepRead;
    sweep_bucket := 0;
  endif;
  if eop_taken then
    eop_pending := true;
  endif;

  -- script position
  if script > 0 then
    if accepted | eop_taken then
      position := position + 1;
    endif;
    last_idle := offer = OFFER_NONE & !eop_pending;
  endif;

  -- shift the pipeline
  ready := ready_next;
  stage_c := next_c;
  stage_u := next_u;
  forward[2] := forward[1];
  forward[1] := forward[0];
  forward[0] := next_w;
  for age: Age do
    if !forward[age].valid then
      undefine forward[age];
      forward[age].valid := false;
    endif;
  endfor;
  if !stage_c.valid then undefine stage_c; stage_c.valid := false; endif;
  if !stage_u.valid then undefine stage_u; stage_u.valid := false; endif;
end;

ruleset powerup: 0..POWERUP_CHOICES-1; script_choice: ScriptId do
  startstate "reset"
  var digits: 0..POWERUP_CHOICES-1;
  begin
    -- The macro is never trusted after power-up, so it starts with any contents.
    digits := powerup;
    for b: Bucket do
      directory[b] := digits % (SLOTS + 1);
      digits := digits / (SLOTS + 1);
      nonempty[b] := false;
      full[b] := false;
      reference[b] := 0;
      for k: Bank do bank[k][b] := false; endfor;
    endfor;
    spill_count := 0;
    undefine stage_c;
    stage_c.valid := false;
    undefine stage_u;
    stage_u.valid := false;
    undefine forward;
    for age: Age do forward[age].valid := false; endfor;
    ready := false;
    pointer := 0;
    drain_active := false;
    undefine drain_bucket;
    undefine drain_slot;
    eop_pending := false;
    sweep_phase := SweepIdle;
    undefine sweep_bucket;
    undefine sweep_fill;
    undefine sweep_slot;
    undefine sweep_last;
    sweep_started := false;
    script := script_choice;
    if script > 0 then
      position := 0;
      last_idle := false;
    else
      undefine position;
      undefine last_idle;
    endif;
  end;
end;

-- free arrival over the first FREE_BUCKETS buckets
ruleset offer: Offer; out_ready: boolean; collision_value: Fill do
  rule "free cycle"
    script = 0 & (offer < FREE_BUCKETS | offer >= BUCKETS)
    & (collision_value = 0 | (forward[0].valid & offer = forward[0].bucket))
  ==>
  begin
    core_cycle(offer, out_ready, collision_value);
  end;
end;

-- scripted arrival: the next element, with at most one idle cycle between elements
ruleset idle: boolean; out_ready: boolean; collision_value: Fill do
  rule "script cycle"
    script > 0 & (!idle | !last_idle)
    & (collision_value = 0 | (forward[0].valid & !idle & script_offer(script, position) = forward[0].bucket))
  ==>
  begin
    if idle | eop_pending then
      core_cycle(OFFER_NONE, out_ready, collision_value);
    else
      core_cycle(script_offer(script, position), out_ready, collision_value);
    endif;
  end;
end;

liveness "every pattern can finish" !eop_pending & spill_count = 0 & pipeline_empty();
