-- Slot pipeline of the context unit, cycle by cycle

const
  KEYS : 2;
  FORBIDDEN : 1;
  GENERATIONS : 2;
  MAX_HELD : 2;
  BANK_ENTRIES : 2;
  FIFO_DEPTH : 3;
  POLICY_DEPTH : 2;
  JOBS : 2;
  ENTRY_MASK : (1 << (2 * BANK_ENTRIES)) - 1;

  -- The drain engine counts the reservation of a slot granted in the same
  -- cycle. The finding target sets this false to repeat the first trace.
  DRAIN_COUNTS_GRANT : true;

  -- Release 1.1: the age walker with its eviction queue and eviction slots,
  -- and the walker's slot request with the scheduler's hold. False keeps the
  -- model as adopted for v1.0, which leaves aging out.
  WALKER_SLOT : false;
  QUEUE_DEPTH : 4;
  SLOT_SPACING : 5;
  -- range of the walker's choices in the clock rule
  WALKER_CHOICES : (WALKER_SLOT ? 1 : 0);

  -- The request as built is made only while no eviction is queued and the
  -- walk reads in flight leave room in the queue. It lasts two cycles, then
  -- waits SLOT_SPACING cycles. The finding target sets both false to repeat
  -- the plan's first version, a level request for as long as a walk is behind.
  REQUEST_NEEDS_QUIET : true;
  REQUEST_SPACED : true;

  -- rumur's liveness proof takes long when each waiting request is followed
  -- on its own. False keeps only the check that some slot is granted while
  -- requests wait.
  EACH_REQUEST : true;

  -- Deliberate faults for the Makefile's fault target; 0 is the design.
  FAULT : 0;

type
  Key : 1..KEYS;
  Way : 0..1;
  Bank : 0..1;
  Entry : 0..2 * BANK_ENTRIES - 1;
  Gen : 0..GENERATIONS - 1;
  Part : 0..1;
  Held : 0..MAX_HELD;
  Inside : 0..12;
  Claim : enum { POLICY, OUTPUTS, JOB };

  Shape : enum { FIRST, LAST };
  Kind : enum { FRAGMENT, VERDICT, EVICTION };
  Verdict : enum { FREE, PENDING, PERMIT, DENY };

  -- One way of the set as the lookup macros hold it. The generation stays
  -- when the way is free. aged stands for an age field that has reached
  -- AGE_LIMIT at the present epoch.
  Word : record
    state : Verdict;
    gen : Gen;
    key : Key;
    aged : boolean;
    outstanding : boolean;
    covered : array [Part] of boolean;
    held : Held;
    head : Entry;
    tail : Entry;
  end;

  Table : array [Way] of Word;

  Request : record
    way : Way;
    gen : Gen;
    key : Key;
  end;

  -- A slot from grant to W. Reservations are taken at grant; the effects are
  -- registered with the result at the end of C and carried out at W.
  Slot : record
    kind : Kind;
    key : Key;
    shape : Shape;
    way : Way;
    gen : Gen;
    reserved : array [Bank] of Entry;
    policy : boolean;
    outputs : boolean;
    job : boolean;

    keep : array [Bank] of boolean;
    append : boolean;
    append_entry : Entry;
    append_next : Entry;
    request : boolean;
    egress : boolean;
    freed : boolean;
    drain : boolean;
    drain_head : Entry;
    drain_count : 1..MAX_HELD;
    drain_egress : boolean;
    drain_spare : Entry;
  end;

  Job : record
    head : Entry;
    count : 1..MAX_HELD;
    egress : boolean;
  end;

