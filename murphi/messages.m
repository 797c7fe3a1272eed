-- Tile buffer ownership protocol at the level of messages

-- Each rule is one message: a fill beat accepted, a beat written from the queue
-- head, an offer, a take, a return or a read. The design part (dut) follows the
-- protocol; the ghost part is what the DMA_SIDE and the sequencer know, and every
-- message is checked against it where it is received.

const
  QUEUE_DEPTH : 3;
  ROWS : 2;
  GENERATIONS : 4;
  CLOSED_MAX : 8;

  -- Protocol rules. The checked protocol has all of them on; each one turned off
  -- gives a counterexample that the README lists.
  STALL_ON_PENDING : true;
  STRICT_OFFER_ORDER : true;
  DEFERRED_RETURN : true;

type
  half_t : 0..1;
  tag_t : 0..1;
  row_t : 0..ROWS-1;
  length_t : 1..ROWS;
  generation_t : 0..GENERATIONS-1;
  count_t : 0..QUEUE_DEPTH;
  slot_t : 0..QUEUE_DEPTH-1;
  state_t : enum { FILLING, OFFERED, READING };
  owner_t : enum { DMA_SIDE, ARRAY_SIDE };

  beat_t : record
    half : half_t;
    tag : tag_t;
    generation : generation_t;
    row : row_t;
  end;

  dut_t : record
    state : array [half_t] of state_t;
    fill_ptr : half_t;
    offer_ptr : half_t;
    fill_tag : array [half_t] of tag_t;
    accept_tag : array [half_t] of tag_t;
    cnt : array [half_t] of array [tag_t] of count_t;
    pending : array [half_t] of boolean;
    ret_pend : array [half_t] of boolean;
    error_bit : array [half_t] of boolean;
    queue : array [slot_t] of beat_t;
    occupancy : count_t;
  end;

  phase_t : record
    half : half_t;
    generation : generation_t;
    length : length_t;
  end;

var
  dut : dut_t;

  -- DMA_SIDE side
  beat_index : row_t;
  fill_generation : array [half_t] of generation_t;
  closed : array [0..CLOSED_MAX-1] of phase_t;
  closed_count : 0..CLOSED_MAX;

  -- array side and SRAM contents
  owner : array [half_t] of owner_t;
  owned : array [half_t] of phase_t;
  last_offered : array [half_t] of generation_t;
  holds : array [half_t] of boolean;
  read_done : array [half_t] of boolean;
  sram : array [half_t] of array [row_t] of generation_t;

-- design

function cnt_cur(h : half_t) : count_t;
begin
  return dut.cnt[h][dut.accept_tag[h]];
end;

function fill_ready() : boolean;
begin
  return dut.occupancy < QUEUE_DEPTH
       & (!STALL_ON_PENDING | !dut.pending[dut.fill_ptr]);
end;

function read_ready(h : half_t) : boolean;
begin
  return dut.state[h] = READING & !dut.ret_pend[h] & cnt_cur(h) = 0;
end;

function offer_enabled(h : half_t) : boolean;
begin
  return dut.pending[h] & dut.state[h] = FILLING
       & (!STRICT_OFFER_ORDER | h = dut.offer_ptr);
end;

procedure return_takes_effect(h : half_t);
begin
  dut.state[h] := FILLING;
  dut.accept_tag[h] := 1 - dut.accept_tag[h];
  dut.ret_pend[h] := false;
end;

procedure dut_return(h : half_t);
begin
  if dut.state[h] = READING & !dut.ret_pend[h] then
    if cnt_cur(h) = 0 | !DEFERRED_RETURN then
      return_takes_effect(h);
    else
      dut.ret_pend[h] := true;
    end;
  else
    dut.error_bit[h] := true;
  end;
end;

-- ghost checks

