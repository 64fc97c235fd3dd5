-- Protection window model

-- Design rules under test. The make fragment turns each one off in a copy
-- of this file and expects the checker to find the failure.
const
  SNOOP_RETRY_ENDS_REQUEST: true;
  RETRIED_SNOOP_HAS_NO_EFFECT: true;
  COUNT_DROPS_ON_RETRY: true;
  HIT_KEEPS_COUNT: true;
  MARKED_FILL_LOADS_NOTHING: true;
  SWITCH_CLOSES_WINDOW: true;
  OWN_WRITE_CLOSES_WINDOW: true;
  OTHER_HIT_CLOSES_WINDOW: true;
  WINDOW_FOLLOWS_LINE: true;
  WINDOW_HOLDS_PASSED_PUTLLC: true;
  FILL_SPARES_WINDOW_LINE: true;

  -- ATOMIC_CONTROL [7:4] of both tiles, set for each run by the make fragment
  FIELD: 2;

  -- Lines that one block can hold at once
  -- With one, a GETLLAR miss of the other line has to replace the held line.
  SLOTS: 2;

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
    window_line: Line;
    tracker: Tracker;
    reply: Reply;
    reply_data: Value;

    -- checker state only
    -- spec_left and spec_line are the window as the specification's count
    -- table gives it. undisturbed: since the last GETLLAR was accepted, of
    -- got_line, every snoop of that line was answered RETRY and there was
    -- no context switch and no own WRITE of the line.
    clean: boolean;
    applied: boolean;
    spec_left: Count;
    spec_line: Line;
    undisturbed: boolean;
    got_line: Line;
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

function ReadLine(t: Tile; l: Line): boolean;
begin
  if isundefined(block[t].read_line) then
    return false;
  end;
  return block[t].read_line = l;
end;

function GotLine(t: Tile; l: Line): boolean;
begin
  if !block[t].undisturbed then
    return false;
  end;
  return block[t].got_line = l;
end;

function HeldLines(t: Tile): 0..2;
var
  lines: 0..2;
begin
  lines := 0;
  for l: Line do
    if block[t].held[l] then
      lines := lines + 1;
    end;
  end;
  return lines;
end;

-- Write-through of the line not yet ended by its response
function WritingThrough(t: Tile; l: Line): boolean;
begin
  return OnLine(t, l) & block[t].tracker.operation = Write & block[t].tracker.write_through;
end;

-- Window of the design
-- The count is live while the window line is held under the reservation
-- or by its write-through, as the line state of the RTL gives it.
function WindowLive(t: Tile): boolean;
var
  l: Line;
begin
  if block[t].count = 0 then
    return false;
  end;
  l := block[t].window_line;
  return block[t].held[l] & (block[t].reservation | WritingThrough(t, l));
end;

function WindowOn(t: Tile; l: Line): boolean;
begin
  if !WindowLive(t) then
    return false;
  end;
  return block[t].window_line = l;
end;

-- Window of the specification
-- Open while the count is not zero and either the reservation is valid
-- with the window line held, or a passed PUTLLC of the window line holds
-- it and the response that ends its WRITE has not come.
function SpecHolds(t: Tile): boolean;
var
  l: Line;
begin
  if isundefined(block[t].spec_line) then
    return false;
  end;
  l := block[t].spec_line;
  if !block[t].held[l] then
    return false;
  end;
  return block[t].reservation
         | (OnLine(t, l) & block[t].tracker.conditional & block[t].command = PutConditional);
end;

function SpecOn(t: Tile; l: Line): boolean;
begin
  if block[t].spec_left = 0 | !SpecHolds(t) then
    return false;
  end;
  return block[t].spec_line = l;
end;

-- Forget state that can no longer matter
-- A value left in a register that nothing reads again would only multiply
-- the states. Clearing the count once its window is not live is itself a
-- design rule.
procedure Tidy(t: Tile);
begin
  if !block[t].reservation then
    block[t].clean := false;
    undefine block[t].reserved_line;
  end;
  if WINDOW_FOLLOWS_LINE & !WindowLive(t) then
    block[t].count := 0;
  end;
  if block[t].count = 0 then
    undefine block[t].window_line;
  end;
  if !SpecHolds(t) then
    block[t].spec_left := 0;
  end;
  if block[t].spec_left = 0 then
    undefine block[t].spec_line;
  end;
  if !block[t].undisturbed then
    undefine block[t].got_line;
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

