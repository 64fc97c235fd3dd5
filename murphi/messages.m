-- Lock-line message model

-- Design rules under test. The make fragment turns each one off in a copy
-- of this file and expects the checker to find the failure.
const
  EXCLUSIVE_AS_SNOOPED_WRITE: true;
  MARKED_PUT_FAILS: true;
  WRITE_THROUGH_ANSWERS_HIT: true;
  SNOOPED_WRITE_ENDS_WRITE_THROUGH: true;
  PUT_INVALIDATES_HELD_LINE: true;
  SWITCH_MARKS_FILL: true;

type
  Tile: scalarset(2);
  Value: 0..2;

  Command: enum { Idle, GetLockLine, PutConditional, PutUnconditional, PlainPut, PlainGet };
  Operation: enum { NoOperation, Read, ReadExclusive, Write };
  Phase: enum { Free, Waiting, Issued, AtHome, Answered };
  SnoopKind: enum { NoSnoop, SnoopRead, SnoopWrite };
  Answer: enum { NoAnswer, Null, Hit };
  Reply: enum { NoReply, Data, Done, Retry };
  HomePhase: enum { HomeIdle, Snooping, Ordering, OrderSnooping, OrderApplying, Completing };

  Tracker: record
    operation: Operation;
    phase: Phase;
    data: Value;
    write_through: boolean;
    conditional: boolean;
    marked: boolean;
  end;

  Block: record
    command: Command;
    held: boolean;
    line_data: Value;
    reservation: boolean;
    read_value: Value;
    tracker: Tracker;

    snoop: SnoopKind;
    reply: Reply;
    reply_data: Value;
    answer: Answer;
    answer_write_ahead: boolean;

    -- checker state only
    clean: boolean;
    switched: boolean;
    applied: boolean;
  end;

  Home: record
    phase: HomePhase;
    requester: Tile;
    value: Value;
  end;

var
  block: array [Tile] of Block;
  home: Home;

-- Free a tracker
procedure ReleaseTracker(t: Tile);
begin
  block[t].tracker.operation := NoOperation;
  block[t].tracker.phase := Free;
  block[t].tracker.write_through := false;
  block[t].tracker.conditional := false;
  block[t].tracker.marked := false;
  undefine block[t].tracker.data;
end;

-- End the current command
procedure Complete(t: Tile);
begin
  ReleaseTracker(t);
  block[t].command := Idle;
  block[t].applied := false;
end;

-- Drop the held copy
procedure Invalidate(t: Tile);
begin
  block[t].held := false;
  undefine block[t].line_data;
end;

-- Send a reply to a block
procedure SendReply(t: Tile; reply: Reply);
begin
  assert block[t].reply = NoReply "reply channel already full";
  block[t].reply := reply;
  block[t].tracker.phase := Answered;
end;

-- Serialize a write at the home
-- The lost-update checks sit here because this is the only point where the
-- home value changes.
procedure ApplyWrite(t: Tile);
begin
  if block[t].tracker.conditional then
    assert block[t].clean "lost update: another tile wrote between GETLLAR and PUTLLC";
    assert home.value = block[t].read_value "PUTLLC succeeds from a stale old value";
    block[t].applied := true;
  end;
  home.value := block[t].tracker.data;
  for other: Tile do
    if other != t then
      block[other].clean := false;
    end;
  end;
  SendReply(t, Done);
end;

-- Answer a write with RETRY
procedure RetryWrite(t: Tile);
begin
  SendReply(t, Retry);
end;

startstate
begin
  for t: Tile do
    block[t].command := Idle;
    block[t].held := false;
    undefine block[t].line_data;
    block[t].reservation := false;
    undefine block[t].read_value;
    ReleaseTracker(t);
    block[t].snoop := NoSnoop;
    block[t].reply := NoReply;
    undefine block[t].reply_data;
    block[t].answer := NoAnswer;
    block[t].answer_write_ahead := false;
    block[t].clean := false;
    block[t].switched := false;
    block[t].applied := false;
  end;
  home.phase := HomeIdle;
  undefine home.requester;
  home.value := 0;
end;