var
  odd : boolean;

  ram : Table;
  read_data : Table;
  macro_out : Table;
  result : Table;
  written : array [Way] of boolean;
  shadow : Table;

  young : Slot;
  old : Slot;

  ingress_valid : boolean;
  ingress_key : Key;
  ingress_shape : Shape;
  verdict_valid : boolean;
  verdict : Request;

  next_entry : array [Entry] of Entry;
  free_map : array [Entry] of boolean;
  jobs : array [0..JOBS - 1] of Job;
  job_count : 0..JOBS;
  policy : array [0..POLICY_DEPTH - 1] of Request;
  policy_count : 0..POLICY_DEPTH;
  egress_count : 0..FIFO_DEPTH;
  free_count : 0..FIFO_DEPTH;
  inside : Inside;

  -- Age walker, one walk a way, every walk read taken at the modelled set
  behind : boolean;
  read_pending : array [Way] of boolean;
  read_stale : array [Way] of boolean;
  post : array [Way] of boolean;
  queue : array [0..QUEUE_DEPTH - 1] of Way;
  queue_used : 0..QUEUE_DEPTH;
  slot_wait : 0..SLOT_SPACING;
  walk_slot_req : boolean;
  young_withheld : boolean;
  old_withheld : boolean;

-- Helpers

function BankOf(e : Entry) : Bank;
begin
  return e / BANK_ENTRIES;
end;

function Live(s : Slot) : boolean;
begin
  return !isundefined(s.kind);
end;

function HasFree(b : Bank) : boolean;
begin
  return exists e : Entry do BankOf(e) = b & free_map[e] end;
end;

procedure Take(b : Bank; var taken : Entry);
var found : boolean;
begin
  found := false;
  for e : Entry do
    if !found & BankOf(e) = b & free_map[e] then
      free_map[e] := false;
      taken := e;
      found := true;
    end;
  end;
  assert found "grant took a hold entry that was not free";
end;

procedure Release(e : Entry);
begin
  assert !free_map[e] "hold entry released twice";
  free_map[e] := true;
  undefine next_entry[e];
end;

function Holds(s : Slot; c : Claim) : 0..1;
begin
  if !Live(s) then
    return 0;
  end;
  switch c
  case POLICY: return (s.policy ? 1 : 0);
  case OUTPUTS: return (s.outputs ? 1 : 0);
  else return (s.job ? 1 : 0);
  end;
end;

-- Reservations of the two slots in flight
function InFlight(c : Claim) : 0..2;
begin
  if FAULT = 3 then
    return Holds(young, c);
  end;
  return Holds(young, c) + Holds(old, c);
end;

-- Equal words. An unknown field in the view counts as a difference.
function SameWord(a : Word; b : Word) : boolean;
begin
  if isundefined(a.state) | isundefined(b.state) | isundefined(a.gen) | isundefined(b.gen) then
    return false;
  end;
  if a.state != b.state | a.gen != b.gen then
    return false;
  end;
  if a.state = FREE then
    return true;
  end;
  if isundefined(a.key) | isundefined(a.outstanding) | isundefined(a.held) then
    return false;
  end;
  if isundefined(a.aged) | isundefined(b.aged) then
    return false;
  end;
  if a.key != b.key | a.aged != b.aged | a.outstanding != b.outstanding | a.held != b.held then
    return false;
  end;
  if a.covered[0] != b.covered[0] | a.covered[1] != b.covered[1] then
    return false;
  end;
  if a.held > 0 then
    return a.head = b.head & a.tail = b.tail;
  end;
  return true;
end;

procedure Vacate(var word : Word);
begin
  word.state := FREE;
  undefine word.key;
  undefine word.aged;
  undefine word.outstanding;
  undefine word.covered;
  undefine word.held;
  undefine word.head;
  undefine word.tail;
end;

-- A context with its request outstanding is never stale
function Candidate(word : Word) : boolean;
begin
  if word.state = FREE then
    return false;
  end;
  return !word.outstanding;
end;

function Stale(word : Word) : boolean;
begin
  if !Candidate(word) then
    return false;
  end;
  return word.aged;
end;

procedure Age(var word : Word);
begin
  if !isundefined(word.state) then
    if word.state != FREE then
      word.aged := true;
    end;
  end;
end;

function Ageable(word : Word) : boolean;
begin
  if isundefined(word.state) then
    return false;
  end;
  if word.state = FREE then
    return false;
  end;
  return !word.aged;
