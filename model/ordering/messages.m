-- rslv ordering, message level

const
  BANKS: 2;
  QUADS: 2;
  WQ_DEPTH: 2;
  RQ_DEPTH: 2;
  EPOCHS: 4;
  COMMANDS: 3;
  WRITES: 2;
  TAGS: WRITES + 1;

  -- rule set under test, chosen by make
  --   0 corrected hazard rule
  --   1 hazard rule with the queued term on its own
  --   2 no wait for the partitions' copies before a new epoch
  --   3 hazard boundary taken from the sequencer's issue count
  --   4 drain waits only for epochs before the resolve's own
  --   5 sample input register overwritten while it waits
  --   6 write link delivers out of order
  VARIANT: 0;

type
  bank_t: 0..BANKS-1;
  quad_t: 0..QUADS-1;
  boundary_t: 0..QUADS;
  epoch_t: 0..EPOCHS-1;
  tag_t: 0..TAGS-1;
  wcount_t: 0..WQ_DEPTH;
  rcount_t: 0..RQ_DEPTH;

  write_t: record
    quad: quad_t;
    epoch: epoch_t;
    tag: tag_t;
  end;

  read_t: record
    quad: quad_t;
    epoch: epoch_t;
  end;

  write_fifo_t: record
    count: wcount_t;
    entry: array [0..WQ_DEPTH-1] of write_t;
  end;

  read_fifo_t: record
    count: rcount_t;
    entry: array [0..RQ_DEPTH-1] of read_t;
  end;

  epoch_fifo_t: record
    count: wcount_t;
    entry: array [0..WQ_DEPTH-1] of epoch_t;
  end;

  scoreboard_t: record
    active: boolean;
    epoch: epoch_t;
    boundary: boundary_t;
    queued: boolean;
    queued_epoch: epoch_t;
  end;

  tags_t: array [bank_t] of array [quad_t] of tag_t;

var
  -- environment bound
  commands_accepted: 0..COMMANDS;
  writes_accepted: 0..WRITES;

  -- top: command unit and sequencer
  command_count: epoch_t;
  active: boolean;
  active_epoch: epoch_t;
  started: boolean;
  issued: boundary_t;
  granted: array [bank_t] of boundary_t;
  queued: boolean;
  queued_epoch: epoch_t;

  -- top: scoreboard register and partition copies
  sb: scoreboard_t;
  copy: array [bank_t] of scoreboard_t;
  copy_stale: array [bank_t] of boolean;

  -- top: sample input register
  input_valid: boolean;
  input_bank: bank_t;
  input_write: write_t;

  -- top: credits and writes not yet credited
  write_credit: array [bank_t] of wcount_t;
  outstanding: array [bank_t] of epoch_fifo_t;
  read_credit: array [bank_t] of rcount_t;

  -- links between top and partitions
  write_link: array [bank_t] of write_fifo_t;
  write_credit_link: array [bank_t] of wcount_t;
  read_link: array [bank_t] of read_fifo_t;
  read_credit_link: array [bank_t] of rcount_t;

  -- partitions
  write_queue: array [bank_t] of write_fifo_t;
  read_queue: array [bank_t] of read_fifo_t;
  memory: tags_t;

  -- reference: last tag accepted per pixel, and the data each live resolve must read
  accepted: tags_t;
  expected: array [epoch_t] of tags_t;

