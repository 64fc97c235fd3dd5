-- Snoop pipeline model

-- Design rules under test. The make fragment turns each one off in a copy
-- of this file and expects the checker to find the failure.
const
  SNOOP_BEFORE_PUT: true;
  HIT_MEETS_PIPELINE: true;
  FILL_MEETS_PIPELINE: true;
  WINDOW_COVERS_MATCH_STAGE: true;
  RETRY_DECIDED_ONCE: true;
  RETRIED_SNOOP_KEEPS_HIT: true;
  COUNT_STOPS_AT_ZERO: true;
  WINDOW_FOLLOWS_LINE: true;

  -- ATOMIC_CONTROL [7:4], set for each run by the make fragment
  FIELD: 0;

  -- Size of one run
  SNOOP_BUDGET: 2;
  ATOMIC_BUDGET: 3;
  PUT_BUDGET: 1;
  SWITCH_BUDGET: 1;

  LATENCY: 5;

type
  Line: 0..1;
  Port: 0..1;
  TrackerIndex: 0..1;
  TagIndex: 0..1;
  Stage: 1..LATENCY;
  Count: 0..15;

  SnoopInput: enum { NoSnoopInput, ReadInput, WriteInput };
  AtomicInput: enum { NoAtomic, GetLockLine, PutConditional, FabricReturn };

  -- Inputs of one cycle
  -- The core side offers one event a cycle. A context switch may also
  -- meet a fill in the same cycle.
  SnoopChoice: enum { NoSnoop, ReadLine0, ReadLine1, WriteLine0, WriteLine1 };
  Event: enum { NoEvent, GetLockLine0, GetLockLine1, PutConditional0, PutConditional1,
                Return0, Return1, ReturnAndSwitch0, ReturnAndSwitch1,
                PlainPut0, PlainPut1, ContextSwitch };
  Kind: enum { ReadExclusive, WriteThrough, PlainWrite };

  SnoopAddress: record
    valid: boolean;
    write: boolean;
    line: Line;
  end;

  MatchRegister: record
    valid: boolean;
    write: boolean;
    line: Line;
    hit: boolean;
    retry: boolean;
    tracker_match: array [TrackerIndex] of boolean;
    tag_match: array [TagIndex] of boolean;
  end;

  Response: record
    valid: boolean;
    hit: boolean;
    retry: boolean;
  end;

  -- stale is checker state: a snooped WRITE of the line reached the snoop
  -- register after the entry got its data
  TrackerEntry: record
    valid: boolean;
    kind: Kind;
    line: Line;
    marked: boolean;
    stale: boolean;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
    stale: boolean;
  end;

  ReservationState: record
    valid: boolean;
    line: Line;
    stale: boolean;
  end;

var
  address: array [Port] of SnoopAddress;
  match: array [Port] of MatchRegister;
  reduced: array [Port] of Response;
  response: array [Port] of Response;
  pins: array [Port] of Response;

  tracker: array [TrackerIndex] of TrackerEntry;
  tag: array [TagIndex] of TagEntry;
  least_recent: TagIndex;
  reservation: ReservationState;
  count: Count;
  window_line: Line;

  snoops_left: 0..SNOOP_BUDGET;
  atomics_left: 0..ATOMIC_BUDGET;
  puts_left: 0..PUT_BUDGET;
  switches_left: 0..SWITCH_BUDGET;

  -- checker state: snoop seen at the pins 1 to 5 cycles ago, whether it is
  -- to be answered RETRY, and the count and window line as the window rules
  -- give them
  history: array [Port] of array [Stage] of boolean;
  retry_history: array [Port] of array [Stage] of boolean;
  window_count: 0..FIELD;
  rule_line: Line;

-- Clear a snoop address register
procedure ClearAddress(var entry: SnoopAddress);
begin
  entry.valid := false;
  undefine entry.write;
  undefine entry.line;
end;

