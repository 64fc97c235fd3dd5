-- Protection window model

-- Design rules under test. The make fragment turns each one off in a copy
-- of this file and expects the checker to find the failure.
const
  SNOOP_RETRY_ENDS_REQUEST: true;
  RETRIED_SNOOP_HAS_NO_EFFECT: true;
  COUNT_DROPS_ON_RETRY: true;
  HIT_KEEPS_COUNT: true;
  MARKED_FILL_LOADS_NOTHING: true;
  PUTLLC_CLOSES_WINDOW: true;
  SWITCH_CLOSES_WINDOW: true;
  OWN_WRITE_CLOSES_WINDOW: true;
  GETLLAR_CLOSES_WINDOW: true;
  WINDOW_HOLDS_PASSED_PUTLLC: true;

  -- ATOMIC_CONTROL [7:4] of both tiles, set for each run by the make fragment
  FIELD: 2;

type
  Tile: scalarset(2);
  Line: scalarset(2);
  Value: 0..1;
  Count: 0..FIELD;

  Command: enum { Idle, GetLockLine, PutConditional, PutUnconditional, PlainGet };
  Operation: enum { NoOperation, Read, ReadExclusive, Write };
  Phase: enum { Free, Waiting, Issued, Answered };
  SnoopKind: enum { SnoopRead, SnoopWrite };
  Answer: enum { Null, Hit, Retry };
  Reply: enum { NoReply, Data, Done, RetryReply };

  -- clean and switched are checker state. clean: no other tile has written
  -- the line since the home served this READ_EXCL, or since the read that
  -- this PUTLLC relies on. switched: a context switch came while this
  -- READ_EXCL was in flight.
  Tracker: record
    operation: Operation;
    line: Line;
    phase: Phase;
    data: Value;
    write_through: boolean;
    conditional: boolean;
    marked: boolean;
    clean: boolean;
    switched: boolean;
  end;

  Block: record
    command: Command;
    held: array [Line] of boolean;
    line_data: array [Line] of Value;
    reservation: boolean;
    reserved_line: Line;
    read_value: Value;
    read_line: Line;
    count: Count;
    tracker: Tracker;
    reply: Reply;
    reply_data: Value;

    -- checker state only
    clean: boolean;
    applied: boolean;
    window_open: boolean;
    retries: array [Line] of Count;
    promised: boolean;
    write_snoops: Count;
  end;

var
  block: array [Tile] of Block;
  home_value: array [Line] of Value;

-- Free a tracker
procedure ReleaseTracker(t: Tile);
begin
  block[t].tracker.operation := NoOperation;
  undefine block[t].tracker.line;
  block[t].tracker.phase := Free;
  undefine block[t].tracker.data;
  block[t].tracker.write_through := false;
  block[t].tracker.conditional := false;
  block[t].tracker.marked := false;
  block[t].tracker.clean := false;
  block[t].tracker.switched := false;
end;

procedure Complete(t: Tile);
begin
  ReleaseTracker(t);
  block[t].command := Idle;
  block[t].applied := false;
end;

procedure Invalidate(t: Tile; l: Line);
begin
  block[t].held[l] := false;
  undefine block[t].line_data[l];
end;

function OnLine(t: Tile; l: Line): boolean;
begin
  if block[t].tracker.operation = NoOperation then
    return false;
  end;
  return block[t].tracker.line = l;
end;

function ReservedOn(t: Tile; l: Line): boolean;
begin
  if !block[t].reservation then
    return false;
  end;
  return block[t].reserved_line = l;
end;

-- Line register of the reservation names this line
-- The window compare uses the register without its valid bit, because the
-- window of a passed PUTLLC outlives the reservation. The count alone says
-- whether the window is open.
function WindowLine(t: Tile; l: Line): boolean;
begin
  if isundefined(block[t].reserved_line) then
    return false;
  end;
  return block[t].reserved_line = l;
end;