-- Send a waiting READ_EXCL
-- A block that holds as many lines as it has slots drops the other line
-- when the READ_EXCL is sent, unless that line carries the window.
procedure SendReadExclusive(t: Tile);
begin
  if HeldLines(t) = SLOTS then
    for v: Line do
      if block[t].held[v] & block[t].tracker.line != v then
        if FILL_SPARES_WINDOW_LINE & block[t].count != 0 then
          if block[t].window_line = v then
            return;
          end;
        end;
        if block[t].spec_left != 0 then
          assert block[t].spec_line != v "window line replaced while its count is not zero";
        end;
        Invalidate(t, v);
      end;
    end;
  end;
  block[t].tracker.phase := Issued;
end;

-- End a PUTLLC that passed
procedure EndPassedPut(t: Tile; ok: boolean);
begin
  if ok then
    assert block[t].applied "PUTLLC completes OK without its write";
  else
    assert !block[t].undisturbed "PUTLLC completes FAIL although every snoop of its line was retried";
    assert !block[t].applied "FAIL after the write was applied";
  end;
  block[t].spec_left := 0;
  block[t].undisturbed := false;
  undefine block[t].read_value;
end;

startstate
begin
  for t: Tile do
    block[t].command := Idle;
    for l: Line do
      block[t].held[l] := false;
      undefine block[t].line_data[l];
    end;
    block[t].reservation := false;
    undefine block[t].reserved_line;
    undefine block[t].read_value;
    undefine block[t].read_line;
    block[t].count := 0;
    undefine block[t].window_line;
    ReleaseTracker(t);
    block[t].reply := NoReply;
    undefine block[t].reply_data;
    block[t].clean := false;
    block[t].applied := false;
    block[t].spec_left := 0;
    undefine block[t].spec_line;
    block[t].undisturbed := false;
    undefine block[t].got_line;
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
      block[t].undisturbed := true;
      block[t].got_line := l;
      if block[t].spec_left != 0 then
        if block[t].spec_line != l then
          block[t].spec_left := 0;
        end;
      end;

      -- Keep the count only on the window line
      if block[t].count != 0 & OTHER_HIT_CLOSES_WINDOW then
        if block[t].window_line != l then
          block[t].count := 0;
        end;
      end;
      if !HIT_KEEPS_COUNT then
        block[t].count := FIELD;
        block[t].window_line := l;
      end;

      block[t].reservation := true;
      block[t].reserved_line := l;
      block[t].read_value := block[t].line_data[l];
      block[t].read_line := l;
      block[t].clean := true;
      Tidy(t);
    end;

    -- The window and the reservation stay as they are until the fill
    rule "GETLLAR misses"
      block[t].command = Idle & !block[t].held[l]
    ==>
    begin
      block[t].undisturbed := true;
      block[t].got_line := l;
      block[t].command := GetLockLine;
      block[t].tracker.operation := ReadExclusive;
      block[t].tracker.line := l;
      block[t].tracker.phase := Waiting;
      SendReadExclusive(t);
      Tidy(t);
    end;

    ruleset v: Value do
      rule "PUTLLUC"
        block[t].command = Idle
      ==>
      begin
        if GotLine(t, l) then
          block[t].undisturbed := false;
        end;
        if ReservedOn(t, l) then
          block[t].spec_left := 0;
          if OWN_WRITE_CLOSES_WINDOW then
            block[t].count := 0;
          end;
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

  rule "waiting GETLLAR sends READ_EXCL"
    block[t].tracker.operation = ReadExclusive & block[t].tracker.phase = Waiting
  ==>
  begin
    SendReadExclusive(t);
    Tidy(t);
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
    if !WINDOW_HOLDS_PASSED_PUTLLC then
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
    assert !block[t].undisturbed "PUTLLC fails although every snoop of its line was retried";
    block[t].spec_left := 0;
    block[t].count := 0;
    block[t].reservation := false;
    undefine block[t].read_value;
    Tidy(t);
  end;

  rule "context switch"
    true
  ==>
  begin
    block[t].spec_left := 0;
    block[t].undisturbed := false;
    if SWITCH_CLOSES_WINDOW then
      block[t].count := 0;
    end;
    block[t].reservation := false;
    if block[t].tracker.operation = ReadExclusive then
      block[t].tracker.marked := true;
      block[t].tracker.switched := true;
    end;
    Tidy(t);
  end;

  -- Send a waiting WRITE
  rule "WRITE issues"
    block[t].tracker.operation = Write & block[t].tracker.phase = Waiting
    & !(block[t].tracker.conditional & block[t].tracker.marked)
  ==>
  begin
    block[t].tracker.phase := Issued;
    Tidy(t);
  end;

  rule "PUTLLC completes FAIL before its WRITE issues"
    block[t].tracker.phase = Waiting
    & block[t].tracker.conditional & block[t].tracker.marked
  ==>
  begin
    EndPassedPut(t, false);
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
        assert HeldLines(t) < SLOTS "fill finds no free line";
        block[t].held[l] := true;
        block[t].line_data[l] := block[t].reply_data;
        block[t].reservation := true;
        block[t].reserved_line := l;
        block[t].clean := block[t].tracker.clean;

        -- Load the window
        block[t].count := FIELD;
        block[t].window_line := l;
        block[t].spec_left := FIELD;
        block[t].spec_line := l;
      elsif !MARKED_FILL_LOADS_NOTHING & !isundefined(block[t].window_line) then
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
      EndPassedPut(t, true);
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
      EndPassedPut(t, false);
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

  -- Answer RETRY inside the window
  retry := kind = SnoopWrite & WindowOn(t, l);
  if kind = SnoopWrite & SpecOn(t, l) then
    assert retry "snooped WRITE not retried inside its window";
    block[t].spec_left := block[t].spec_left - 1;
  else
    assert !retry "snoop retried outside its window";
  end;
  if retry then
    if COUNT_DROPS_ON_RETRY then
      block[t].count := block[t].count - 1;
    end;
    answer := Retry;
  elsif GotLine(t, l) then
    block[t].undisturbed := false;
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
        block[t].spec_left := 0;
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