-- Core commands
ruleset t: Tile do

  rule "GETLLAR hits the held line"
    block[t].command = Idle & block[t].held
  ==>
  begin
    block[t].reservation := true;
    block[t].read_value := block[t].line_data;
    block[t].clean := true;
    block[t].switched := false;
  end;

  rule "GETLLAR misses and issues READ_EXCL"
    block[t].command = Idle & !block[t].held
  ==>
  begin
    block[t].command := GetLockLine;
    block[t].tracker.operation := ReadExclusive;
    block[t].tracker.phase := Issued;
    block[t].switched := false;
  end;

  rule "PUTLLC passes"
    block[t].command = Idle & !isundefined(block[t].read_value)
    & block[t].reservation & block[t].held
  ==>
  begin
    block[t].reservation := false;
    block[t].line_data := (block[t].read_value + 1) % 3;
    block[t].command := PutConditional;
    block[t].tracker.operation := Write;
    block[t].tracker.phase := Waiting;
    block[t].tracker.data := block[t].line_data;
    block[t].tracker.write_through := true;
    block[t].tracker.conditional := true;
    block[t].applied := false;
  end;

  rule "PUTLLC fails at the decision"
    block[t].command = Idle & !isundefined(block[t].read_value)
    & !(block[t].reservation & block[t].held)
  ==>
  begin
    undefine block[t].read_value;
  end;

  ruleset v: Value do
    rule "PUTLLUC"
      block[t].command = Idle
    ==>
    begin
      block[t].command := PutUnconditional;
      block[t].reservation := false;
      block[t].tracker.operation := Write;
      block[t].tracker.phase := Waiting;
      block[t].tracker.data := v;
      block[t].tracker.write_through := block[t].held;
      if block[t].held then
        block[t].line_data := v;
      end;
    end;

    rule "plain PUT"
      block[t].command = Idle
    ==>
    begin
      block[t].command := PlainPut;
      block[t].tracker.operation := Write;
      block[t].tracker.phase := Waiting;
      block[t].tracker.data := v;
    end;
  end;

  rule "plain GET"
    block[t].command = Idle
  ==>
  begin
    block[t].command := PlainGet;
    block[t].tracker.operation := Read;
    block[t].tracker.phase := Issued;
  end;

  rule "context switch"
    true
  ==>
  begin
    block[t].reservation := false;
    if SWITCH_MARKS_FILL & block[t].tracker.operation = ReadExclusive then
      block[t].tracker.marked := true;
    end;
    block[t].switched := true;
  end;

  -- Issue a waiting WRITE
  rule "WRITE issues"
    block[t].tracker.phase = Waiting
    & !(MARKED_PUT_FAILS & block[t].tracker.conditional & block[t].tracker.marked)
  ==>
  begin
    if block[t].command = PlainPut & PUT_INVALIDATES_HELD_LINE then
      Invalidate(t);
      block[t].reservation := false;
    end;
    block[t].tracker.phase := Issued;
  end;

  -- Drop a passed PUTLLC that was snooped before its WRITE left
  rule "PUTLLC completes FAIL before its WRITE issues"
    block[t].tracker.phase = Waiting
    & MARKED_PUT_FAILS & block[t].tracker.conditional & block[t].tracker.marked
  ==>
  begin
    assert !block[t].applied "FAIL after the write was applied";
    undefine block[t].read_value;
    Complete(t);
  end;

  -- Take a snoop
  rule "block answers a snoop"
    block[t].snoop != NoSnoop
  ==>
  var
    in_flight: boolean;
    hit: boolean;
  begin
    assert block[t].answer = NoAnswer "snoop answer channel already full";
    in_flight := block[t].tracker.operation = Write & block[t].tracker.write_through
                 & (block[t].tracker.phase = Issued | block[t].tracker.phase = Answered);
    hit := block[t].held | (WRITE_THROUGH_ANSWERS_HIT & in_flight);

    if hit then
      Invalidate(t);
      block[t].answer := Hit;
    else
      block[t].answer := Null;
    end;
    block[t].answer_write_ahead := hit & block[t].tracker.operation = Write
                                   & block[t].tracker.phase = Issued;

    if block[t].tracker.operation = ReadExclusive then
      block[t].tracker.marked := true;
    end;
    if block[t].snoop = SnoopWrite then
      block[t].reservation := false;
      if block[t].tracker.conditional then
        block[t].tracker.marked := true;
      end;
    end;

    -- Demote a write-through that is not in the fabric
    -- Once a snooped WRITE has taken the line while this WRITE was unissued or
    -- on its way back with RETRY, it must not be ordered ahead of a later
    -- request, because the tile that won the line may decide a PUTLLC before
    -- this WRITE reaches it.
    if SNOOPED_WRITE_ENDS_WRITE_THROUGH & block[t].snoop = SnoopWrite
       & !block[t].answer_write_ahead then
      block[t].tracker.write_through := false;
    end;

    block[t].snoop := NoSnoop;
  end;

  -- Take a reply
  rule "block receives data"
    block[t].reply = Data
  ==>
  begin
    if block[t].tracker.phase != Answered then
      error "data without a read in flight";
    end;
    if block[t].tracker.operation = Read then
      Complete(t);
    elsif block[t].tracker.operation = ReadExclusive then
      assert !block[t].held "fill meets a held line";
      block[t].read_value := block[t].reply_data;
      if !block[t].tracker.marked then
        block[t].held := true;
        block[t].line_data := block[t].reply_data;
        block[t].reservation := true;
      end;
      Complete(t);
    else
      error "data for a WRITE";
    end;
    block[t].reply := NoReply;
    undefine block[t].reply_data;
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
  end;

  rule "block receives RETRY"
    block[t].reply = Retry
  ==>
  begin
    if block[t].tracker.phase != Answered | block[t].tracker.operation != Write then
      error "RETRY without a WRITE in flight";
    end;
    if MARKED_PUT_FAILS & block[t].tracker.conditional & block[t].tracker.marked then
      assert !block[t].applied "FAIL after the write was applied";
      undefine block[t].read_value;
      Complete(t);
    else
      block[t].tracker.phase := Waiting;
    end;
    block[t].reply := NoReply;
  end;

