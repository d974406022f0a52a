-- Message model of the bucket store protocol

-- Ingress, the directory with its sweep control, the drain and the spill queue talk only through
-- ordered channels, and any message that a state does not expect is an error. Ingress holds one
-- credit per spill-queue entry and spends one per run, so the directory never meets a full spill
-- queue. Banks and the output port are shared tables that every step checks directly.

const
  BUCKETS: 3;
  SLOTS: 3;
  BANKS: 3;
  SPILL_DEPTH: 2;
  CHANNEL_DEPTH: BUCKETS + 2;

type
  Bucket: 0..BUCKETS-1;
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Bank: 0..BANKS-1;
  SpillCount: 0..SPILL_DEPTH;
  Index: 0..CHANNEL_DEPTH-1;
  Depth: 0..CHANNEL_DEPTH;

  Kind: enum { Run, Eop, Full, Stop, Resume, Cleared, Stopped, Spill, Flush, Empty, Done };

  Message: record
    kind: Kind;
    bucket: Bucket;
    spilled: boolean;
  end;

  Channel: record
    count: Depth;
    entries: array [Index] of Message;
  end;

  IngressState: enum { Sending, WaitDone };
  ControlState: enum { Running, WaitDrain, Sweeping, WaitSpill };
  DrainState: enum { DrainIdle, Draining, Stopping, DrainStopped };

var
  -- channels
  to_directory: Channel;
  to_drain: Channel;
  from_drain: Channel;
  to_spill: Channel;
  from_spill: Channel;
  to_ingress: Channel;
  credit_wire: SpillCount;

  -- ingress
  ingress: IngressState;
  credits: SpillCount;

  -- directory and sweep control
  control: ControlState;
  fill: array [Bucket] of Fill;
  sweep_bucket: Bucket;
  sweep_slot: Slot;
  sweep_last: Bucket;
  sweep_started: boolean;

  -- drain
  drain: DrainState;
  pending: array [Bucket] of boolean;
  pointer: Bucket;
  drain_bucket: Bucket;
  drain_slot: Slot;

  -- spill queue
  spill_count: SpillCount;
  spill_flushing: boolean;

  -- banks: live run and its spill flag
  live: array [Bank] of array [Bucket] of boolean;
  flag: array [Bank] of array [Bucket] of boolean;

function bank_of(b: Bucket; s: Slot): Bank;
begin
  return (b + s) % BANKS;
end;

-- channel helpers
procedure send(var channel: Channel; kind: Kind; b: Bucket; spilled: boolean);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entries[channel.count].kind := kind;
  channel.entries[channel.count].bucket := b;
  channel.entries[channel.count].spilled := spilled;
  channel.count := channel.count + 1;
end;