function ReadLine(t: Tile; l: Line): boolean;
begin
  if isundefined(block[t].read_line) then
    return false;
  end;
  return block[t].read_line = l;
end;

-- Close the window
-- window_open follows the events of the specification and count follows
-- the design, so a design rule that is switched off leaves the count
-- running after the checker has closed the window.
procedure CloseWindow(t: Tile; design: boolean);
begin
  if design then
    block[t].count := 0;
  end;
  block[t].window_open := false;
end;

-- Forget state that can no longer matter
-- A value left in a register that nothing reads again would only multiply
-- the states.
procedure Tidy(t: Tile);
begin
  if !block[t].reservation then
    block[t].clean := false;
    if block[t].count = 0 then
      undefine block[t].reserved_line;
      block[t].window_open := false;
    end;
  end;
  for l: Line do
    if !block[t].held[l] & !WindowLine(t, l) then
      block[t].retries[l] := 0;
    end;
  end;
  if !block[t].promised then
    block[t].write_snoops := 0;
  end;
  if isundefined(block[t].read_value) then
    undefine block[t].read_line;
  end;
end;

procedure SendReply(t: Tile; reply: Reply);
begin
  assert block[t].reply = NoReply "reply channel already full";
  block[t].reply := reply;
  block[t].tracker.phase := Answered;
end;

-- Serialize a write at the home
-- Every other tile's read of the line stops being clean here, so a PUTLLC
-- that still succeeds from such a read is a second success on one value.
procedure ApplyWrite(t: Tile);
var
  l: Line;
begin
  l := block[t].tracker.line;
  if block[t].tracker.conditional then
    assert block[t].tracker.clean "lost update: the line was written between GETLLAR and PUTLLC";
    assert home_value[l] = block[t].read_value "PUTLLC succeeds from a stale old value";
    block[t].applied := true;
  end;
  home_value[l] := block[t].tracker.data;
  for other: Tile do
    if other != t then
      if ReservedOn(other, l) then
        block[other].clean := false;
      end;
      if OnLine(other, l) then
        block[other].tracker.clean := false;
      end;
    end;
  end;
  SendReply(t, Done);
end;

startstate
begin
  for t: Tile do
    block[t].command := Idle;
    for l: Line do
      block[t].held[l] := false;
      undefine block[t].line_data[l];
      block[t].retries[l] := 0;
    end;
    block[t].reservation := false;
    undefine block[t].reserved_line;
    undefine block[t].read_value;
    undefine block[t].read_line;
    block[t].count := 0;
    ReleaseTracker(t);
    block[t].reply := NoReply;
    undefine block[t].reply_data;
    block[t].clean := false;
    block[t].applied := false;
    block[t].window_open := false;
    block[t].promised := false;
    block[t].write_snoops := 0;
  end;
  for l: Line do
    home_value[l] := 0;
  end;
end;