end;

-- Context operations of one slot, on the table that the slot sees

procedure Drain(var word : Word; var s : Slot; egress : boolean);
begin
  if word.held > 0 then
    assert !s.drain "slot drains two lists";
    s.drain := true;
    s.drain_head := word.head;
    s.drain_count := word.held;
    s.drain_egress := egress;
    s.drain_spare := word.tail;
  end;
  word.held := 0;
  undefine word.head;
  undefine word.tail;
end;

procedure FreeIfDone(var word : Word);
begin
  if word.state = PERMIT | (word.state = DENY & !word.outstanding) then
    if word.covered[0] & word.covered[1] then
      Vacate(word);
    end;
  end;
end;

-- A new list starts in bank 0 with its spare in bank 1. An append writes the
-- spare and takes a new one from the other bank.
procedure Append(var word : Word; var s : Slot);
var spare : Bank;
begin
  if word.held = 0 then
    s.append_entry := s.reserved[0];
    s.keep[0] := true;
    word.head := s.append_entry;
  else
    s.append_entry := word.tail;
  end;
  spare := 1 - BankOf(s.append_entry);
  s.keep[spare] := true;
  s.append_next := s.reserved[spare];
  s.append := true;
  word.tail := s.append_next;
  word.held := word.held + 1;
end;

-- Hold reserve of two per bank: a fragment of a datagram whose first fragment
-- has not been seen is dropped unless each bank has a free entry besides the
-- one that this slot reserved.
function ReserveShort(word : Word; s : Slot) : boolean;
begin
  if s.shape = FIRST | word.outstanding | FAULT = 5 then
    return false;
  end;
  return !(HasFree(0) & HasFree(1));
end;

-- A stale hit counts as free. The slot evicts a stale hit and a stale way
-- that it replaces, so it may write both ways.
procedure Fragment(var t : Table; var s : Slot; var write : array [Way] of boolean);
var w : Way;
var placed : boolean;
var hit : array [Way] of boolean;
var stale : array [Way] of boolean;
var usable : array [Way] of boolean;
begin
  placed := false;
  for v : Way do
    hit[v] := false;
    if t[v].state != FREE then
      hit[v] := t[v].key = s.key;
    end;
    stale[v] := Stale(t[v]);
    usable[v] := t[v].state = FREE | hit[v] & stale[v];
    if hit[v] & !stale[v] then
      w := v;
      placed := true;
    end;
  end;
  if !placed then
    for v : Way do
      if !placed & usable[v] then
        w := v;
        placed := true;
      end;
    end;
    for v : Way do
      if !placed & stale[v] then
        w := v;
        placed := true;
      end;
    end;
    if placed then
      for v : Way do
        if stale[v] & (hit[v] | v = w) then
          Drain(t[v], s, false);
          Vacate(t[v]);
          write[v] := true;
        end;
      end;
      t[w].gen := (t[w].gen + 1) % GENERATIONS;
      t[w].state := PENDING;
      t[w].key := s.key;
      t[w].aged := false;
      t[w].outstanding := false;
      t[w].covered[0] := false;
      t[w].covered[1] := false;
      t[w].held := 0;
    end;
  end;
  if !placed then
    s.freed := true;
    return;
  end;
  write[w] := true;

  if t[w].state = PENDING & (t[w].held = MAX_HELD | ReserveShort(t[w], s)) then
    Drain(t[w], s, false);
    t[w].state := DENY;
    s.freed := true;
    return;
  end;

  switch t[w].state
  case PERMIT:
    s.egress := true;
  case DENY:
    s.freed := true;
  case PENDING:
    Append(t[w], s);
    if s.shape = FIRST & !t[w].outstanding then
      s.request := true;
      t[w].outstanding := true;
    end;
  end;

  t[w].covered[(s.shape = FIRST ? 0 : 1)] := true;
  FreeIfDone(t[w]);
end;

