const
  LINES: 2;
  DEPTH: 2;
  WIRE: 2;
  SEQS: 4;
  ORDERED_ENTRY: true;
  EARLY_ANNOUNCE: false;

type
  line_t: 1..LINES;
  ptr_t: 0..2 * DEPTH - 1;
  count_t: 0..DEPTH;
  credit_t: 0..2 * DEPTH;
  seq_t: 0..SEQS - 1;
  slot_t: 0..DEPTH - 1;
  beat_t: record
    line: line_t;
    seq: seq_t;
  end;

var
  -- fab_rst_n
  fab_reset: boolean;

  -- sender
  sender_reset: boolean;
  credits: array [line_t] of credit_t;
  next_seq: array [line_t] of seq_t;

  -- s_fab and s_fab_credit in flight
  wire: array [0..WIRE - 1] of beat_t;
  wire_count: 0..WIRE;
  credit_wire: array [line_t] of credit_t;

  -- block fab side
  fab_side_reset: boolean;
  wr_ptr: array [line_t] of ptr_t;
  sync_rd: array [line_t] of ptr_t;
  returned: array [line_t] of ptr_t;
  announce_left: array [line_t] of count_t;
  storage: array [line_t] of array [slot_t] of seq_t;

  -- block core side
  core_side_reset: boolean;
  core_reset: boolean;
  rd_ptr: array [line_t] of ptr_t;
  sync_wr: array [line_t] of ptr_t;
  held: array [line_t] of boolean;
  expect: array [line_t] of seq_t;

  -- environment
  stalled: array [line_t] of boolean;

function distance(a: ptr_t; b: ptr_t): 0..2 * DEPTH - 1;
begin
  return (a + 2 * DEPTH - b) % (2 * DEPTH);
end;

function wire_beats(l: line_t): 0..WIRE;
var n: 0..WIRE;
begin
  n := 0;
  for i: 0..WIRE - 1 do
    if i < wire_count & wire[i].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_fab_side();
begin
  for l: line_t do
    wr_ptr[l] := 0;
    sync_rd[l] := 0;
    returned[l] := 0;
    announce_left[l] := DEPTH;
  end;
end;

procedure clear_core_side();
begin
  for l: line_t do
    rd_ptr[l] := 0;
    sync_wr[l] := 0;
    held[l] := false;
    expect[l] := 0;
  end;
end;

procedure clear_sender();
begin
  for l: line_t do
    credits[l] := 0;
    next_seq[l] := 0;
  end;
end;

-- power up
ruleset s1: boolean do
startstate "power up"
  fab_reset := false;
  sender_reset := true;
  fab_side_reset := true;
  core_side_reset := true;
  core_reset := false;
  clear_sender();
  clear_fab_side();
  clear_core_side();
  undefine storage;
  undefine wire;
  wire_count := 0;
  for l: line_t do
    credit_wire[l] := 0;
  end;
  for l: line_t do
    stalled[l] := false;
  end;
  stalled[1] := s1;
end;
end;

-- sender
ruleset l: line_t do
  rule "send beat"
    !sender_reset & credits[l] > 0 & wire_count < WIRE
  ==>
  begin
    wire[wire_count].line := l;
    wire[wire_count].seq := next_seq[l];
    wire_count := wire_count + 1;
    next_seq[l] := (next_seq[l] + 1) % SEQS;
    credits[l] := credits[l] - 1;
  end;

  rule "credit arrives"
    credit_wire[l] > 0
  ==>
  begin
    credit_wire[l] := credit_wire[l] - 1;
    if sender_reset then
      assert fab_reset "credit pulse reaches a sender in reset after fab_rst_n rose";
    else
      assert fab_reset | credits[l] < DEPTH "sender holds more credits than FIFO_DEPTH";
      if credits[l] < 2 * DEPTH then
        credits[l] := credits[l] + 1;
      end;
    end;
  end;
end;

-- fab side write
rule "beat arrives"
  wire_count > 0
==>
var b: beat_t;
begin
  b := wire[0];
  for i: 0..WIRE - 2 do
    wire[i] := wire[i + 1];
  end;
  undefine wire[WIRE - 1];
  wire_count := wire_count - 1;
  if fab_side_reset then
    assert fab_reset "beat reaches the fab side in reset after fab_rst_n rose";
  else
    if distance(wr_ptr[b.line], sync_rd[b.line]) >= DEPTH then
      assert fab_reset "beat arrives at a full FIFO";
    else
      assert fab_reset | distance(wr_ptr[b.line], rd_ptr[b.line]) < DEPTH "FIFO entry overwritten";
      storage[b.line][wr_ptr[b.line] % DEPTH] := b.seq;
      wr_ptr[b.line] := (wr_ptr[b.line] + 1) % (2 * DEPTH);
    end;
  end;