procedure send_kind(var channel: Channel; kind: Kind);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entries[channel.count].kind := kind;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: Channel);
begin
  for i: Index do
    if i + 1 < channel.count then
      channel.entries[i] := channel.entries[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.entries[channel.count];
end;

function head(channel: Channel): Kind;
begin
  return channel.entries[0].kind;
end;

function carried(channel: Channel; kind: Kind): Depth;
var total: Depth;
begin
  total := 0;
  for i: Index do
    if i < channel.count then
      if channel.entries[i].kind = kind then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- output port checks
procedure emit_stored(b: Bucket; s: Slot);
begin
  assert live[bank_of(b, s)][b] "stored run read twice or never written";
  assert !flag[bank_of(b, s)][b] "spill flag on a run read from a bank";
  live[bank_of(b, s)][b] := false;
  undefine flag[bank_of(b, s)][b];
end;

function all_quiet(): boolean;
begin
  return to_directory.count = 0 & to_drain.count = 0 & from_drain.count = 0
         & to_spill.count = 0 & from_spill.count = 0 & spill_count = 0
         & forall k: Bank do forall b: Bucket do !live[k][b] endforall endforall;
end;

startstate "reset"
begin
  undefine to_directory;
  to_directory.count := 0;
  undefine to_drain;
  to_drain.count := 0;
  undefine from_drain;
  from_drain.count := 0;
  undefine to_spill;
  to_spill.count := 0;
  undefine from_spill;
  from_spill.count := 0;
  undefine to_ingress;
  to_ingress.count := 0;
  credit_wire := 0;
  ingress := Sending;
  credits := SPILL_DEPTH;
  control := Running;
  undefine sweep_bucket;
  undefine sweep_slot;
  undefine sweep_last;
  sweep_started := false;
  drain := DrainIdle;
  pointer := 0;
  undefine drain_bucket;
  undefine drain_slot;
  spill_count := 0;
  spill_flushing := false;
  undefine flag;
  for b: Bucket do
    fill[b] := 0;
    pending[b] := false;
    for k: Bank do live[k][b] := false; endfor;
  endfor;
end;

-- ingress
ruleset b: Bucket do
  rule "ingress sends a run"
    ingress = Sending & credits > 0 & to_directory.count < CHANNEL_DEPTH
  ==>
  begin
    credits := credits - 1;
    send(to_directory, Run, b, false);
  end;
end;

rule "ingress sends end of pattern"
  ingress = Sending & to_directory.count < CHANNEL_DEPTH
==>
begin
  send_kind(to_directory, Eop);
  ingress := WaitDone;
end;

rule "ingress takes a credit"
  credit_wire > 0
==>
begin
  assert credits < SPILL_DEPTH "credit returned twice";
  credit_wire := credit_wire - 1;
  credits := credits + 1;
end;

rule "ingress receives"
  to_ingress.count > 0
==>
begin
  assert head(to_ingress) = Done & ingress = WaitDone "ingress got an unexpected message";
  pop(to_ingress);
  ingress := Sending;
end;

-- directory: runs and end of pattern, in arrival order
rule "directory takes a run or end of pattern"
  to_directory.count > 0
==>
var b: Bucket;
begin
  assert control = Running "directory got a run or end of pattern during a sweep";
  if head(to_directory) = Run then
    b := to_directory.entries[0].bucket;
    assert !to_directory.entries[0].spilled "run arrived already flagged";
    if fill[b] = SLOTS then
      send(to_spill, Spill, b, true);
    else
      assert !live[bank_of(b, fill[b])][b] "bank slot written while it holds a live run";
      live[bank_of(b, fill[b])][b] := true;
      flag[bank_of(b, fill[b])][b] := false;
      fill[b] := fill[b] + 1;
      credit_wire := credit_wire + 1;
      if fill[b] = SLOTS then
        send(to_drain, Full, b, false);
      endif;
    endif;
  else
    assert head(to_directory) = Eop "directory got an unexpected message from ingress";
    send_kind(to_drain, Stop);
    control := WaitDrain;
  endif;
  pop(to_directory);
end;

-- directory: replies from the drain
rule "directory takes a drain message"
  from_drain.count > 0
==>
var b: Bucket;
begin
  if head(from_drain) = Cleared then
    b := from_drain.entries[0].bucket;
    assert fill[b] = SLOTS & control != Sweeping "clear for a bucket that is not full";
    fill[b] := 0;
  else
    assert head(from_drain) = Stopped & control = WaitDrain "drain stop that was not asked for";
    control := Sweeping;
    sweep_bucket := 0;
    sweep_slot := 0;
  endif;
  pop(from_drain);
end;

-- sweep: spilled runs go first at every word boundary
rule "sweep passes an empty bucket"
  control = Sweeping & fill[sweep_bucket] = 0
==>
begin
  if sweep_bucket = BUCKETS - 1 then
    undefine sweep_bucket;
    undefine sweep_slot;
    send_kind(to_spill, Flush);
    control := WaitSpill;
  else
    sweep_bucket := sweep_bucket + 1;
  endif;
end;

rule "sweep reads a slot"
  control = Sweeping & fill[sweep_bucket] > 0 & spill_count = 0
==>
begin
  assert !sweep_started | sweep_bucket >= sweep_last "sweep output out of order";
  emit_stored(sweep_bucket, sweep_slot);
  sweep_last := sweep_bucket;
  sweep_started := true;
  if sweep_slot + 1 = fill[sweep_bucket] then
    for s: Slot do
      assert !live[bank_of(sweep_bucket, s)][sweep_bucket] "run left behind in a swept bucket";
    endfor;
    fill[sweep_bucket] := 0;
    sweep_slot := 0;
  else
    sweep_slot := sweep_slot + 1;
  endif;
end;

rule "directory takes the spill queue reply"
  from_spill.count > 0
==>
begin
  assert head(from_spill) = Empty & control = WaitSpill "spill queue reply that was not asked for";
  pop(from_spill);

  -- marker word
  assert all_quiet() "marker sent before a run of its pattern";
  undefine sweep_last;
  sweep_started := false;
  send_kind(to_drain, Resume);
  send_kind(to_ingress, Done);
  control := Running;
end;

-- drain
rule "drain takes a message"
  to_drain.count > 0
==>
var b: Bucket;
begin
  switch head(to_drain)
  case Full:
    b := to_drain.entries[0].bucket;
    assert (drain = DrainIdle | drain = Draining) & !pending[b] "full bucket reported twice or while stopped";
    pending[b] := true;
  case Stop:
    assert drain = DrainIdle | drain = Draining "stop while already stopping";
    if drain = DrainIdle then
      for c: Bucket do pending[c] := false; endfor;
      send_kind(from_drain, Stopped);
      drain := DrainStopped;
    else
      drain := Stopping;
    endif;
  case Resume:
    assert drain = DrainStopped "resume while running";
    pointer := 0;
    drain := DrainIdle;
  else
    error "drain got an unexpected message";
  endswitch;
  pop(to_drain);
end;

rule "drain starts a bucket"
  drain = DrainIdle & exists b: Bucket do pending[b] endexists
==>
var candidate: Bucket;
begin
  -- lowest pending bucket at or above the pointer, wrapping
  for step: Bucket do
    candidate := (pointer + BUCKETS - 1 - step) % BUCKETS;
    if pending[candidate] then
      drain_bucket := candidate;
    endif;
  endfor;
  for step: Bucket do
    assert !(step < (drain_bucket + BUCKETS - pointer) % BUCKETS & pending[(pointer + step) % BUCKETS])
      "drain skipped a lower full bucket above the pointer";
  endfor;
  pending[drain_bucket] := false;
  drain_slot := 0;
  drain := Draining;
end;

rule "drain reads a slot"
  (drain = Draining | drain = Stopping) & spill_count = 0 & from_drain.count < CHANNEL_DEPTH
==>
begin
  emit_stored(drain_bucket, drain_slot);
  if drain_slot = SLOTS - 1 then
    send(from_drain, Cleared, drain_bucket, false);
    pointer := (drain_bucket + 1) % BUCKETS;
    undefine drain_bucket;
    undefine drain_slot;
    if drain = Stopping then
      for c: Bucket do pending[c] := false; endfor;
      send_kind(from_drain, Stopped);
      drain := DrainStopped;
    else
      drain := DrainIdle;
    endif;
  else
    drain_slot := drain_slot + 1;
  endif;
end;

-- spill queue
rule "spill queue takes a message"
  to_spill.count > 0
==>
begin
  if head(to_spill) = Spill then
    assert spill_count < SPILL_DEPTH "spill queue overflow";
    assert to_spill.entries[0].spilled "spilled run without its flag";
    spill_count := spill_count + 1;
  else
    assert head(to_spill) = Flush & !spill_flushing "spill queue got an unexpected message";
    spill_flushing := true;
  endif;
  pop(to_spill);
end;

rule "spill queue sends a run"
  spill_count > 0
==>
begin
  spill_count := spill_count - 1;
  credit_wire := credit_wire + 1;
end;

rule "spill queue reports empty"
  spill_flushing & spill_count = 0 & to_spill.count = 0
==>
begin
  send_kind(from_spill, Empty);
  spill_flushing := false;
end;

invariant "one credit for every run in flight and every spilled run"
  credits + credit_wire + carried(to_directory, Run) + carried(to_spill, Spill) + spill_count = SPILL_DEPTH;

liveness "every pattern can finish" ingress = Sending & control = Running & all_quiet();