end;

-- Home of the line
ruleset r: Tile do

  rule "home accepts a request"
    home.phase = HomeIdle & block[r].tracker.phase = Issued
  ==>
  begin
    home.phase := Snooping;
    home.requester := r;
    block[r].tracker.phase := AtHome;
    for other: Tile do
      if other != r then
        assert block[other].snoop = NoSnoop "snoop channel already full";
        if block[r].tracker.operation = Read then
          block[other].snoop := SnoopRead;
        elsif block[r].tracker.operation = ReadExclusive & !EXCLUSIVE_AS_SNOOPED_WRITE then
          block[other].snoop := SnoopRead;
        else
          block[other].snoop := SnoopWrite;
        end;
      end;
    end;
  end;

end;

ruleset other: Tile do

  -- Collect the snoop answer
  -- A HIT from a block whose write-through is already in the fabric makes the
  -- home serialize that WRITE ahead of the request that snooped it.
  rule "home collects the snoop answer"
    home.phase = Snooping & other != home.requester & block[other].answer != NoAnswer
  ==>
  begin
    if block[other].answer = Hit & block[other].answer_write_ahead then
      if block[other].tracker.phase != Issued then
        error "write ordered ahead is not in the fabric";
      end;
      home.phase := Ordering;
    else
      home.phase := Completing;
    end;
    block[other].answer := NoAnswer;
    block[other].answer_write_ahead := false;
  end;

  -- Snoop the requester for the write ordered ahead
  rule "home snoops the requester for the write ordered ahead"
    home.phase = Ordering & other != home.requester
  ==>
  begin
    assert block[home.requester].snoop = NoSnoop "snoop channel already full";
    block[home.requester].snoop := SnoopWrite;
    home.phase := OrderSnooping;
  end;

  rule "home collects the requester's answer"
    home.phase = OrderSnooping & other = home.requester & block[other].answer != NoAnswer
  ==>
  begin
    if block[other].answer_write_ahead then
      error "requester answers with a second write ahead";
    end;
    block[other].answer := NoAnswer;
    home.phase := OrderApplying;
  end;

  ruleset retry: boolean do
    rule "home serializes the snooped block's WRITE first"
      home.phase = OrderApplying & other != home.requester
    ==>
    begin
      block[other].tracker.phase := AtHome;
      if retry then
        RetryWrite(other);
      else
        ApplyWrite(other);
      end;
      home.phase := Completing;
    end;
  end;