end;

-- fab side credits
ruleset l: line_t do
  rule "read pointer synchronized"
    !fab_side_reset & sync_rd[l] != rd_ptr[l]
  ==>
  begin
    assert fab_reset | distance(rd_ptr[l], sync_rd[l]) <= DEPTH "fab side sees the read pointer move back";
    sync_rd[l] := rd_ptr[l];
  end;

  rule "credit announced"
    !fab_side_reset & announce_left[l] > 0 & credit_wire[l] < 2 * DEPTH
    & (EARLY_ANNOUNCE | announce_left[l] < DEPTH | !sender_reset)
  ==>
  begin
    announce_left[l] := announce_left[l] - 1;
    credit_wire[l] := credit_wire[l] + 1;
  end;

  rule "credit returned"
    !fab_side_reset & sync_rd[l] != returned[l] & credit_wire[l] < 2 * DEPTH
  ==>
  begin
    returned[l] := (returned[l] + 1) % (2 * DEPTH);
    credit_wire[l] := credit_wire[l] + 1;
  end;
end;

-- core side
ruleset l: line_t do
  rule "write pointer synchronized"
    !core_side_reset & sync_wr[l] != wr_ptr[l]
    & !(ORDERED_ENTRY & fab_reset & fab_side_reset)
  ==>
  begin
    assert distance(wr_ptr[l], sync_wr[l]) <= DEPTH "core side sees the write pointer move back";
    sync_wr[l] := wr_ptr[l];
  end;

  rule "pop"
    !core_side_reset & !core_reset & !held[l] & sync_wr[l] != rd_ptr[l]
  ==>
  begin
    assert !isundefined(storage[l][rd_ptr[l] % DEPTH]) "stale entry popped";
    assert storage[l][rd_ptr[l] % DEPTH] = expect[l] "beat out of order, lost or duplicated";
    undefine storage[l][rd_ptr[l] % DEPTH];
    rd_ptr[l] := (rd_ptr[l] + 1) % (2 * DEPTH);
    expect[l] := (expect[l] + 1) % SEQS;
    held[l] := true;
  end;

  rule "store takes item B"
    held[l] & !stalled[l]
  ==>
  begin
    held[l] := false;
  end;
end;

-- core_rst_n
rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  for l: line_t do
    held[l] := false;
  end;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- fab_rst_n
rule "fab reset asserted"
  !fab_reset
==>
begin
  fab_reset := true;
end;

rule "sender enters reset"
  fab_reset & !sender_reset
==>
begin
  sender_reset := true;
  clear_sender();
end;

rule "fab side enters reset"
  fab_reset & !fab_side_reset
==>
begin
  fab_side_reset := true;
  clear_fab_side();
end;

rule "core side enters reset"
  fab_reset & !core_side_reset
==>
begin
  core_side_reset := true;
  clear_core_side();
end;

rule "fab reset released"
  fab_reset & sender_reset & fab_side_reset & core_side_reset & wire_count = 0
  & forall l: line_t do credit_wire[l] = 0 endforall
==>
begin
  fab_reset := false;
  undefine storage;
end;

rule "sender leaves reset"
  !fab_reset & sender_reset
==>
begin
  sender_reset := false;
end;

rule "fab side leaves reset"
  !fab_reset & fab_side_reset
==>
begin
  fab_side_reset := false;
end;

rule "core side leaves reset"
  !fab_reset & core_side_reset
==>
begin
  core_side_reset := false;
end;

-- checks
invariant "credits conserved"
  fab_reset | forall l: line_t do
    credits[l] + wire_beats(l) + distance(wr_ptr[l], rd_ptr[l]) + credit_wire[l]
    + announce_left[l] + distance(rd_ptr[l], returned[l]) = DEPTH
  endforall;

invariant "read side never ahead of write side"
  fab_reset | forall l: line_t do distance(wr_ptr[l], rd_ptr[l]) <= DEPTH endforall;

liveness "line 1 reaches sequence 0" expect[1] = 0 | stalled[1];
liveness "line 1 reaches sequence 1" expect[1] = 1 | stalled[1];
liveness "line 2 reaches sequence 0" expect[LINES] = 0 | stalled[LINES];
liveness "line 2 reaches sequence 1" expect[LINES] = 1 | stalled[LINES];