-- Core commands
ruleset t: Tile do

  ruleset l: Line do

    rule "GETLLAR hits the held line"
      block[t].command = Idle & block[t].held[l]
    ==>
    begin
      if !ReservedOn(t, l) then
        CloseWindow(t, GETLLAR_CLOSES_WINDOW);
        block[t].promised := false;
      end;
      if !HIT_KEEPS_COUNT then
        block[t].count := FIELD;
      end;
      block[t].reservation := true;
      block[t].reserved_line := l;
      block[t].read_value := block[t].line_data[l];
      block[t].read_line := l;
      block[t].clean := true;
      Tidy(t);
    end;

    rule "GETLLAR misses and issues READ_EXCL"
      block[t].command = Idle & !block[t].held[l]
    ==>
    begin
      if !ReservedOn(t, l) then
        CloseWindow(t, GETLLAR_CLOSES_WINDOW);
      end;
      block[t].promised := false;
      block[t].command := GetLockLine;
      block[t].tracker.operation := ReadExclusive;
      block[t].tracker.line := l;
      block[t].tracker.phase := Issued;
      Tidy(t);
    end;

    ruleset v: Value do
      rule "PUTLLUC"
        block[t].command = Idle
      ==>
      begin
        if WindowLine(t, l) then
          CloseWindow(t, OWN_WRITE_CLOSES_WINDOW);
        end;
        if ReadLine(t, l) then
          block[t].promised := false;
        end;
        if ReservedOn(t, l) then
          block[t].reservation := false;
        end;
        block[t].command := PutUnconditional;
        block[t].tracker.operation := Write;
        block[t].tracker.line := l;
        block[t].tracker.phase := Waiting;
        block[t].tracker.data := v;
        block[t].tracker.write_through := block[t].held[l];
        if block[t].held[l] then
          block[t].line_data[l] := v;
        end;
        Tidy(t);
      end;
    end;

    rule "plain GET"
      block[t].command = Idle
    ==>
    begin
      block[t].command := PlainGet;
      block[t].tracker.operation := Read;
      block[t].tracker.line := l;
      block[t].tracker.phase := Issued;
    end;

  end;

  -- Decide a PUTLLC of the line of the last GETLLAR
  rule "PUTLLC passes"
    block[t].command = Idle & !isundefined(block[t].read_value)
    & ReservedOn(t, block[t].read_line) & block[t].held[block[t].read_line]
  ==>
  var
    l: Line;
  begin
    l := block[t].read_line;
    if !WINDOW_HOLDS_PASSED_PUTLLC & PUTLLC_CLOSES_WINDOW then
      block[t].count := 0;
    end;
    block[t].reservation := false;
    block[t].command := PutConditional;
    block[t].tracker.operation := Write;
    block[t].tracker.line := l;
    block[t].tracker.phase := Waiting;
    block[t].tracker.write_through := true;
    block[t].tracker.conditional := true;
    block[t].tracker.clean := block[t].clean;
    block[t].line_data[l] := (block[t].read_value + 1) % 2;
    block[t].tracker.data := block[t].line_data[l];
    Tidy(t);
  end;

  rule "PUTLLC fails at the decision"
    block[t].command = Idle & !isundefined(block[t].read_value)
    & !(ReservedOn(t, block[t].read_line) & block[t].held[block[t].read_line])
  ==>
  begin
    assert !block[t].promised "PUTLLC fails inside its window";
    CloseWindow(t, PUTLLC_CLOSES_WINDOW);
    block[t].promised := false;
    block[t].reservation := false;
    undefine block[t].read_value;
    Tidy(t);
  end;

  rule "context switch"
    true
  ==>
  begin
    CloseWindow(t, SWITCH_CLOSES_WINDOW);
    block[t].promised := false;
    block[t].reservation := false;
    if block[t].tracker.operation = ReadExclusive then
      block[t].tracker.marked := true;
      block[t].tracker.switched := true;
    end;
    Tidy(t);
  end;

  -- Send a waiting WRITE
  -- Once the WRITE of a passed PUTLLC is in the fabric, a snooped WRITE
  -- answers HIT and the fabric serves this WRITE first, so the window has
  -- done its work.
  rule "WRITE issues"
    block[t].tracker.phase = Waiting
    & !(block[t].tracker.conditional & block[t].tracker.marked)
  ==>
  begin
    if block[t].tracker.conditional then
      if WINDOW_HOLDS_PASSED_PUTLLC then
        CloseWindow(t, PUTLLC_CLOSES_WINDOW);
      else
        block[t].window_open := false;
      end;
      block[t].promised := false;
    end;
    block[t].tracker.phase := Issued;
    Tidy(t);
  end;

  rule "PUTLLC completes FAIL before its WRITE issues"
    block[t].tracker.phase = Waiting
    & block[t].tracker.conditional & block[t].tracker.marked
  ==>
  begin
    assert !block[t].promised "PUTLLC passed inside its window completes FAIL";
    assert !block[t].applied "FAIL after the write was applied";
    CloseWindow(t, PUTLLC_CLOSES_WINDOW);
    undefine block[t].read_value;
    Complete(t);
    Tidy(t);
  end;

  -- Take a reply
  rule "block receives data"
    block[t].reply = Data
  ==>
  var
    l: Line;
  begin
    if block[t].tracker.phase != Answered then
      error "data without a read in flight";
    end;
    l := block[t].tracker.line;
    if block[t].tracker.operation = ReadExclusive then
      assert !block[t].held[l] "fill meets a held line";
      block[t].read_value := block[t].reply_data;
      block[t].read_line := l;
      if !block[t].tracker.marked then
        assert !block[t].tracker.switched "reservation set after a context switch";
        block[t].held[l] := true;
        block[t].line_data[l] := block[t].reply_data;
        block[t].reservation := true;
        block[t].reserved_line := l;
        block[t].clean := block[t].tracker.clean;

        -- Load the window
        block[t].count := FIELD;
        block[t].window_open := true;
        block[t].retries[l] := 0;
        block[t].promised := FIELD != 0;
        block[t].write_snoops := 0;
      elsif !MARKED_FILL_LOADS_NOTHING then
        block[t].count := FIELD;
      end;
    elsif block[t].tracker.operation != Read then
      error "data for a WRITE";
    end;
    Complete(t);
    block[t].reply := NoReply;
    undefine block[t].reply_data;
    Tidy(t);
  end;

  rule "block receives DONE"
    block[t].reply = Done
  ==>
  begin
    if block[t].tracker.phase != Answered | block[t].tracker.operation != Write then
      error "DONE without a WRITE in flight";
    end;
    if block[t].tracker.conditional then
      assert block[t].applied "PUTLLC completes OK without its write";
      undefine block[t].read_value;
    end;
    Complete(t);
    block[t].reply := NoReply;
    Tidy(t);
  end;

  -- Take a RETRY caused by a snoop
  -- A read line is sent again. A WRITE waits to be sent again, unless it is
  -- a PUTLLC that a snooped WRITE has marked, which completes FAIL.
  rule "block receives RETRY"
    block[t].reply = RetryReply
  ==>
  begin
    if block[t].tracker.phase != Answered | block[t].tracker.operation = NoOperation then
      error "RETRY without a request in flight";
    end;
    if block[t].tracker.operation != Write then
      block[t].tracker.phase := Issued;
    elsif block[t].tracker.conditional & block[t].tracker.marked then
      assert !block[t].promised "PUTLLC passed inside its window completes FAIL";
      assert !block[t].applied "FAIL after the write was applied";
      undefine block[t].read_value;
      Complete(t);
    else
      block[t].tracker.phase := Waiting;
    end;
    block[t].reply := NoReply;
    Tidy(t);
  end;