procedure ClearMatch(var entry: MatchRegister);
begin
  entry.valid := false;
  undefine entry.write;
  undefine entry.line;
  undefine entry.hit;
  undefine entry.retry;
  undefine entry.tracker_match;
  undefine entry.tag_match;
end;

procedure ClearResponse(var entry: Response);
begin
  entry.valid := false;
  undefine entry.hit;
  undefine entry.retry;
end;

procedure ClearTracker(var entry: TrackerEntry);
begin
  entry.valid := false;
  undefine entry.kind;
  undefine entry.line;
  undefine entry.marked;
  undefine entry.stale;
end;

procedure ClearTag(var entry: TagEntry);
begin
  entry.valid := false;
  undefine entry.line;
  undefine entry.stale;
end;

procedure ClearReservation(var entry: ReservationState);
begin
  entry.valid := false;
  undefine entry.line;
  undefine entry.stale;
end;

function TrackerOnLine(line: Line): boolean;
begin
  return exists i: TrackerIndex do tracker[i].valid & tracker[i].line = line end;
end;

function HeldTag(line: Line): boolean;
begin
  return exists j: TagIndex do tag[j].valid & tag[j].line = line end;
end;

function WritingThrough(line: Line): boolean;
begin
  return exists i: TrackerIndex do
           tracker[i].valid & tracker[i].kind = WriteThrough & tracker[i].line = line
         end;
end;

-- Window line held under the reservation or by its write-through
function WindowLive(): boolean;
begin
  return count != 0 & HeldTag(window_line)
         & (reservation.valid | WritingThrough(window_line));
end;

-- Snooped WRITE of the window line meets an open window
-- The decision is taken once, in the reservation stage, with the count as
-- it stood at the start of the cycle.
function Retried(p: Port): boolean;
begin
  return address[p].valid & address[p].write & WindowLive()
         & address[p].line = window_line;
end;

-- Line still in the first two stages
-- These are the snoops that are registered but not yet applied to the tags
-- and trackers. A snoop answered RETRY is never applied.
function InWindow(line: Line): boolean;
begin
  for p: Port do
    if address[p].valid & address[p].line = line
       & !(RETRIED_SNOOP_KEEPS_HIT & Retried(p)) then
      return true;
    end;
    if WINDOW_COVERS_MATCH_STAGE & match[p].valid & match[p].line = line
       & !(RETRIED_SNOOP_KEEPS_HIT & match[p].retry) then
      return true;
    end;
  end;
  return false;
end;

-- Snooped WRITE of the line reaches the reservation compare this cycle
function ReservationLost(): boolean;
begin
  return reservation.valid
         & exists p: Port do
             address[p].valid & address[p].write & address[p].line = reservation.line
             & !Retried(p)
           end;
end;

startstate
begin
  for p: Port do
    ClearAddress(address[p]);
    ClearMatch(match[p]);
    ClearResponse(reduced[p]);
    ClearResponse(response[p]);
    ClearResponse(pins[p]);
    for s: Stage do
      history[p][s] := false;
      retry_history[p][s] := false;
    end;
  end;
  for i: TrackerIndex do
    ClearTracker(tracker[i]);
  end;
  for j: TagIndex do
    ClearTag(tag[j]);
  end;
  least_recent := 0;
  ClearReservation(reservation);
  count := 0;
  undefine window_line;
  window_count := 0;
  undefine rule_line;
  snoops_left := SNOOP_BUDGET;
  atomics_left := ATOMIC_BUDGET;
  puts_left := PUT_BUDGET;
  switches_left := SWITCH_BUDGET;
end;

function SnoopKindOf(choice: SnoopChoice): SnoopInput;
begin
  switch choice
  case NoSnoop: return NoSnoopInput;
  case ReadLine0, ReadLine1: return ReadInput;
  else return WriteInput;
  end;
end;