procedure VerdictSlot(var t : Table; var s : Slot; var write : array [Way] of boolean);
var w : Way;
begin
  w := s.way;
  if t[w].state = PENDING | t[w].state = DENY then
    if t[w].outstanding & t[w].gen = s.gen then
      write[w] := true;
      t[w].outstanding := false;
      if t[w].state = PENDING then
        if s.key != FORBIDDEN then
          t[w].state := PERMIT;
          Drain(t[w], s, true);
        else
          t[w].state := DENY;
          Drain(t[w], s, false);
        end;
      end;
      FreeIfDone(t[w]);
    end;
  end;
end;

-- An eviction reads its way again and evicts it only if it is still stale
procedure EvictionSlot(var t : Table; var s : Slot; var write : array [Way] of boolean);
begin
  if Stale(t[s.way]) then
    write[s.way] := true;
    Drain(t[s.way], s, false);
    Vacate(t[s.way]);
  end;
end;

procedure Compute(var t : Table; var s : Slot; var write : array [Way] of boolean);
begin
  for w : Way do
    write[w] := false;
  end;
  for b : Bank do
    s.keep[b] := false;
  end;
  s.append := false;
  s.request := false;
  s.egress := false;
  s.freed := false;
  s.drain := false;
  switch s.kind
  case FRAGMENT:
    Fragment(t, s, write);
  case VERDICT:
    VerdictSlot(t, s, write);
  case EVICTION:
    EvictionSlot(t, s, write);
  end;
end;

-- Initial state: after the reset sweep

startstate
begin
  odd := false;
  for w : Way do
    ram[w].gen := 0;
    Vacate(ram[w]);
  end;
  shadow := ram;
  undefine read_data;
  undefine macro_out;
  undefine result;
  for w : Way do
    written[w] := false;
  end;
  undefine young;
  undefine old;
  ingress_valid := false;
  undefine ingress_key;
  undefine ingress_shape;
  verdict_valid := false;
  undefine verdict;
  undefine next_entry;
  for e : Entry do
    free_map[e] := true;
  end;
  undefine jobs;
  job_count := 0;
  undefine policy;
  policy_count := 0;
  egress_count := 0;
  free_count := 0;
  inside := 0;
  behind := false;
  for w : Way do
    read_pending[w] := false;
    post[w] := false;
  end;
  undefine read_stale;
  undefine queue;
  queue_used := 0;
  slot_wait := 0;
  walk_slot_req := false;
  young_withheld := false;
  old_withheld := false;
end;

-- Eviction queue room, counting the walk reads and posts in flight
function Room() : boolean;
var in_flight : 0..4;
begin
  in_flight := 0;
  for w : Way do
    if read_pending[w] then
      in_flight := in_flight + 1;
    end;
    if post[w] then
      in_flight := in_flight + 1;
    end;
  end;
  if FAULT = 11 then
    return queue_used <= QUEUE_DEPTH - 2;
  end;
  return queue_used + in_flight <= QUEUE_DEPTH - 2;
end;

-- Walk reads on the edges that no slot uses for the way
function SlotRead() : boolean;
begin
  return !odd & Live(young);
end;

function SlotWrite(w : Way) : boolean;
begin
  return odd & (Live(old) | FAULT = 10) & written[w];
end;

function WalkReads(w : Way) : boolean;
begin
  return WALKER_SLOT & Room() & !SlotRead() & !SlotWrite(w);
end;

function WalkSteps(w : Way) : boolean;
begin
  return WalkReads(w) | !Candidate(ram[w]);
end;

-- ACL engine and epoch

procedure Answer();
begin
  verdict := policy[0];
  verdict_valid := true;
  if policy_count = 2 then
    policy[0] := policy[1];
  end;
  undefine policy[policy_count - 1];
  policy_count := policy_count - 1;
end;

-- Any live context may reach its age limit, and every copy of it in the
-- pipeline ages with it.
function MayAge(w : Way) : boolean;
begin
  return Ageable(ram[w]) | Ageable(shadow[w]) | Ageable(macro_out[w]) | Ageable(result[w]);