end;

-- Snoop a block and take its answer
procedure Snoop(t: Tile; l: Line; kind: SnoopKind; var answer: Answer; var write_ahead: boolean);
var
  retry: boolean;
  in_flight: boolean;
  hit: boolean;
begin
  write_ahead := false;

  -- Count the snoops against the promise
  if block[t].promised & ReadLine(t, l) then
    if kind = SnoopRead | block[t].write_snoops = FIELD then
      block[t].promised := false;
    else
      block[t].write_snoops := block[t].write_snoops + 1;
    end;
  end;

  -- Answer RETRY inside the window
  retry := kind = SnoopWrite & block[t].count != 0 & WindowLine(t, l);
  if retry then
    assert block[t].window_open "snoop retried after its window closed";
    assert block[t].retries[l] < FIELD "more snoops of the line retried than the count loaded by its fill";
    block[t].retries[l] := block[t].retries[l] + 1;
    if COUNT_DROPS_ON_RETRY then
      block[t].count := block[t].count - 1;
    end;
    answer := Retry;
  end;

  -- Act on the snoop as in the base revision
  if !retry | !RETRIED_SNOOP_HAS_NO_EFFECT then
    in_flight := OnLine(t, l) & block[t].tracker.operation = Write
                 & block[t].tracker.write_through
                 & (block[t].tracker.phase = Issued | block[t].tracker.phase = Answered);
    hit := block[t].held[l] | in_flight;
    if hit then
      Invalidate(t, l);
    end;
    if !retry then
      answer := hit ? Hit : Null;
      write_ahead := hit & OnLine(t, l) & block[t].tracker.operation = Write
                     & block[t].tracker.phase = Issued;
    end;
    if OnLine(t, l) & block[t].tracker.operation = ReadExclusive then
      block[t].tracker.marked := true;
    end;
    if kind = SnoopWrite then
      if ReservedOn(t, l) then
        block[t].reservation := false;
      end;
      if OnLine(t, l) & block[t].tracker.conditional then
        block[t].tracker.marked := true;
      end;

      -- Demote a write-through that is not in the fabric
      if OnLine(t, l) & !write_ahead then
        block[t].tracker.write_through := false;
      end;
    end;
  end;
  Tidy(t);