function SnoopLineOf(choice: SnoopChoice): Line;
begin
  return (choice = ReadLine1 | choice = WriteLine1) ? 1 : 0;
end;

function EventLine(event: Event): Line;
begin
  switch event
  case GetLockLine1, PutConditional1, Return1, ReturnAndSwitch1, PlainPut1: return 1;
  else return 0;
  end;
end;

function EventAtomic(event: Event): AtomicInput;
begin
  switch event
  case GetLockLine0, GetLockLine1: return GetLockLine;
  case PutConditional0, PutConditional1: return PutConditional;
  case Return0, Return1, ReturnAndSwitch0, ReturnAndSwitch1: return FabricReturn;
  else return NoAtomic;
  end;
end;

-- One clock cycle
ruleset choice0: SnoopChoice; choice1: SnoopChoice; event: Event do
  rule "cycle"
    (choice0 = NoSnoop ? 0 : 1) + (choice1 = NoSnoop ? 0 : 1) <= snoops_left
    & ((EventAtomic(event) = GetLockLine | EventAtomic(event) = PutConditional) -> atomics_left > 0)
    & (EventAtomic(event) = FabricReturn -> tracker[EventLine(event)].valid)
    & ((event = PlainPut0 | event = PlainPut1) -> puts_left > 0)
    & ((event = ContextSwitch | event = ReturnAndSwitch0 | event = ReturnAndSwitch1)
       -> switches_left > 0)
  ==>
  var
    next_tracker: array [TrackerIndex] of TrackerEntry;
    next_tag: array [TagIndex] of TagEntry;
    next_least_recent: TagIndex;
    next_reservation: ReservationState;
    next_count: Count;
    next_window_line: Line;
    next_window_count: 0..FIELD;
    next_rule_line: Line;
    retried: 0..2;
    expected: 0..2;
    expect_retry: array [Port] of boolean;
    next_match: array [Port] of MatchRegister;
    lost: boolean;
    hit: boolean;
    allocate: boolean;
    allocate_kind: Kind;
    victim: TagIndex;
    input_kind: array [Port] of SnoopInput;
    input_line: array [Port] of Line;
    snoop0: SnoopInput;
    snoop1: SnoopInput;
    line0: Line;
    line1: Line;
    atomic: AtomicInput;
    atomic_line: Line;
    returning: TrackerIndex;
    issue_put: boolean;
    put_line: Line;
    context_switch: boolean;
  begin
    snoop0 := SnoopKindOf(choice0);
    snoop1 := SnoopKindOf(choice1);
    line0 := SnoopLineOf(choice0);
    line1 := SnoopLineOf(choice1);
    atomic := EventAtomic(event);
    atomic_line := EventLine(event);
    returning := EventLine(event);
    issue_put := event = PlainPut0 | event = PlainPut1;
    put_line := EventLine(event);
    context_switch := event = ContextSwitch | event = ReturnAndSwitch0 | event = ReturnAndSwitch1;
    if issue_put & TrackerOnLine(put_line) then
      return;
    end;

    next_tracker := tracker;
    next_tag := tag;
    next_least_recent := least_recent;
    next_reservation := reservation;
    next_count := count;
    next_window_count := window_count;
    if count = 0 then undefine next_window_line; else next_window_line := window_line; end;
    if window_count = 0 then undefine next_rule_line; else next_rule_line := rule_line; end;
    allocate := false;
    input_kind[0] := snoop0;
    input_kind[1] := snoop1;
    if snoop0 = NoSnoopInput then undefine input_line[0]; else input_line[0] := line0; end;
    if snoop1 = NoSnoopInput then undefine input_line[1]; else input_line[1] := line1; end;

    -- Compare the registered addresses with trackers and tags
    for p: Port do
      if address[p].valid then
        next_match[p].valid := true;
        next_match[p].write := address[p].write;
        next_match[p].line := address[p].line;
        next_match[p].hit := false;
        next_match[p].retry := Retried(p);
        for i: TrackerIndex do
          next_match[p].tracker_match[i] := tracker[i].valid & tracker[i].line = address[p].line;
          if next_match[p].tracker_match[i] & tracker[i].kind = WriteThrough then
            next_match[p].hit := true;
          end;
        end;
        for j: TagIndex do
          next_match[p].tag_match[j] := tag[j].valid & tag[j].line = address[p].line;
          if next_match[p].tag_match[j] then
            next_match[p].hit := true;
          end;
        end;
      else
        ClearMatch(next_match[p]);
      end;
    end;

    -- Decide reservation loss against the registered addresses
    lost := ReservationLost();
    if lost then
      ClearReservation(next_reservation);
    end;

    -- Count the snoops answered RETRY
    -- The checker counts the snoops that it expected to be retried.
    retried := 0;
    expected := 0;
    for p: Port do
      if Retried(p) then
        retried := retried + 1;
      end;
      if retry_history[p][1] then
        expected := expected + 1;
      end;
    end;
    if retried <= count then
      next_count := count - retried;
    elsif COUNT_STOPS_AT_ZERO then
      next_count := 0;
    else
      next_count := count + 16 - retried;
    end;
    next_window_count := (expected >= window_count) ? 0 : window_count - expected;

    -- Clear the count once the window line is not live
    -- A snooped READ of the line in the reservation stage invalidates it at
    -- this edge, so the count goes with it.
    if WINDOW_FOLLOWS_LINE & count != 0 then
      if !WindowLive()
         | exists p: Port do
             address[p].valid & !address[p].write & address[p].line = window_line
           end then
        next_count := 0;
      end;
    end;

    -- Apply the match registers to tags and trackers
    for p: Port do
      if match[p].valid & !match[p].retry then
        for j: TagIndex do
          if match[p].tag_match[j] then
            ClearTag(next_tag[j]);
          end;
        end;
        for i: TrackerIndex do
          if match[p].tracker_match[i] & next_tracker[i].valid then
            if next_tracker[i].kind = ReadExclusive then
              next_tracker[i].marked := true;
            elsif next_tracker[i].kind = WriteThrough & match[p].write then
              next_tracker[i].marked := true;
            end;
          end;
        end;
      end;
    end;

    -- Atomic unit operation
    switch atomic
    case GetLockLine:
      hit := HeldTag(atomic_line) & !(HIT_MEETS_PIPELINE & InWindow(atomic_line));
      if hit then
        -- Keep the count only on the window line
        if count != 0 then
          if window_line != atomic_line then
            next_count := 0;
          end;
        end;
        if window_count != 0 then
          if rule_line != atomic_line then
            next_window_count := 0;
          end;
        end;
        for j: TagIndex do
          if tag[j].valid & tag[j].line = atomic_line then
            next_reservation.valid := true;
            next_reservation.line := atomic_line;
            next_reservation.stale := tag[j].stale;
            next_least_recent := (j = 0) ? 1 : 0;
          end;
        end;
      else
        allocate := true;
        allocate_kind := ReadExclusive;
      end;

    -- A passed PUTLLC keeps the window through its write-through
    case PutConditional:
      if reservation.valid & reservation.line = atomic_line & HeldTag(atomic_line)
         & !(SNOOP_BEFORE_PUT & lost) then
        assert !reservation.stale "PUTLLC passes after a snooped WRITE of its line";
        ClearReservation(next_reservation);
        allocate := true;
        allocate_kind := WriteThrough;
      else
        next_count := 0;
        next_window_count := 0;
      end;

    case FabricReturn:
      if tracker[returning].kind = ReadExclusive
         & !tracker[returning].marked & !context_switch
         & !(FILL_MEETS_PIPELINE & InWindow(tracker[returning].line)) then
        assert !HeldTag(tracker[returning].line) "fill meets a held line";
        victim := least_recent;
        for j: TagIndex do
          if !tag[j].valid then
            victim := j;
          end;
        end;
        for j: TagIndex do
          if tag[j].valid & tag[j].line = tracker[returning].line then
            victim := j;
          end;
        end;
        next_tag[victim].valid := true;
        next_tag[victim].line := tracker[returning].line;
        next_tag[victim].stale := tracker[returning].stale;
        next_least_recent := (victim = 0) ? 1 : 0;
        next_reservation.valid := true;
        next_reservation.line := tracker[returning].line;
        next_reservation.stale := tracker[returning].stale;
        next_count := FIELD;
        next_window_line := tracker[returning].line;
        next_window_count := FIELD;
        next_rule_line := tracker[returning].line;
      end;

      -- Close the window at the response that ends its write-through
      -- This matters only after a GETLLAR hit of the line during the
      -- write-through, which the block holds back until the tracker retires
      -- and this model lets through.
      if tracker[returning].kind = WriteThrough then
        if count != 0 then
          if window_line = tracker[returning].line then
            next_count := 0;
          end;
        end;
        if window_count != 0 then
          if rule_line = tracker[returning].line then
            next_window_count := 0;
          end;
        end;
      end;
      ClearTracker(next_tracker[returning]);

    else
    end;

    -- Allocate a tracker for a READ_EXCL or a write-through
    -- A request that finds no free tracker or a live tracker on its line
    -- waits in the outbound queue, which is outside this model, so that
    -- combination of inputs leaves the state unchanged.
    if allocate then
      if TrackerOnLine(atomic_line) then
        return;
      end;
      for i: TrackerIndex do
        if allocate & !tracker[i].valid then
          next_tracker[i].valid := true;
          next_tracker[i].kind := allocate_kind;
          next_tracker[i].line := atomic_line;
          next_tracker[i].marked := false;
          next_tracker[i].stale := false;
          allocate := false;
        end;
      end;
      if allocate then
        return;
      end;
    end;

    -- Issue a plain put and compare it with the tags
    if issue_put then
      for j: TagIndex do
        if next_tag[j].valid & next_tag[j].line = put_line then
          ClearTag(next_tag[j]);
        end;
      end;
      if next_reservation.valid & next_reservation.line = put_line then
        ClearReservation(next_reservation);
        next_count := 0;
        next_window_count := 0;
      end;
      allocate := true;
      for i: TrackerIndex do
        if allocate & !tracker[i].valid & !next_tracker[i].valid then
          next_tracker[i].valid := true;
          next_tracker[i].kind := PlainWrite;
          next_tracker[i].line := put_line;
          next_tracker[i].marked := false;
          next_tracker[i].stale := false;
          allocate := false;
        end;
      end;
      if allocate then
        return;
      end;
    end;

    -- Context switch
    if context_switch then
      ClearReservation(next_reservation);
      next_count := 0;
      next_window_count := 0;
      for i: TrackerIndex do
        if next_tracker[i].valid & next_tracker[i].kind = ReadExclusive then
          next_tracker[i].marked := true;
        end;
      end;
    end;

    -- Close the checker's window once neither the reservation nor a
    -- write-through holds its line
    if next_window_count != 0 then
      if !next_reservation.valid
         & !exists i: TrackerIndex do
              next_tracker[i].valid & next_tracker[i].kind = WriteThrough
              & next_tracker[i].line = next_rule_line
            end then
        next_window_count := 0;
      end;
    end;

    -- Decide which entering snoops the window will retry
    -- The reservation stage decides in the next cycle from the state that
    -- this edge leaves, and the checker takes its count from the rules. A
    -- snooped READ of the window line closes the window for the snoops
    -- that follow it, but not for a WRITE beside it on the other port.
    for p: Port do
      expect_retry[p] := input_kind[p] = WriteInput & next_window_count != 0
                         & next_rule_line = input_line[p];
    end;
    for p: Port do
      if input_kind[p] = ReadInput & next_window_count != 0 then
        if next_rule_line = input_line[p] then
          next_window_count := 0;
        end;
      end;
    end;

    -- Shift the response stages
    for p: Port do
      pins[p] := response[p];
      response[p] := reduced[p];
      if match[p].valid then
        reduced[p].valid := true;
        reduced[p].hit := match[p].hit;
        if RETRY_DECIDED_ONCE then
          reduced[p].retry := match[p].retry;
        else
          reduced[p].retry := match[p].write & WindowLive() & match[p].line = window_line;
        end;
      else
        ClearResponse(reduced[p]);
      end;
      match[p] := next_match[p];
      if input_kind[p] = NoSnoopInput then
        ClearAddress(address[p]);
      else
        address[p].valid := true;
        address[p].write := input_kind[p] = WriteInput;
        address[p].line := input_line[p];
      end;
      for s := LATENCY to 2 by -1 do
        history[p][s] := history[p][s - 1];
        retry_history[p][s] := retry_history[p][s - 1];
      end;
      history[p][1] := input_kind[p] != NoSnoopInput;
      retry_history[p][1] := expect_retry[p];
    end;

    -- Age the checker's copy of the data
    -- A snooped WRITE entering the address register makes every copy of its
    -- line that exists after this edge stale, unless the window retries it.
    for p: Port do
      if input_kind[p] = WriteInput & !expect_retry[p] then
        if next_reservation.valid & next_reservation.line = input_line[p] then
          next_reservation.stale := true;
        end;
        for j: TagIndex do
          if next_tag[j].valid & next_tag[j].line = input_line[p] then
            next_tag[j].stale := true;
          end;
        end;
        for i: TrackerIndex do
          if next_tracker[i].valid & next_tracker[i].kind = ReadExclusive
             & next_tracker[i].line = input_line[p] then
            next_tracker[i].stale := true;
          end;
        end;
      end;
    end;

    tracker := next_tracker;
    tag := next_tag;
    least_recent := next_least_recent;
    reservation := next_reservation;
    count := next_count;
    if next_count = 0 then undefine window_line; else window_line := next_window_line; end;
    window_count := next_window_count;
    if next_window_count = 0 then undefine rule_line; else rule_line := next_rule_line; end;

    -- Spend the budgets
    snoops_left := snoops_left - ((snoop0 = NoSnoopInput ? 0 : 1) + (snoop1 = NoSnoopInput ? 0 : 1));
    if atomic = GetLockLine | atomic = PutConditional then
      atomics_left := atomics_left - 1;
    end;
    if issue_put then
      puts_left := puts_left - 1;
    end;
    if context_switch then
      switches_left := switches_left - 1;
    end;
  end;