end;

procedure AgeWay(w : Way);
begin
  Age(ram[w]);
  Age(shadow[w]);
  Age(macro_out[w]);
  Age(result[w]);
end;

-- Core clock. Every decision is taken from the registered state, then all
-- registers are updated together. egress_ready and free_ready are the ports'
-- ready inputs in this cycle; arrival_key (0 for none) and arrival_shape give
-- the fragment that the parser offers to the ingress register.
--
-- With the walker, falls_behind puts a walk eight pairs behind its pace for
-- the next cycle, in place of the pace pointers. Only a step of a walk
-- shortens its lag, and one bit stands for both walks, so the walker stays
-- behind until both walks step in one cycle. A walk steps when it reads its
-- way or its way holds no candidate (a clean pair that it may pass). answers
-- moves a verdict from the ACL engine, and ages brings the contexts of the
-- ways in its bits to their age limit, both before an even cycle. Fragments
-- are offered in even cycles only, because one offered in an odd cycle would
-- wait for the same grant.

ruleset egress_ready : boolean do
ruleset free_ready : boolean do
ruleset arrival_key : 0..KEYS do
ruleset arrival_shape : Shape do
ruleset falls_behind : 0..WALKER_CHOICES do
ruleset answers : 0..WALKER_CHOICES do
ruleset ages : 0..3 * WALKER_CHOICES do
  rule "clock"
    (arrival_key = 0 & arrival_shape = FIRST | arrival_key != 0 & !ingress_valid)
    & (!egress_ready | egress_count > 0) & (!free_ready | free_count > 0)
    & (!WALKER_SLOT | arrival_key = 0 | !odd)
    & (falls_behind = 0 | !behind | WalkSteps(0) & WalkSteps(1))
    & (answers = 0 | !odd & policy_count > 0 & !verdict_valid)
    & (ages = 0 | !odd & (ages % 2 = 0 | MayAge(0)) & (ages < 2 | MayAge(1)))
  ==>
  var view : Table;
  var write : array [Way] of boolean;
  var grant : Slot;
  var granted : boolean;
  var drained : boolean;
  var room : 0..FIFO_DEPTH + 3;
  var busy : boolean;
  var busy_bank : Bank;
  var e : Entry;
  var egress_push : 0..2;
  var free_push : 0..2;
  var previous_gen : Gen;
  var withheld : boolean;
  var queue_room : boolean;
  var quiet : boolean;
  var raise : boolean;
  var slot_read : boolean;
  var slot_write : array [Way] of boolean;
  var walk_grant : array [Way] of boolean;
  var walk_steps : array [Way] of boolean;
  var pop : 0..1;
  begin
    egress_push := 0;
    free_push := 0;
    busy := false;
    granted := false;
    withheld := false;
    pop := 0;
    undefine grant;

    if answers = 1 then
      Answer();
    end;
    for w : Way do
      if (ages / (1 << w)) % 2 = 1 then
        AgeWay(w);
      end;
    end;

    -- C stage of the old slot, with the previous slot's result forwarded
    if !odd & Live(old) then
      for w : Way do
        if written[w] & FAULT != 1 then
          view[w] := result[w];
          if FAULT = 2 then
            view[w].key := macro_out[w].key;
            view[w].gen := macro_out[w].gen;
          end;
        else
          view[w] := macro_out[w];
        end;
      end;
      for w : Way do
        assert SameWord(view[w], shadow[w]) "forwarded view differs from serial processing";
      end;
      Compute(view, old, write);
      shadow := view;
    end;

    -- Grant for the next slot, counting the two slots in flight. While the
    -- walker's request is high nothing is granted.
    if odd then
      withheld := walk_slot_req;
      if verdict_valid then
        if !withheld & job_count + InFlight(JOB) < JOBS & (FAULT != 12 | Room()) then
          grant.kind := VERDICT;
          grant.way := verdict.way;
          grant.gen := verdict.gen;
          grant.key := verdict.key;
          grant.policy := false;
          grant.outputs := false;
          grant.job := true;
          granted := true;
        end;
      elsif queue_used > 0 then
        if (!withheld | FAULT = 9) & job_count + InFlight(JOB) < JOBS then
          grant.kind := EVICTION;
          grant.way := queue[0];
          grant.policy := false;
          grant.outputs := false;
          grant.job := true;
          granted := true;
          pop := 1;
        end;
      elsif !withheld & ingress_valid & HasFree(0) & HasFree(1)
            & (ingress_shape != FIRST | policy_count + InFlight(POLICY) < POLICY_DEPTH)
            & egress_count + InFlight(OUTPUTS) < FIFO_DEPTH
            & free_count + InFlight(OUTPUTS) < FIFO_DEPTH
            & job_count + InFlight(JOB) < JOBS then
        grant.kind := FRAGMENT;
        grant.key := ingress_key;
        grant.shape := ingress_shape;
        grant.policy := ingress_shape = FIRST;
        grant.outputs := true;
        grant.job := true;
        granted := true;
      end;
      if Live(old) then
        if old.append then
          busy := true;
          busy_bank := BankOf(old.append_entry);
        end;
      end;
    end;

    -- Drain engine: one held entry a cycle, never in a bank that W writes in
    -- the same cycle, and only into room that no slot in flight or being
    -- granted has reserved
    drained := false;
    if job_count > 0 then
      e := jobs[0].head;
      room := (jobs[0].egress ? egress_count : free_count) + InFlight(OUTPUTS);
      if DRAIN_COUNTS_GRANT & granted then
        room := room + (grant.outputs ? 1 : 0);
      end;
      if !(busy & busy_bank = BankOf(e)) & (room < FIFO_DEPTH | FAULT = 4) then
        drained := true;
        if jobs[0].egress then
          egress_push := egress_push + 1;
        else
          free_push := free_push + 1;
        end;
      end;
    end;

    for w : Way do
      slot_write[w] := SlotWrite(w);
    end;

    if WALKER_SLOT then
      -- Walk reads
      slot_read := SlotRead();
      queue_room := Room();
      for w : Way do
        walk_grant[w] := WalkReads(w);
        walk_steps[w] := WalkSteps(w);
      end;
      if !odd & young_withheld then
        assert !slot_read "a withheld slot's edge carries a slot access";
      end;
      if odd & old_withheld then
        assert !slot_write[0] & !slot_write[1] "a withheld slot's edge carries a slot access";
      end;

      -- Slot request
      quiet := (queue_used = 0 & queue_room) | !REQUEST_NEEDS_QUIET;
      raise := behind & quiet & slot_wait = 0;
      if REQUEST_SPACED then
        walk_slot_req := raise | quiet & slot_wait = SLOT_SPACING;
        if raise then
          slot_wait := SLOT_SPACING;
        elsif slot_wait > 0 then
          slot_wait := slot_wait - 1;
        end;
      else
        walk_slot_req := raise;
      end;

      -- Eviction queue, posts behind the entry that a grant pops
      assert queue_used - pop + (post[0] ? 1 : 0) + (post[1] ? 1 : 0) <= QUEUE_DEPTH
        "eviction queue overflows";
      if pop = 1 then
        for i : 0..QUEUE_DEPTH - 2 do
          if i + 1 < queue_used then
            queue[i] := queue[i + 1];
          end;
        end;
        undefine queue[queue_used - 1];
        queue_used := queue_used - 1;
      end;
      for w : Way do
        if post[w] then
          queue[queue_used] := w;
          queue_used := queue_used + 1;
        end;
      end;

      -- Walk registers and lag
      if walk_steps[0] & walk_steps[1] then
        behind := false;
      end;
      if falls_behind = 1 then
        behind := true;
      end;
      for w : Way do
        post[w] := read_pending[w] & read_stale[w];
        read_pending[w] := walk_grant[w];
        if walk_grant[w] then
          read_stale[w] := Stale(ram[w]);
        else
          undefine read_stale[w];
        end;
      end;
    end;

    -- Register updates

    if !odd then
      if Live(old) then
        for w : Way do
          written[w] := write[w];
          if write[w] then
            result[w] := view[w];
          else
            undefine result[w];
          end;
        end;
        undefine macro_out;
      elsif FAULT != 10 then
        for w : Way do
          written[w] := false;
        end;
        undefine result;
      end;
      -- R stage: the read is captured on this even edge. The old slot writes
      -- on the next odd edge, so its ways are poisoned in the read data: any
      -- use of them without forwarding reads an undefined value.
      if Live(young) then
        for w : Way do
          if Live(old) & write[w] then
            undefine read_data[w];
          else
            read_data[w] := ram[w];
          end;
        end;
      end;
    end;

    if drained then
      if jobs[0].count > 1 then
        jobs[0].head := next_entry[e];
        jobs[0].count := jobs[0].count - 1;
      else
        if job_count = 2 then
          jobs[0] := jobs[1];
        end;
        undefine jobs[job_count - 1];
        job_count := job_count - 1;
      end;
      Release(e);
    end;

    if odd then
      if granted then
        if grant.kind = FRAGMENT then
          Take(0, grant.reserved[0]);
          Take(1, grant.reserved[1]);
          ingress_valid := false;
          undefine ingress_key;
          undefine ingress_shape;
          inside := inside + 1;
        else
          verdict_valid := false;
          undefine verdict;
        end;
      end;

      -- W stage: the result is written on this odd edge
      for w : Way do
        if slot_write[w] then
          previous_gen := ram[w].gen;
          ram[w] := result[w];
          if FAULT = 8 then
            ram[w].gen := previous_gen;
          end;
        end;
      end;
      if Live(old) then
        if old.append then
          next_entry[old.append_entry] := old.append_next;
        end;
        if old.kind = FRAGMENT & FAULT != 6 then
          for b : Bank do
            if !old.keep[b] then
              Release(old.reserved[b]);
            end;
          end;
        end;
        if old.request then
          assert old.policy & policy_count < POLICY_DEPTH "granted slot found no policy entry";
          for w : Way do
            if written[w] & ram[w].state != FREE then
              if ram[w].key = old.key then
                policy[policy_count].way := w;
                policy[policy_count].gen := ram[w].gen;
                policy[policy_count].key := old.key;
              end;
            end;
          end;
          policy_count := policy_count + 1;
        end;
        if old.egress then
          assert old.outputs "granted slot has no egress reservation";
          egress_push := egress_push + 1;
        end;
        if old.freed & FAULT != 7 then
          assert old.outputs "granted slot has no freed-handle reservation";
          free_push := free_push + 1;
        end;
        if old.drain then
          assert old.job & job_count < JOBS "granted slot found no drain job";
          jobs[job_count].head := old.drain_head;
          jobs[job_count].count := old.drain_count;
          jobs[job_count].egress := old.drain_egress;
          job_count := job_count + 1;
          Release(old.drain_spare);
        end;
      end;

      -- D stage: macro outputs registered on this odd edge
      if Live(young) then
        macro_out := read_data;
      end;
      undefine read_data;
    end;

    -- Output FIFOs
    assert egress_count + egress_push <= FIFO_DEPTH "egress FIFO overflows";
    assert free_count + free_push <= FIFO_DEPTH "freed-handle FIFO overflows";
    if egress_ready & egress_count > 0 then
      egress_count := egress_count - 1;
      inside := inside - 1;
    end;
    if free_ready & free_count > 0 then
      free_count := free_count - 1;
      inside := inside - 1;
    end;
    egress_count := egress_count + egress_push;
    free_count := free_count + free_push;

    -- Ingress register takes the offered fragment
    if arrival_key != 0 then
      ingress_valid := true;
      ingress_key := arrival_key;
      ingress_shape := arrival_shape;
    end;

    -- Slots advance on the odd edge
    if odd then
      old := young;
      old_withheld := young_withheld;
      young_withheld := withheld;
      if granted then
        young := grant;
      else
        undefine young;
      end;
    end;
    odd := !odd;
  end;