end;

-- Home of each line
-- The home serves one request of a line at a time, and nothing that the
-- snooped block does between taking the snoop and the home completing can
-- change the outcome, so the whole round is one step. Only the reply to
-- the requester travels separately.
ruleset l: Line; r: Tile do
  rule "home serves a request"
    block[r].tracker.phase = Issued & block[r].tracker.line = l
  ==>
  var
    answer: Answer;
    write_ahead: boolean;
    requester_answer: Answer;
    second_ahead: boolean;
  begin
    for other: Tile do
      if other != r then
        if block[r].tracker.operation = Read then
          Snoop(other, l, SnoopRead, answer, write_ahead);
        else
          Snoop(other, l, SnoopWrite, answer, write_ahead);
        end;

        if answer = Retry & SNOOP_RETRY_ENDS_REQUEST then
          SendReply(r, RetryReply);
          return;
        end;

        -- Serve the snooped block's WRITE first
        if write_ahead then
          Snoop(r, l, SnoopWrite, requester_answer, second_ahead);
          if second_ahead then
            error "requester answers with a second write ahead";
          end;
          if requester_answer = Retry then
            error "requester retries the snoop of a write ordered ahead";
          end;
          ApplyWrite(other);
        end;
      end;
    end;

    if block[r].tracker.operation = Write then
      ApplyWrite(r);
    else
      if block[r].tracker.operation = ReadExclusive then
        block[r].tracker.clean := true;
      end;
      SendReply(r, Data);
      block[r].reply_data := home_value[l];
    end;
  end;
end;

-- Ownership and data
invariant "at most one tile holds a line"
  forall l: Line do forall a: Tile do forall b: Tile do
    (a != b & block[a].held[l]) -> !block[b].held[l]
  end end end;

invariant "held line equals the home value"
  forall l: Line do forall t: Tile do
    (block[t].held[l]
     & !(OnLine(t, l) & block[t].tracker.operation = Write & block[t].tracker.write_through))
    -> block[t].line_data[l] = home_value[l]
  end end;

-- Reservation
invariant "reservation implies no other tile wrote since the reserving read"
  forall t: Tile do
    block[t].reservation -> block[t].clean
  end;

-- Progress
ruleset t: Tile do
  liveness "every command completes"
    block[t].command = Idle;
end;

