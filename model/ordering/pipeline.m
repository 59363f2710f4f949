-- rslv partition pipeline, cycle by cycle

const
  QUADS: 2;
  PASSES: 2;
  READS: QUADS * PASSES;
  WQ_DEPTH: 4;
  RQ_DEPTH: 8;
  WRITE_CREDITS: 4;
  EPOCHS: 4;
  RING_AGED: 16;
  WRITE_BOUND: 1;
  READ_BOUND: 3;
  RING_BOUND: 18;
  LATENCY: 4;

  -- rule set under test, chosen by make
  --   0 rules of the plan with the corrected hazard rule
  --   3 hazard boundary taken from the sequencer's issue count
  --   4 write queue pop registered one cycle late
  --   5 no aged ring read priority
  --   6 write queue one entry short of the credits
  VARIANT: 0;

type
  quad_t: 0..QUADS-1;
  epoch_t: 0..EPOCHS-1;
  read_index_t: 0..READS;
  owner_t: enum { NONE, RESOLVE, RING };

  write_t: record
    quad: quad_t;
    epoch: epoch_t;
    granted: boolean;
  end;

  read_t: record
    quad: quad_t;
    epoch: epoch_t;
  end;

  scoreboard_t: record
    active: boolean;
    epoch: epoch_t;
    boundary: 0..QUADS;
    queued: boolean;
    queued_epoch: epoch_t;
  end;