end;
end;
end;
end;
end;
end;
end;

-- ACL engine. It answers between an odd and an even edge only, which keeps
-- its interleavings with the clock few. With the walker modelled it answers
-- inside the clock rule, as does the epoch.

rule "ACL answers"
  !WALKER_SLOT & odd = false & policy_count > 0 & !verdict_valid
==>
begin
  Answer();
end;

-- Hold pool ownership and handle conservation

function Bit(e : Entry) : 0..ENTRY_MASK;
begin
  return 1 << e;
end;

function Ownership() : boolean;
var once : 0..ENTRY_MASK;
var twice : 0..ENTRY_MASK;
var p : Entry;
begin
  once := 0;
  twice := 0;
  for e : Entry do
    if free_map[e] then
      once := once | Bit(e);
    end;
  end;
  if Live(young) then
    if young.kind = FRAGMENT then
      for b : Bank do
        twice := twice | (once & Bit(young.reserved[b]));
        once := once | Bit(young.reserved[b]);
      end;
    end;
  end;
  if Live(old) then
    if old.kind = FRAGMENT then
      for b : Bank do
        twice := twice | (once & Bit(old.reserved[b]));
        once := once | Bit(old.reserved[b]);
      end;
    end;
  end;
  for w : Way do
    if ram[w].state != FREE then
      if ram[w].held > 0 then
        p := ram[w].head;
        for i := 1 to ram[w].held do
          twice := twice | (once & Bit(p));
          once := once | Bit(p);
          p := next_entry[p];
        end;
        twice := twice | (once & Bit(p));
        once := once | Bit(p);
        if p != ram[w].tail then
          return false;
        end;
      end;
    end;
  end;
  for j : 0..JOBS - 1 do
    if j < job_count then
      p := jobs[j].head;
      for i := 1 to jobs[j].count do
        twice := twice | (once & Bit(p));
        once := once | Bit(p);
        if i < jobs[j].count then
          p := next_entry[p];
        end;
      end;
    end;
  end;
  return once = ENTRY_MASK & twice = 0;