end;

-- Latency
invariant "response exactly five cycles after the snoop"
  forall p: Port do
    pins[p].valid = history[p][LATENCY]
  end;

invariant "RETRY exactly for the snoops that meet an open window"
  forall p: Port do
    pins[p].valid -> pins[p].retry = retry_history[p][LATENCY]
  end;

invariant "a reservation inside the window is on the window line"
  (window_count != 0 & reservation.valid) -> reservation.line = rule_line;

-- Reservation and held lines
invariant "stale reservation only while its snooped WRITE is in the address register"
  reservation.valid & reservation.stale
  -> exists p: Port do
       address[p].valid & address[p].write & address[p].line = reservation.line
     end;

invariant "stale held line only while its snooped WRITE is in the first two stages"
  forall j: TagIndex do
    (tag[j].valid & tag[j].stale)
    -> exists p: Port do
         (address[p].valid & address[p].write & address[p].line = tag[j].line)
         | (match[p].valid & match[p].write & match[p].tag_match[j])
       end
  end;

invariant "stale READ_EXCL is marked or about to be"
  forall i: TrackerIndex do
    (tracker[i].valid & tracker[i].kind = ReadExclusive & tracker[i].stale & !tracker[i].marked)
    -> exists p: Port do
         (address[p].valid & address[p].write & address[p].line = tracker[i].line)
         | (match[p].valid & match[p].write & match[p].tracker_match[i])
       end
  end;