end;

ruleset retry: boolean do
  rule "home completes the request"
    home.phase = Completing
    & (retry -> block[home.requester].tracker.operation = Write)
  ==>
  var
    r: Tile;
  begin
    r := home.requester;
    if block[r].tracker.operation = Write then
      if retry then
        RetryWrite(r);
      else
        ApplyWrite(r);
      end;
    else
      if block[r].tracker.operation = ReadExclusive then
        block[r].clean := true;
      end;
      SendReply(r, Data);
      block[r].reply_data := home.value;
    end;
    home.phase := HomeIdle;
    undefine home.requester;
  end;
end;

-- Ownership and data
invariant "at most one tile holds the line"
  forall a: Tile do forall b: Tile do
    (a != b & block[a].held) -> !block[b].held
  end end;

invariant "held line equals the home value"
  forall t: Tile do
    (block[t].held & !(block[t].tracker.operation = Write & block[t].tracker.write_through))
    -> block[t].line_data = home.value
  end;

-- Reservation
invariant "reservation implies no other tile wrote since the reserving read"
  forall t: Tile do
    block[t].reservation -> block[t].clean
  end;

invariant "reservation never survives a context switch"
  forall t: Tile do
    block[t].reservation -> !block[t].switched
  end;

-- Progress
ruleset t: Tile do
  liveness "every command completes"
    block[t].command = Idle;
end;

liveness "home returns to idle"
  home.phase = HomeIdle;

-- Bench cases from the counterexamples
-- Each case names the rule switched off, the shortest trace the checker
-- found, and what the block must do instead. X is one lock line, and the
-- other tile is played by the fabric model.
--
-- EXCLUSIVE_AS_SNOOPED_WRITE and MARKED_PUT_FAILS (25 and 19 states)
--   action:  GETLLAR X fills 0, PUTLLC X passes with 1, its WRITE is held
--            back (no credit), then a snooped WRITE of X arrives (another
--            tile's READ_EXCL or WRITE)
--   state:   line X held, reservation consumed, PUTLLC WRITE unissued
--   outcome: response HIT, PUTLLC completes FAIL, no WRITE of X is sent.
--            Repeat with the WRITE issued and answered RETRY after the
--            snoop: FAIL, no second WRITE. The checker's failure is a lost
--            update: both tiles succeed from 0 and the home ends at 1.
--
-- WRITE_THROUGH_ANSWERS_HIT (25 states)
--   action:  GETLLAR X, PUTLLC X passes, WRITE held back, snooped READ of X,
--            WRITE released, snooped WRITE of X before its DONE
--   state:   line X invalid (taken by the READ), reservation consumed,
--            write-through in the fabric
--   outcome: both snoops answer HIT, PUTLLC completes OK on DONE. Answering
--            NULL to the second snoop lets the fabric serialize the other
--            tile's write first, and the PUTLLC overwrites it.
--
-- SNOOPED_WRITE_ENDS_WRITE_THROUGH (25 states)
--   action:  GETLLAR X, PUTLLUC X with its WRITE held back, snooped WRITE of
--            X, WRITE released, snooped WRITE of X before its DONE
--   state:   line X invalid, PUTLLUC WRITE in the fabric
--   outcome: first snoop HIT, second snoop NULL. A HIT there makes the
--            fabric serialize the PUTLLUC ahead of the other tile's PUTLLC,
--            which then succeeds over a store it never saw.
--
-- PUT_INVALIDATES_HELD_LINE (13 states)
--   action:  GETLLAR X fills 0, plain PUT of 1 to X completes, GETLLAR X
--   state:   line X held when the PUT issues
--   outcome: the second GETLLAR misses, issues READ_EXCL and returns 1.
--
-- SWITCH_MARKS_FILL (8 states)
--   action:  GETLLAR X misses, context switch before its fill, fill arrives
--   state:   READ_EXCL in flight
--   outcome: ATOMIC_CONTROL[16] stays 0 and a following PUTLLC X fails.