end;

function Accounted() : Inside;
var n : Inside;
begin
  n := egress_count + free_count;
  for w : Way do
    if ram[w].state != FREE then
      n := n + ram[w].held;
    end;
  end;
  for j : 0..JOBS - 1 do
    if j < job_count then
      n := n + jobs[j].count;
    end;
  end;
  if Live(young) then
    if young.kind = FRAGMENT then
      n := n + 1;
    end;
  end;
  if Live(old) then
    if old.kind = FRAGMENT then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every hold entry is free, reserved, or in exactly one list or job"
  Ownership();

invariant "every accepted handle is in a slot, a list, a job or an output FIFO"
  inside = Accounted();

invariant "the macros hold the serial state between slots"
  Live(old) | forall w : Way do SameWord(ram[w], shadow[w]) end;

liveness "a waiting fragment or verdict is granted"
  WALKER_SLOT | !ingress_valid & !verdict_valid;

-- With the walker each waiting request is followed on its own, which keeps
-- rumur's liveness proof shorter than one property for all of them. The
-- eviction queue is popped in order, so the next eviction slot takes its head.

liveness "a slot is granted while requests wait"
  !WALKER_SLOT | Live(young) | !ingress_valid & !verdict_valid & queue_used = 0;

liveness "a waiting verdict is granted"
  !WALKER_SLOT | !EACH_REQUEST | !verdict_valid;

liveness "a waiting eviction is granted"
  !WALKER_SLOT | !EACH_REQUEST | queue_used = 0 | Live(young) & young.kind = EVICTION;

liveness "a waiting fragment is granted"
  !WALKER_SLOT | !EACH_REQUEST | !ingress_valid;