-- Progress
liveness "pipeline drains and every tracker returns"
  forall p: Port do !address[p].valid & !match[p].valid & !pins[p].valid end
  & forall i: TrackerIndex do !tracker[i].valid end;

-- Bench cases from the counterexamples
-- Cycle c is the snoop at the pins. The internal cycle of a fill or a
-- lock-line command is not visible at the ports, so the bench sweeps the
-- snoop from a few cycles before to a few cycles after the event.
--
-- SNOOP_BEFORE_PUT (4 states)
--   action:  GETLLAR X fills, snooped WRITE of X at c, PUTLLC X decided in c+1
--   state:   reservation on X valid, snoop in the address register
--   outcome: PUTLLC fails, no WRITE, response HIT at c+5.
--
-- HIT_MEETS_PIPELINE (4 states)
--   action:  fill of X in the cycle of a snooped WRITE of X at the pins,
--            GETLLAR X in c+1
--   state:   line X still held until the match registers apply
--   outcome: the GETLLAR misses and issues READ_EXCL, and no reservation
--            is left from the hit (a PUTLLC X before the new fill fails).
--
-- FILL_MEETS_PIPELINE (3 states)
--   action:  READ_EXCL of X in flight, snooped WRITE of X at c, fill in c+1
--   state:   snoop in the address register, tracker not yet marked
--   outcome: the fill goes to local store only, no line and no reservation.
--
-- WINDOW_COVERS_MATCH_STAGE (4 states)
--   action:  as above with the fill in c+2
--   state:   snoop in the match registers, tracker not yet marked
--   outcome: as above. Hits and fills are refused while a snoop of their line
--            is in the address register or the match registers of either port.
--
-- The remaining cases are taken with ATOMIC_CONTROL [7:4] set to 1.
--
-- RETRY_DECIDED_ONCE (7 states)
--   action:  GETLLAR X fills, snooped WRITE of X at c in the cycle after the
--            last fill beat or later
--   state:   the reservation stage retries the snoop in c+1 and the count
--            drops to 0
--   outcome: response RETRY at c+5, and X stays held. A response formed from
--            the count of a later stage says HIT although the snoop had no
--            effect, so the other tile's write would go ahead of a PUTLLC
--            that can still pass.
--
-- RETRIED_SNOOP_KEEPS_HIT (6 states)
--   action:  GETLLAR X fills, snooped WRITE of X at c, GETLLAR X in c+1 or c+2
--   state:   the retried snoop is in the address or match registers
--   outcome: the GETLLAR hits: no READ_EXCL, the held data goes to local
--            store, and the response at c+5 is RETRY. Refusing the hit sends
--            READ_EXCL for a line that stays held, and its fill meets the
--            held line.
--
-- COUNT_STOPS_AT_ZERO (5 states, with 3 snoops)
--   action:  GETLLAR X fills, snooped WRITEs of X on both ports at c, a
--            third snooped WRITE of X at c+1
--   state:   count 1 when the pair reaches the reservation stage
--   outcome: RETRY on both ports at c+5, HIT at c+6, X invalidated and the
--            reservation ended. A count that wraps below zero keeps the
--            window open.
--
-- WINDOW_FOLLOWS_LINE (5 states)
--   action:  GETLLAR X fills, snooped READ of X at c in the cycle after the
--            last fill beat, snooped WRITE of X at c+1 on the same port
--   state:   count 1 when the READ reaches the reservation stage
--   outcome: HIT at c+5, and NULL rather than RETRY at c+6, because the
--            READ has invalidated X. The WRITE ends the reservation, so a
--            PUTLLC X fails. A WRITE on the other port at c is still
--            retried.