-- Window
invariant "a reservation inside the window is on the window line"
  forall t: Tile do
    (block[t].spec_left != 0 & block[t].reservation) -> block[t].reserved_line = block[t].spec_line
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
-- MARKED_FILL_LOADS_NOTHING (16 states)
--   action:  GETLLAR X fills, GETLLAR Y misses, snooped WRITE of Y before
--            the fill of Y, snooped WRITE of X, fill of Y, two more snooped
--            WRITEs of X
--   state:   the fill of Y installs nothing, and the reservation and the
--            window stay on X with count 1
--   outcome: RETRY, then RETRY, then HIT. X is invalidated by the last
--            snoop. A marked fill that loaded the count would give X a
--            third retry.
--
-- SWITCH_CLOSES_WINDOW (8 states)
--   action:  GETLLAR X fills, PUTLLC X passes with its WRITE held back (no
--            credit), context switch, snooped WRITE of X
--   state:   write-through of X not yet sent, count 2
--   outcome: response HIT, X invalidated, and the PUTLLC completes FAIL
--            without sending its WRITE. The write-through alone keeps the
--            line in the window, so the switch has to clear the count.
--
-- OWN_WRITE_CLOSES_WINDOW (7 states)
--   action:  GETLLAR X fills, PUTLLUC X with its WRITE held back (no
--            credit), snooped WRITE of X
--   state:   line X held, write-through of X not yet sent
--   outcome: response HIT, X invalidated, and the PUTLLUC goes out as a
--            plain WRITE.
--
-- OTHER_HIT_CLOSES_WINDOW (10 states)
--   action:  GETLLAR X fills, GETLLAR Y fills, GETLLAR X hits, snooped
--            WRITE of Y
--   state:   X and Y held, reservation on X from the hit, window line Y
--   outcome: response HIT, Y invalidated. Without the rule the count of
--            the fill of Y keeps protecting Y, which the core no longer
--            reserves.
--
-- WINDOW_FOLLOWS_LINE (11 states)
--   action:  GETLLAR X fills, PUTLLC X passes and its WRITE is answered
--            DONE, GETLLAR X hits, snooped WRITE of X
--   state:   line X held, reservation on X from the hit, count 0 since the
--            DONE
--   outcome: response HIT, X invalidated, and a PUTLLC X fails. A count
--            left behind by the DONE would come back with the hit.
--
-- WINDOW_HOLDS_PASSED_PUTLLC (7 states)
--   action:  GETLLAR X fills, PUTLLC X passes with its WRITE held back (no
--            credit), snooped WRITE of X, credit returned
--   state:   reservation consumed, write-through of X not yet sent, count 2
--   outcome: response RETRY, the WRITE is sent and answered DONE, and the
--            PUTLLC completes OK. Without the rule the snoop answers HIT
--            and the PUTLLC completes FAIL without sending its WRITE.
--
-- FILL_SPARES_WINDOW_LINE (5 states, SLOTS 1)
--   action:  GETLLAR X fills, then GETLLAR Y misses while every other held
--            line is older than X (in the block, seven fills of other lines
--            accepted before the GETLLAR X)
--   state:   count 2, X the least recently used line
--   outcome: the fill of Y replaces another line, and a snooped WRITE of X
--            still answers RETRY. With one line a block, as here, the
--            GETLLAR Y waits until the window closes.