-- Bench cases from the counterexamples
-- Each case names the rule switched off, the shortest trace the checker
-- found, and what the block must do instead. X and Y are lock lines, the
-- other tile is played by the fabric model, and ATOMIC_CONTROL [7:4] is 2
-- unless a case says otherwise. A snoop of a line that the other tile
-- requests with READ_EXCL or WRITE is a snooped WRITE.
--
-- SNOOP_RETRY_ENDS_REQUEST (7 states)
--   action:  GETLLAR X fills 0, another tile's WRITE of 1 to X is snooped,
--            then PUTLLC X
--   state:   line X held, reservation on X, count 2
--   outcome: response RETRY. The fabric model ends the other WRITE with
--            RETRY and X stays 0 in memory, so the PUTLLC passes and
--            writes 1. A fabric that applied the WRITE anyway would let the
--            PUTLLC succeed over it.
--
-- RETRIED_SNOOP_HAS_NO_EFFECT (7 states)
--   action:  GETLLAR X fills, snooped WRITE of X, PUTLLC X
--   state:   line X held, reservation on X, count 2
--   outcome: response RETRY, ATOMIC_CONTROL [16] stays 1, and the PUTLLC
--            passes and sends its WRITE.
--
-- COUNT_DROPS_ON_RETRY (10 states)
--   action:  GETLLAR X fills, three snooped WRITEs of X, each after the
--            response to the one before
--   state:   count 2, then 1, then 0
--   outcome: RETRY, RETRY, HIT. The third snoop invalidates X and ends the
--            reservation, so a PUTLLC X fails. With a field of 1 the
--            responses are RETRY, HIT.
--
-- HIT_KEEPS_COUNT (8 states)
--   action:  GETLLAR X fills, context switch, GETLLAR X hits, snooped WRITE
--            of X
--   state:   line X held, reservation on X from the hit, count 0
--   outcome: response HIT, X invalidated, a PUTLLC X fails. Repeat with two
--            retried snoops in place of the context switch: the snoop after
--            the hit answers HIT as well.
--
-- MARKED_FILL_LOADS_NOTHING (12 states)
--   action:  GETLLAR X fills, GETLLAR Y misses, snooped WRITE of Y before
--            the fill of Y, fill of Y, snooped WRITE of X
--   state:   the fill of Y installs nothing, the reservation is still on X,
--            and the GETLLAR of Y has closed the window
--   outcome: the snoop of X answers HIT and invalidates X.
--
-- PUTLLC_CLOSES_WINDOW (8 states)
--   action:  GETLLAR X fills, PUTLLC X passes and its WRITE is sent,
--            snooped WRITE of X before the DONE
--   state:   write-through of X in the fabric
--   outcome: response HIT, and the fabric serves the PUTLLC first. RETRY
--            here would answer for a window that no longer exists.
--
-- SWITCH_CLOSES_WINDOW (7 states)
--   action:  GETLLAR X fills, context switch, snooped WRITE of X
--   state:   line X held, no reservation
--   outcome: response HIT, X invalidated.
--
-- OWN_WRITE_CLOSES_WINDOW (7 states)
--   action:  GETLLAR X fills, PUTLLUC X with its WRITE held back (no
--            credit), snooped WRITE of X
--   state:   line X held, write-through of X not yet sent
--   outcome: response HIT, X invalidated, and the PUTLLUC goes out as a
--            plain WRITE.
--
-- GETLLAR_CLOSES_WINDOW (7 states)
--   action:  GETLLAR X fills, GETLLAR Y misses, snooped WRITE of X while the
--            READ_EXCL of Y is in flight
--   state:   line X held, reservation still on X until the fill of Y
--   outcome: response HIT, X invalidated. Without the rule the response is
--            RETRY, and after the fill of Y a GETLLAR X hit moves the rest
--            of the count of Y back to X, so that X is protected by more
--            retries than its own fill loaded. Repeated fills of other
--            lines can then hold a WRITE of X back for as long as the core
--            keeps them up.
--
-- WINDOW_HOLDS_PASSED_PUTLLC (8 states)
--   action:  GETLLAR X fills, PUTLLC X passes with its WRITE held back (no
--            credit), snooped WRITE of X, credit returned
--   state:   reservation consumed, write-through of X not yet sent, count 2
--   outcome: response RETRY, the WRITE is sent and answered DONE, and the
--            PUTLLC completes OK. Without the rule the snoop answers HIT
--            and the PUTLLC completes FAIL without sending its WRITE,
--            although it passed inside its window.