function queued(h : half_t; t : tag_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < dut.occupancy then
      if dut.queue[i].half = h & dut.queue[i].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function write_expected(b : beat_t) : boolean;
begin
  if owner[b.half] = ARRAY_SIDE then
    return b.generation = owned[b.half].generation & !read_done[b.half];
  else
    return b.generation = last_offered[b.half]
         | b.generation = (last_offered[b.half] + 1) % GENERATIONS;
  end;
end;

-- start

startstate
begin
  for h : half_t do
    dut.state[h] := FILLING;
    dut.fill_tag[h] := 0;
    dut.accept_tag[h] := 0;
    for t : tag_t do
      dut.cnt[h][t] := 0;
    end;
    dut.pending[h] := false;
    dut.ret_pend[h] := false;
    dut.error_bit[h] := false;

    fill_generation[h] := 0;
    owner[h] := DMA_SIDE;
    undefine owned[h];
    last_offered[h] := GENERATIONS - 1;
    holds[h] := false;
    read_done[h] := false;
    undefine sram[h];
  end;
  dut.fill_ptr := 0;
  dut.offer_ptr := 0;
  undefine dut.queue;
  dut.occupancy := 0;

  beat_index := 0;
  undefine closed;
  closed_count := 0;
end;

-- fill beat accepted

ruleset last : boolean do
  rule "fill beat"
    fill_ready() & (last | beat_index < ROWS - 1)
  ==>
  var
    h : half_t;
    t : tag_t;
  begin
    h := dut.fill_ptr;
    t := dut.fill_tag[h];
    dut.cnt[h][t] := dut.cnt[h][t] + 1;
    dut.queue[dut.occupancy].half := h;
    dut.queue[dut.occupancy].tag := t;
    dut.queue[dut.occupancy].generation := fill_generation[h];
    dut.queue[dut.occupancy].row := beat_index;
    dut.occupancy := dut.occupancy + 1;

    if last then
      dut.pending[h] := true;
      dut.fill_tag[h] := 1 - t;
      dut.fill_ptr := 1 - h;

      assert closed_count < CLOSED_MAX "more closed phases than the model tracks";
      closed[closed_count].half := h;
      closed[closed_count].generation := fill_generation[h];
      closed[closed_count].length := beat_index + 1;
      closed_count := closed_count + 1;
      fill_generation[h] := (fill_generation[h] + 1) % GENERATIONS;
      beat_index := 0;
    else
      beat_index := beat_index + 1;
    end;
  end;
end;

-- queue head written into its half

rule "write beat"
  dut.occupancy > 0 & dut.queue[0].tag = dut.accept_tag[dut.queue[0].half]
==>
var
  b : beat_t;
begin
  b := dut.queue[0];
  if !write_expected(b) then
    error "beat written into a half that does not expect it";
  end;
  sram[b.half][b.row] := b.generation;

  for i : slot_t do
    if i < dut.occupancy - 1 then
      dut.queue[i] := dut.queue[i + 1];
    end;
  end;
  dut.occupancy := dut.occupancy - 1;
  undefine dut.queue[dut.occupancy];
  dut.cnt[b.half][b.tag] := dut.cnt[b.half][b.tag] - 1;

  if dut.ret_pend[b.half] & cnt_cur(b.half) = 0 then
    return_takes_effect(b.half);
  end;
end;

-- offer

ruleset h : half_t do
  rule "offer"
    offer_enabled(h)
  ==>
  begin
    if closed_count = 0 | closed[0].half != h then
      error "phase offered out of fill order";
    end;
    if owner[h] != DMA_SIDE then
      error "offer of a half that the array owns";
    end;

    owner[h] := ARRAY_SIDE;
    owned[h] := closed[0];
    last_offered[h] := closed[0].generation;
    read_done[h] := false;
    for i : 0..CLOSED_MAX-2 do
      closed[i] := closed[i + 1];
    end;
    closed_count := closed_count - 1;
    undefine closed[closed_count];

    dut.state[h] := OFFERED;
    dut.pending[h] := false;
  end;
end;

-- take

ruleset h : half_t do
  rule "take"
    dut.state[h] = OFFERED & (!STRICT_OFFER_ORDER | h = dut.offer_ptr)
  ==>
  begin
    if owner[h] != ARRAY_SIDE | holds[h] then
      error "take of a half that was not offered";
    end;
    holds[h] := true;

    dut.state[h] := READING;
    if STRICT_OFFER_ORDER then
      dut.offer_ptr := 1 - h;
    end;
  end;
end;

-- return (any half, at any time)

ruleset h : half_t do
  rule "return"
    true
  ==>
  var
    before : dut_t;
    accepted : boolean;
  begin
    accepted := dut.state[h] = READING & !dut.ret_pend[h];
    if accepted != holds[h] then
      error "return classified against the sequencer's view";
    end;

    before := dut;
    dut_return(h);

    if holds[h] then
      assert !dut.error_bit[h] | before.error_bit[h] "good return flagged";
      holds[h] := false;
      owner[h] := DMA_SIDE;
      undefine owned[h];
      read_done[h] := false;
    else
      before.error_bit[h] := true;
      assert before = dut "bad return was not ignored";
    end;
  end;
end;

-- read

ruleset h : half_t; r : row_t do
  rule "read"
    read_ready(h)
  ==>
  begin
    if !holds[h] then
      error "read of a half that the array does not hold";
    end;
    if r < owned[h].length then
      if isundefined(sram[h][r]) then
        error "read of a row that was never written";
      end;
      if sram[h][r] != owned[h].generation then
        error "read returned data of another phase";
      end;
      read_done[h] := true;
    end;
  end;
end;

-- checks on every state

invariant "scoreboard matches the queue"
  forall h : half_t do forall t : tag_t do
    dut.cnt[h][t] = queued(h, t)
  end end;

invariant "owner follows the token"
  forall h : half_t do
    (owner[h] = ARRAY_SIDE) = (dut.state[h] != FILLING & !dut.ret_pend[h])
    & (holds[h] -> dut.state[h] = READING)
  end;

liveness "everything drains"
  dut.occupancy = 0 & closed_count = 0
  & forall h : half_t do dut.state[h] = FILLING & !dut.pending[h] end;