-- epoch arithmetic
function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function previous_epoch(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function epoch_distance(older: epoch_t; newer: epoch_t): epoch_t;
begin
  return (newer + EPOCHS - older) % EPOCHS;
end;

-- partition hazard check on the head write
function held(c: scoreboard_t; w: write_t; issue_count: boundary_t): boolean;
var
  unread: boolean;
  later_than_queued: boolean;
begin
  if !c.active then
    return false;
  end;
  if VARIANT = 3 then
    unread := w.quad >= issue_count;
  else
    unread := w.quad >= c.boundary;
  end;
  later_than_queued := c.queued & w.epoch != c.queued_epoch;
  if VARIANT = 1 then
    return (w.epoch != c.epoch & unread) | later_than_queued;
  end;
  return w.epoch != c.epoch & (unread | later_than_queued);
end;

-- copy shows a live command
function copy_shows(c: scoreboard_t; e: epoch_t): boolean;
begin
  return (c.active & c.epoch = e) | (c.queued & c.queued_epoch = e);
end;

function command_live(e: epoch_t): boolean;
begin
  return (active & active_epoch = e) | (queued & queued_epoch = e);
end;

function copies_current(): boolean;
begin
  for b: bank_t do
    if copy_stale[b] then
      return false;
    end;
  end;
  return true;
end;

-- drain check for the active resolve
function draining(e: epoch_t): boolean;
begin
  if VARIANT = 4 then
    return e = previous_epoch(active_epoch);
  end;
  return e = active_epoch;
end;

function drained(): boolean;
begin
  if input_valid then
    if draining(input_write.epoch) then
      return false;
    end;
  end;
  for b: bank_t do
    for i: 0..WQ_DEPTH-1 do
      if i < outstanding[b].count then
        if draining(outstanding[b].entry[i]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function read_credit_everywhere(): boolean;
begin
  for b: bank_t do
    if read_credit[b] = 0 then
      return false;
    end;
  end;
  return true;
end;

procedure write_scoreboard();
begin
  sb.active := active;
  if active then
    sb.epoch := active_epoch;
    sb.boundary := QUADS;
    for b: bank_t do
      if granted[b] < sb.boundary then
        sb.boundary := granted[b];
      end;
    end;
  else
    undefine sb.epoch;
    undefine sb.boundary;
  end;
  sb.queued := queued;
  if queued then
    sb.queued_epoch := queued_epoch;
  else
    undefine sb.queued_epoch;
  end;
  for b: bank_t do
    copy_stale[b] := true;
  end;
end;

procedure clear_resolve();
begin
  started := false;
  issued := 0;
  for b: bank_t do
    granted[b] := 0;
  end;
end;

procedure write_push(var f: write_fifo_t; w: write_t);
begin
  assert f.count < WQ_DEPTH "write arrives at a full queue";
  f.entry[f.count] := w;
  f.count := f.count + 1;
end;

procedure write_remove(var f: write_fifo_t; at: 0..WQ_DEPTH-1);
begin
  for i: 0..WQ_DEPTH-2 do
    if i >= at & i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure read_push(var f: read_fifo_t; r: read_t);
begin
  assert f.count < RQ_DEPTH "read arrives at a full queue";
  f.entry[f.count] := r;
  f.count := f.count + 1;
end;

procedure read_pop(var f: read_fifo_t);
begin
  for i: 0..RQ_DEPTH-2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

-- writes in flight to one pixel
function pending(b: bank_t; q: quad_t): 0..TAGS;
var
  n: 0..TAGS;
begin
  n := 0;
  if input_valid & input_bank = b & input_write.quad = q then
    n := n + 1;
  end;
  for i: 0..WQ_DEPTH-1 do
    if i < write_link[b].count then
      if write_link[b].entry[i].quad = q then
        n := n + 1;
      end;
    end;
    if i < write_queue[b].count then
      if write_queue[b].entry[i].quad = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  commands_accepted := 0;
  writes_accepted := 0;
  command_count := 0;
  active := false;
  undefine active_epoch;
  clear_resolve();
  queued := false;
  undefine queued_epoch;
  undefine sb;
  sb.active := false;
  sb.queued := false;
  for b: bank_t do
    undefine copy[b];
    copy[b].active := false;
    copy[b].queued := false;
    copy_stale[b] := false;
    write_credit[b] := WQ_DEPTH;
    undefine outstanding[b];
    outstanding[b].count := 0;
    read_credit[b] := RQ_DEPTH;
    undefine write_link[b];
    write_link[b].count := 0;
    write_credit_link[b] := 0;
    undefine read_link[b];
    read_link[b].count := 0;
    read_credit_link[b] := 0;
    undefine write_queue[b];
    write_queue[b].count := 0;
    undefine read_queue[b];
    read_queue[b].count := 0;
    for q: quad_t do
      memory[b][q] := 0;
      accepted[b][q] := 0;
    end;
  end;
  input_valid := false;
  undefine input_bank;
  undefine input_write;
  undefine expected;
end;

-- accept a sample write
ruleset b: bank_t; q: quad_t do
  rule "accept write"
    (!input_valid | VARIANT = 5) & writes_accepted < WRITES
  ==>
  begin
    writes_accepted := writes_accepted + 1;
    accepted[b][q] := (accepted[b][q] + 1) % TAGS;
    input_valid := true;
    input_bank := b;
    input_write.quad := q;
    input_write.epoch := command_count;
    input_write.tag := accepted[b][q];
  end;
end;

-- accept a resolve command
rule "accept command"
  !(active & queued) & copies_current() & commands_accepted < COMMANDS
==>
begin
  commands_accepted := commands_accepted + 1;
  expected[command_count] := accepted;
  if !active then
    active := true;
    active_epoch := command_count;
    clear_resolve();
  else
    queued := true;
    queued_epoch := command_count;
  end;
  command_count := next_epoch(command_count);
  write_scoreboard();
end;

-- register the scoreboard in a partition
ruleset b: bank_t do
  rule "update copy"
    copy_stale[b]
  ==>
  begin
    copy[b] := sb;
    copy_stale[b] := false;
  end;
end;

-- forward the input write against credit
rule "forward write"
  input_valid
  & write_credit[input_bank] > 0
  & (VARIANT = 2
     | !command_live(previous_epoch(input_write.epoch))
     | copy_shows(copy[input_bank], previous_epoch(input_write.epoch)))
==>
var
  b: bank_t;
begin
  b := input_bank;
  assert write_link[b].count < WQ_DEPTH "write beyond credit";
  write_push(write_link[b], input_write);
  write_credit[b] := write_credit[b] - 1;
  outstanding[b].entry[outstanding[b].count] := input_write.epoch;
  outstanding[b].count := outstanding[b].count + 1;
  input_valid := false;
  undefine input_bank;
  undefine input_write;
end;

-- deliver a write to the partition's queue
ruleset b: bank_t; i: 0..WQ_DEPTH-1 do
  rule "deliver write"
    i < write_link[b].count & (i = 0 | VARIANT = 6)
  ==>
  begin
    write_push(write_queue[b], write_link[b].entry[i]);
    write_remove(write_link[b], i);
  end;
end;

-- grant the head write at the bank
ruleset b: bank_t do
  rule "grant write"
    write_queue[b].count > 0
    & !held(copy[b], write_queue[b].entry[0], issued)
  ==>
  var
    w: write_t;
  begin
    w := write_queue[b].entry[0];
    assert w.tag != memory[b][w.quad] "write applied twice";
    assert w.tag = (memory[b][w.quad] + 1) % TAGS "writes to one pixel out of order";
    memory[b][w.quad] := w.tag;
    write_remove(write_queue[b], 0);
    assert write_credit_link[b] < WQ_DEPTH "write credit beyond queue depth";
    write_credit_link[b] := write_credit_link[b] + 1;
  end;
end;

-- return a write credit to the top
ruleset b: bank_t do
  rule "return write credit"
    write_credit_link[b] > 0
  ==>
  begin
    write_credit_link[b] := write_credit_link[b] - 1;
    assert outstanding[b].count > 0 "write credit without a write";
    for i: 0..WQ_DEPTH-2 do
      if i + 1 < outstanding[b].count then
        outstanding[b].entry[i] := outstanding[b].entry[i + 1];
      end;
    end;
    outstanding[b].count := outstanding[b].count - 1;
    undefine outstanding[b].entry[outstanding[b].count];
    write_credit[b] := write_credit[b] + 1;
  end;
end;

-- start the active resolve after the drain
rule "start resolve"
  active & !started & drained()
==>
begin
  started := true;
end;

-- broadcast one read request per quad
rule "issue read"
  active & started & issued < QUADS & read_credit_everywhere()
==>
var
  r: read_t;
begin
  r.quad := issued;
  r.epoch := active_epoch;
  for b: bank_t do
    read_push(read_link[b], r);
    read_credit[b] := read_credit[b] - 1;
  end;
  issued := issued + 1;
end;

-- deliver a read request to the partition's queue
ruleset b: bank_t do
  rule "deliver read"
    read_link[b].count > 0
  ==>
  begin
    read_push(read_queue[b], read_link[b].entry[0]);
    read_pop(read_link[b]);
  end;
end;

-- grant the head read at the bank
ruleset b: bank_t do
  rule "grant read"
    read_queue[b].count > 0
  ==>
  var
    r: read_t;
  begin
    r := read_queue[b].entry[0];
    assert !isundefined(expected[r.epoch][b][r.quad]) "read for a resolve that is not live";
    assert memory[b][r.quad] = expected[r.epoch][b][r.quad] "resolve reads data of another epoch";
    read_pop(read_queue[b]);
    assert read_credit_link[b] < RQ_DEPTH "read credit beyond queue depth";
    read_credit_link[b] := read_credit_link[b] + 1;
  end;
end;

-- return a read credit, advance the boundary and retire
ruleset b: bank_t do
  rule "return read credit"
    read_credit_link[b] > 0 & copies_current()
  ==>
  var
    boundary: boundary_t;
  begin
    read_credit_link[b] := read_credit_link[b] - 1;
    read_credit[b] := read_credit[b] + 1;
    assert active & started "read credit without a resolve";
    assert granted[b] < issued "read credit without a read";
    granted[b] := granted[b] + 1;
    boundary := QUADS;
    for c: bank_t do
      if granted[c] < boundary then
        boundary := granted[c];
      end;
    end;
    if boundary = QUADS then
      undefine expected[active_epoch];
      if queued then
        active_epoch := queued_epoch;
        queued := false;
        undefine queued_epoch;
      else
        active := false;
        undefine active_epoch;
      end;
      clear_resolve();
    end;
    write_scoreboard();
  end;
end;

-- properties
invariant "no write lost"
  forall b: bank_t do forall q: quad_t do
    pending(b, q) = (accepted[b][q] + TAGS - memory[b][q]) % TAGS
  end end;

invariant "write epochs within three of the oldest live resolve"
  active ->
    ((!input_valid | epoch_distance(active_epoch, input_write.epoch) <= 2)
     & forall b: bank_t do forall i: 0..WQ_DEPTH-1 do
         i >= outstanding[b].count
         | epoch_distance(active_epoch, outstanding[b].entry[i]) <= 2
       end end);

invariant "queued resolve follows the active one"
  queued -> (active & queued_epoch = next_epoch(active_epoch));

invariant "credits balance"
  forall b: bank_t do
    write_credit[b] + write_link[b].count + write_queue[b].count + write_credit_link[b] = WQ_DEPTH
    & read_credit[b] + read_link[b].count + read_queue[b].count + read_credit_link[b] = RQ_DEPTH
  end;

liveness "every command and write finishes"
  !active & !input_valid
  & forall b: bank_t do
      outstanding[b].count = 0 & write_credit_link[b] = 0 & read_credit_link[b] = 0
    end;