var
  -- top: commands, sequencer and scoreboard register
  command_count: epoch_t;
  active: boolean;
  active_epoch: epoch_t;
  started: boolean;
  issued: read_index_t;
  granted: read_index_t;
  queued: boolean;
  queued_epoch: epoch_t;
  sb: scoreboard_t;

  -- top: write issue register, credits and writes not yet credited
  issue_valid: boolean;
  issue_write: write_t;
  write_credit: 0..WRITE_CREDITS;
  outstanding_count: 0..WRITE_CREDITS;
  outstanding: array [0..WRITE_CREDITS-1] of epoch_t;
  read_credit: 0..RQ_DEPTH;
  ring_outstanding: boolean;

  -- partition: entry registers
  entry_write_valid: boolean;
  entry_write: write_t;
  entry_read_valid: boolean;
  entry_read: read_t;
  entry_ring: boolean;
  copy: scoreboard_t;

  -- partition: queues and arbiter state
  write_count: 0..WQ_DEPTH;
  write_queue: array [0..WQ_DEPTH-1] of write_t;
  read_count: 0..RQ_DEPTH;
  read_queue: array [0..RQ_DEPTH-1] of read_t;
  ring_pending: boolean;
  write_wait: 0..WRITE_BOUND + 1;
  read_wait: 0..READ_BOUND + 1;
  ring_wait: 0..RING_BOUND + 1;
  displaced: boolean;
  pop_pending: boolean;

  -- partition: output registers and read pipeline (RQ, macro, RD, XB)
  write_credit_out: boolean;
  read_credit_out: boolean;
  stage: array [0..LATENCY-1] of owner_t;
  ring_response: boolean;

  -- reference: reads granted in the partition per resolve
  reads_done: array [epoch_t] of read_index_t;

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function previous_epoch(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function later(e: epoch_t; than: epoch_t): boolean;
begin
  return (e + EPOCHS - than) % EPOCHS = 1 | (e + EPOCHS - than) % EPOCHS = 2;
end;

-- hazard check on the head write, against the copy
function held(w: write_t): boolean;
var
  unread: boolean;
begin
  if !copy.active then
    return false;
  end;
  if VARIANT = 3 then
    unread := w.quad * PASSES >= issued;
  else
    unread := w.quad >= copy.boundary;
  end;
  return w.epoch != copy.epoch
       & (unread | (copy.queued & w.epoch != copy.queued_epoch));
end;

function copy_shows(c: scoreboard_t; e: epoch_t): boolean;
begin
  return (c.active & c.epoch = e) | (c.queued & c.queued_epoch = e);
end;

function command_live(e: epoch_t): boolean;
begin
  return (active & active_epoch = e) | (queued & queued_epoch = e);
end;

-- writes of the active epoch still to be granted
function drained(): boolean;
begin
  for i: 0..WRITE_CREDITS-1 do
    if i < outstanding_count then
      if outstanding[i] = active_epoch then
        return false;
      end;
    end;
  end;
  return true;
end;

-- reference checks at the bank
procedure check_write(w: write_t);
begin
  assert !w.granted "write applied twice";
  if active & later(w.epoch, active_epoch) then
    assert reads_done[active_epoch] >= (w.quad + 1) * PASSES
      "write overtakes a read of an earlier resolve";
  end;
  if queued & later(w.epoch, queued_epoch) then
    assert false "write overtakes a queued resolve";
  end;
end;

procedure check_read(r: read_t);
begin
  if issue_valid then
    assert !(issue_write.quad = r.quad & !later(issue_write.epoch, r.epoch))
      "resolve reads before its own write";
  end;
  if entry_write_valid then
    assert !(entry_write.quad = r.quad & !later(entry_write.epoch, r.epoch))
      "resolve reads before its own write";
  end;
  for i: 0..WQ_DEPTH-1 do
    if i < write_count then
      assert !(write_queue[i].quad = r.quad & !later(write_queue[i].epoch, r.epoch)
               & !write_queue[i].granted)
        "resolve reads before its own write";
    end;
  end;
end;

procedure write_scoreboard();
begin
  sb.active := active;
  sb.queued := queued;
  if active then
    sb.epoch := active_epoch;
    sb.boundary := granted / PASSES;
  else
    undefine sb.epoch;
    undefine sb.boundary;
  end;
  if queued then
    sb.queued_epoch := queued_epoch;
  else
    undefine sb.queued_epoch;
  end;
end;

startstate
begin
  command_count := 0;
  active := false;
  undefine active_epoch;
  started := false;
  issued := 0;
  granted := 0;
  queued := false;
  undefine queued_epoch;
  undefine sb;
  write_scoreboard();
  issue_valid := false;
  undefine issue_write;
  write_credit := WRITE_CREDITS;
  outstanding_count := 0;
  undefine outstanding;
  read_credit := RQ_DEPTH;
  ring_outstanding := false;
  entry_write_valid := false;
  undefine entry_write;
  entry_read_valid := false;
  undefine entry_read;
  entry_ring := false;
  copy := sb;
  write_count := 0;
  undefine write_queue;
  read_count := 0;
  undefine read_queue;
  ring_pending := false;
  write_wait := 0;
  read_wait := 0;
  ring_wait := 0;
  displaced := false;
  pop_pending := false;
  write_credit_out := false;
  read_credit_out := false;
  for i: 0..LATENCY-1 do
    stage[i] := NONE;
  end;
  ring_response := false;
  for e: epoch_t do
    reads_done[e] := 0;
  end;
end;

-- one clock cycle; the ruleset picks this cycle's sample write, command and ring request
ruleset write_in: 0..QUADS; command_in: boolean; ring_in: boolean do
  rule "cycle"
    true
  ==>
  var
    head_write: boolean;
    released: boolean;
    head_read: boolean;
    head: write_t;
    grant: 0..6;
    granted_write: boolean;
    granted_read: boolean;
    granted_ring: boolean;
    opener: epoch_t;
    new_write: write_t;
    new_read_valid: boolean;
    new_read: read_t;
    next_write_credit: 0..WRITE_CREDITS;
    copy_now: scoreboard_t;
  begin
    copy_now := copy;

    -- arbitrate the bank
    head_write := write_count > 0;
    if head_write then
      head := write_queue[0];
    else
      undefine head;
    end;
    released := head_write & !held(head);
    head_read := read_count > 0;
    grant := 0;
    if released & write_wait >= 1 then
      grant := 1;
    elsif ring_pending & ring_wait >= RING_AGED & VARIANT != 5 then
      grant := 2;
    elsif head_read & displaced then
      grant := 3;
    elsif released then
      grant := 4;
    elsif head_read then
      grant := 5;
    elsif ring_pending then
      grant := 6;
    end;
    granted_write := grant = 1 | grant = 4;
    granted_read := grant = 3 | grant = 5;
    granted_ring := grant = 2 | grant = 6;

    -- check the wait bounds
    if released & !granted_write then
      assert write_wait < WRITE_BOUND "released write waits beyond its bound";
    end;
    if head_read & !granted_read then
      assert read_wait < READ_BOUND "resolve read waits beyond its bound";
    end;
    if ring_pending & !granted_ring then
      assert ring_wait < RING_BOUND "ring read waits beyond its bound";
    end;

    -- count waits
    if released & !granted_write then
      write_wait := write_wait + 1;
    else
      write_wait := 0;
    end;
    if head_read & !granted_read then
      read_wait := read_wait + 1;
    else
      read_wait := 0;
    end;
    displaced := head_read & !granted_read;
    if ring_pending & !granted_ring then
      ring_wait := ring_wait + 1;
    else
      ring_wait := 0;
    end;

    -- read response at LI
    ring_response := stage[LATENCY-1] = RING;
    if ring_response then
      ring_outstanding := false;
    end;
    for i: 0..LATENCY-2 do
      stage[LATENCY-1-i] := stage[LATENCY-2-i];
    end;
    stage[0] := NONE;

    -- apply the grant
    if pop_pending then
      for i: 0..WQ_DEPTH-2 do
        if i + 1 < write_count then
          write_queue[i] := write_queue[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_queue[write_count];
      pop_pending := false;
    end;
    if granted_write then
      check_write(head);
      if VARIANT = 4 then
        write_queue[0].granted := true;
        pop_pending := true;
      else
        for i: 0..WQ_DEPTH-2 do
          if i + 1 < write_count then
            write_queue[i] := write_queue[i + 1];
          end;
        end;
        write_count := write_count - 1;
        undefine write_queue[write_count];
      end;
    end;
    if granted_read then
      check_read(read_queue[0]);
      reads_done[read_queue[0].epoch] := reads_done[read_queue[0].epoch] + 1;
      stage[0] := RESOLVE;
      for i: 0..RQ_DEPTH-2 do
        if i + 1 < read_count then
          read_queue[i] := read_queue[i + 1];
        end;
      end;
      read_count := read_count - 1;
      undefine read_queue[read_count];
    end;
    if granted_ring then
      stage[0] := RING;
      ring_pending := false;
    end;

    -- move entry registers into the queues
    if entry_write_valid then
      if VARIANT = 6 then
        assert write_count < WQ_DEPTH - 1 "write arrives at a full queue";
      else
        assert write_count < WQ_DEPTH "write arrives at a full queue";
      end;
      write_queue[write_count] := entry_write;
      write_count := write_count + 1;
    end;
    if entry_read_valid then
      assert read_count < RQ_DEPTH "read arrives at a full queue";
      read_queue[read_count] := entry_read;
      read_count := read_count + 1;
    end;
    if entry_ring then
      assert !ring_pending "second ring read";
      ring_pending := true;
      ring_wait := 0;
    end;

    -- top: take back credits
    next_write_credit := write_credit;
    if write_credit_out then
      assert outstanding_count > 0 "write credit without a write";
      for i: 0..WRITE_CREDITS-2 do
        if i + 1 < outstanding_count then
          outstanding[i] := outstanding[i + 1];
        end;
      end;
      outstanding_count := outstanding_count - 1;
      undefine outstanding[outstanding_count];
      next_write_credit := next_write_credit + 1;
    end;
    if read_credit_out then
      read_credit := read_credit + 1;
      assert active & granted < issued "read credit without a read";
      granted := granted + 1;
    end;

    -- top: partition entry registers load the top's outputs
    entry_write_valid := issue_valid;
    entry_write := issue_write;
    entry_ring := ring_in & !ring_outstanding;
    if entry_ring then
      ring_outstanding := true;
    end;
    copy := sb;
    write_credit_out := granted_write;
    read_credit_out := granted_read;

    -- top: sequencer request for this cycle
    new_read_valid := active & started & issued < READS & read_credit > 0;
    if new_read_valid then
      new_read.quad := issued / PASSES;
      new_read.epoch := active_epoch;
      issued := issued + 1;
      read_credit := read_credit - 1;
      entry_read_valid := true;
      entry_read := new_read;
    else
      entry_read_valid := false;
      undefine entry_read;
    end;

    -- top: retire and start resolves
    if active & granted = READS then
      if queued then
        active_epoch := queued_epoch;
        queued := false;
        undefine queued_epoch;
      else
        active := false;
        undefine active_epoch;
      end;
      started := false;
      issued := 0;
      granted := 0;
    end;
    if active & !started & drained() then
      started := true;
    end;

    -- top: accept a command
    if command_in & !(active & queued) then
      reads_done[command_count] := 0;
      if !active then
        active := true;
        active_epoch := command_count;
        started := false;
        issued := 0;
        granted := 0;
      else
        queued := true;
        queued_epoch := command_count;
      end;
      command_count := next_epoch(command_count);
    end;

    -- top: issue a sample write, stamped after this cycle's command
    issue_valid := false;
    undefine issue_write;
    if write_in < QUADS & next_write_credit > 0 then
      new_write.quad := write_in;
      new_write.epoch := command_count;
      new_write.granted := false;
      opener := previous_epoch(new_write.epoch);
      if !command_live(opener) | copy_shows(copy_now, opener) then
        issue_valid := true;
        issue_write := new_write;
        outstanding[outstanding_count] := new_write.epoch;
        outstanding_count := outstanding_count + 1;
        next_write_credit := next_write_credit - 1;
      end;
    end;
    write_credit := next_write_credit;

    write_scoreboard();
  end;
end;

-- properties
function ring_reads(): 0..LATENCY + 2;
var
  n: 0..LATENCY + 2;
begin
  n := 0;
  if entry_ring then n := n + 1; end;
  if ring_pending then n := n + 1; end;
  for i: 0..LATENCY-1 do
    if stage[i] = RING then n := n + 1; end;
  end;
  return n;
end;

invariant "one ring read in flight, answered only at dbg_rsp"
  ring_reads() = (ring_outstanding ? 1 : 0);

invariant "credits balance"
  write_credit + outstanding_count = WRITE_CREDITS
  & read_credit + read_count + (entry_read_valid ? 1 : 0) + (read_credit_out ? 1 : 0) = RQ_DEPTH;

liveness "every command and write finishes"
  !active & outstanding_count = 0;
