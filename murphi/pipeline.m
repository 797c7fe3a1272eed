-- Tile buffer read and fill pipelines, one rule per clk_core cycle

-- The rule "cycle" takes one choice of every input (fill beat, read request,
-- take, return) and computes the next state as the registers would at the end
-- of the cycle, then performs the SRAM accesses of the edge that ends it. Each
-- half has a schedule of the SRAM accesses already committed for the next three
-- edges, so two accesses in one slot, a read before the write of its phase and
-- a write of a later phase under a read are all seen at the edge where they
-- happen.

const
  QUEUE_DEPTH : 3;
  ROWS : 2;
  GENERATIONS : 4;
  MASKED_FILLS : true;

  -- Protocol rules. The checked protocol has all of them on; each one turned off
  -- gives a counterexample that the README lists.
  STALL_ON_PENDING : true;
  STRICT_OFFER_ORDER : true;
  DEFERRED_RETURN : true;
  EARLY_CLEAR : true;
  READ_SLOT_RULE : true;
  MASKED_SLOT_RULE : true;

type
  half_t : 0..1;
  tag_t : 0..1;
  row_t : 0..ROWS-1;
  length_t : 1..ROWS;
  generation_t : 0..GENERATIONS-1;
  count_t : 0..QUEUE_DEPTH;
  slot_t : 0..QUEUE_DEPTH-1;
  edge_t : 1..3;
  state_t : enum { FILLING, OFFERED, READING };
  owner_t : enum { DMA_SIDE, ARRAY_SIDE };
  access_kind_t : enum { IDLE, READ, WRITE, MERGE_READ };

  -- fill input choices
  fill_t : enum { NO_BEAT, BEAT, LAST_BEAT, MASKED_BEAT, MASKED_LAST_BEAT };
  -- read request and return choices (0 is none, h + 1 is half h)
  request_t : 0..2;

  beat_t : record
    half : half_t;
    tag : tag_t;
    masked : boolean;
    last : boolean;
    generation : generation_t;
    row : row_t;
  end;

  phase_t : record
    half : half_t;
    generation : generation_t;
    length : length_t;
  end;

  access_t : record
    kind : access_kind_t;
    generation : generation_t;
    row : row_t;
    length : length_t;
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
    stage_valid : boolean;
    stage : beat_t;
    queue : array [slot_t] of beat_t;
    occupancy : count_t;
    ready_q : array [half_t] of boolean;
    read_prev : array [half_t] of boolean;
    masked_prev : boolean;
  end;

var
  dut : dut_t;

  -- DMA side
  beat_index : row_t;
  fill_generation : array [half_t] of generation_t;
  closed : array [0..3] of phase_t;
  closed_count : 0..4;

  -- array side, SRAM schedule and contents
  owner : array [half_t] of owner_t;
  owned : array [half_t] of phase_t;
  last_offered : array [half_t] of generation_t;
  holds : array [half_t] of boolean;
  schedule : array [half_t] of array [edge_t] of access_t;
  sram : array [half_t] of array [row_t] of generation_t;

-- design

function cnt_cur(h : half_t) : count_t;
begin
  return dut.cnt[h][dut.accept_tag[h]];
end;

function fill_ready() : boolean;
var
  next_half : half_t;
begin
  next_half := dut.fill_ptr;
  if dut.stage_valid & dut.stage.last then
    next_half := 1 - next_half;
  end;
  return dut.occupancy + (dut.stage_valid ? 1 : 0) < QUEUE_DEPTH
       & (!STALL_ON_PENDING | !dut.pending[next_half]);
end;

procedure return_takes_effect(h : half_t);
begin
  dut.state[h] := FILLING;
  dut.accept_tag[h] := 1 - dut.accept_tag[h];
  dut.ret_pend[h] := false;
end;

-- SRAM schedule

-- A write of the phase before the owned one can still be in flight after a
-- quick return and re-offer. It is harmless as long as it lands first, which
-- the read check sees.
function later(a : generation_t; g : generation_t) : boolean;
begin
  return a = (g + 1) % GENERATIONS | a = (g + 2) % GENERATIONS;
end;

procedure book(h : half_t; e : edge_t; kind : access_kind_t; b : beat_t);
begin
  if schedule[h][e].kind != IDLE then
    error "two accesses in one SRAM slot";
  end;
  schedule[h][e].kind := kind;
  schedule[h][e].generation := b.generation;
  schedule[h][e].row := b.row;
end;

procedure sram_edge(h : half_t);
var
  a : access_t;
begin
  a := schedule[h][1];
  switch a.kind
  case WRITE:
    if owner[h] = ARRAY_SIDE & later(a.generation, owned[h].generation) then
      error "later phase written into a half that the array owns";
    end;
    for e : 2..3 do
      if schedule[h][e].kind = READ & later(a.generation, schedule[h][e].generation) then
        error "later phase written before a read of the earlier one";
      end;
    end;
    sram[h][a.row] := a.generation;
  case READ:
    for r : row_t do
      if r < a.length then
        if isundefined(sram[h][r]) | sram[h][r] != a.generation then
          error "read slot before the write of a beat of its phase";
        end;
      end;
    end;
  case MERGE_READ:
    for e : 2..3 do
      if schedule[h][e].kind = WRITE & schedule[h][e].row = a.row
         & schedule[h][e].generation != a.generation then
        error "merge read before an earlier write of its row";
      end;
    end;
  else
  end;

  schedule[h][1] := schedule[h][2];
  schedule[h][2] := schedule[h][3];
  undefine schedule[h][3];
  schedule[h][3].kind := IDLE;
end;

-- Generations are kept relative to the last phase offered in each half, and
-- rows that the offered phase does not write are forgotten, so that states that
-- differ only in history are one state. A row still wanted by a read of the
-- previous phase is kept.
procedure rebase(h : half_t; g : generation_t; length : length_t);
begin
  fill_generation[h] := (fill_generation[h] + GENERATIONS - g) % GENERATIONS;
  for i : 0..3 do
    if i < closed_count then
      if closed[i].half = h then
        closed[i].generation := (closed[i].generation + GENERATIONS - g) % GENERATIONS;
      end;
    end;
  end;
  for i : slot_t do
    if i < dut.occupancy then
      if dut.queue[i].half = h then
        dut.queue[i].generation := (dut.queue[i].generation + GENERATIONS - g) % GENERATIONS;
      end;
    end;
  end;
  for e : edge_t do
    if schedule[h][e].kind != IDLE then
      schedule[h][e].generation := (schedule[h][e].generation + GENERATIONS - g) % GENERATIONS;
    end;
  end;
  for r : row_t do
    if r >= length & !exists e : edge_t do
         schedule[h][e].kind = READ & r < schedule[h][e].length end then
      undefine sram[h][r];
    elsif !isundefined(sram[h][r]) then
      sram[h][r] := (sram[h][r] + GENERATIONS - g) % GENERATIONS;
    end;
  end;
  owned[h].generation := 0;
  last_offered[h] := 0;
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
    dut.ready_q[h] := false;
    dut.read_prev[h] := false;

    fill_generation[h] := 0;
    owner[h] := DMA_SIDE;
    undefine owned[h];
    last_offered[h] := GENERATIONS - 1;
    holds[h] := false;
    undefine schedule[h];
    for e : edge_t do
      schedule[h][e].kind := IDLE;
    end;
    undefine sram[h];
  end;
  dut.fill_ptr := 0;
  dut.offer_ptr := 0;
  dut.stage_valid := false;
  undefine dut.stage;
  undefine dut.queue;
  dut.occupancy := 0;
  dut.masked_prev := false;

  beat_index := 0;
  undefine closed;
  closed_count := 0;
end;

-- one cycle

ruleset fill : fill_t; request : request_t; take : boolean; give_back : request_t do
  rule "cycle"
    (fill = NO_BEAT | fill_ready())
    & (MASKED_FILLS | (fill != MASKED_BEAT & fill != MASKED_LAST_BEAT))
    & (fill = NO_BEAT | fill = LAST_BEAT | fill = MASKED_LAST_BEAT | beat_index < ROWS - 1)
    & (request = 0 | (dut.ready_q[request - 1] & holds[request - 1]))
    & (!take | dut.state[dut.offer_ptr] = OFFERED)
    & (give_back = 0 | holds[give_back - 1])
  ==>
  var
    b : beat_t;
    h : half_t;
    issued : boolean;
    masked_issued : boolean;
    offer_half : half_t;
    closed_phase_left : boolean;
  begin
    -- issue from the queue head
    issued := false;
    masked_issued := false;
    if dut.occupancy > 0 then
      b := dut.queue[0];
      if b.tag = dut.accept_tag[b.half]
         & (!READ_SLOT_RULE | !dut.read_prev[b.half])
         & (!MASKED_SLOT_RULE | !dut.masked_prev) then
        issued := true;
        masked_issued := b.masked;
        if b.masked then
          book(b.half, 2, MERGE_READ, b);
          book(b.half, 3, WRITE, b);
        else
          book(b.half, 2, WRITE, b);
        end;
        for i : slot_t do
          if i < dut.occupancy - 1 then
            dut.queue[i] := dut.queue[i + 1];
          end;
        end;
        dut.occupancy := dut.occupancy - 1;
        undefine dut.queue[dut.occupancy];
        dut.cnt[b.half][b.tag] := dut.cnt[b.half][b.tag] - 1;
      end;
    end;

    -- read accepted
    if request != 0 then
      h := request - 1;
      if schedule[h][3].kind != IDLE then
        error "two accesses in one SRAM slot";
      end;
      schedule[h][3].kind := READ;
      schedule[h][3].generation := owned[h].generation;
      schedule[h][3].length := owned[h].length;
    end;

    -- a blocked read must cost a write slot (early clear)
    for x : half_t do
      if dut.state[x] = READING & !dut.ret_pend[x] & !dut.ready_q[x] then
        closed_phase_left := cnt_cur(x) > 0;
        if masked_issued then
          if b.half = x then
            closed_phase_left := true;
          end;
        end;
        if !closed_phase_left then
          error "read slot lost at the hand-over";
        end;
      end;
    end;

    -- return
    if give_back != 0 then
      h := give_back - 1;
      if !(dut.state[h] = READING & !dut.ret_pend[h]) then
        error "return of a held half not accepted";
      end;
      if cnt_cur(h) = 0 | !DEFERRED_RETURN then
        return_takes_effect(h);
      else
        dut.ret_pend[h] := true;
      end;
      holds[h] := false;
      owner[h] := DMA_SIDE;
      undefine owned[h];
    end;
    for x : half_t do
      if dut.ret_pend[x] & cnt_cur(x) = 0 then
        return_takes_effect(x);
      end;
    end;

    -- take
    if take then
      h := dut.offer_ptr;
      dut.state[h] := READING;
      holds[h] := true;
      dut.offer_ptr := 1 - h;
    end;

    -- fill input stage into the queue
    if dut.stage_valid then
      b := dut.stage;
      h := dut.fill_ptr;
      b.half := h;
      b.tag := dut.fill_tag[h];
      b.generation := fill_generation[h];
      dut.cnt[h][b.tag] := dut.cnt[h][b.tag] + 1;
      assert dut.occupancy < QUEUE_DEPTH "fill queue overflow";
      dut.queue[dut.occupancy] := b;
      dut.occupancy := dut.occupancy + 1;
      if b.last then
        assert !dut.pending[h] "second closed phase in one half";
        dut.pending[h] := true;
        dut.fill_tag[h] := 1 - b.tag;
        dut.fill_ptr := 1 - h;
        assert closed_count < 4 "more closed phases than the model tracks";
        closed[closed_count].half := h;
        closed[closed_count].generation := b.generation;
        closed[closed_count].length := b.row + 1;
        closed_count := closed_count + 1;
        fill_generation[h] := (fill_generation[h] + 1) % GENERATIONS;
      end;
    end;

    -- fill beat accepted
    if fill = NO_BEAT then
      dut.stage_valid := false;
      undefine dut.stage;
    else
      dut.stage_valid := true;
      undefine dut.stage;
      dut.stage.masked := fill = MASKED_BEAT | fill = MASKED_LAST_BEAT;
      dut.stage.last := fill = LAST_BEAT | fill = MASKED_LAST_BEAT;
      dut.stage.row := beat_index;
      if dut.stage.last then
        beat_index := 0;
      else
        beat_index := beat_index + 1;
      end;
    end;

    -- offer
    for x : half_t do
      if dut.pending[x] & dut.state[x] = FILLING
         & (!STRICT_OFFER_ORDER | x = dut.offer_ptr) then
        if closed_count = 0 | closed[0].half != x then
          error "phase offered out of fill order";
        end;
        if owner[x] != DMA_SIDE then
          error "offer of a half that the array owns";
        end;
        owner[x] := ARRAY_SIDE;
        owned[x] := closed[0];
        last_offered[x] := closed[0].generation;
        for i : 0..2 do
          closed[i] := closed[i + 1];
        end;
        closed_count := closed_count - 1;
        undefine closed[closed_count];
        dut.state[x] := OFFERED;
        dut.pending[x] := false;
        rebase(x, owned[x].generation, owned[x].length);
        if !STRICT_OFFER_ORDER then
          dut.offer_ptr := x;
        end;
      end;
    end;

    -- ready registers from the next state
    for x : half_t do
      dut.ready_q[x] := dut.state[x] = READING & !dut.ret_pend[x]
        & (cnt_cur(x) = 0
           | (EARLY_CLEAR & cnt_cur(x) = 1 & dut.occupancy > 0
              & dut.queue[0].half = x & dut.queue[0].tag = dut.accept_tag[x]
              & !dut.queue[0].masked & !masked_issued));
      dut.read_prev[x] := request = x + 1;
    end;
    dut.masked_prev := masked_issued;

    -- SRAM edge
    for x : half_t do
      sram_edge(x);
    end;
  end;
end;

-- checks on every state

invariant "read ready only for a half the array holds"
  forall h : half_t do
    dut.ready_q[h] -> (dut.state[h] = READING & holds[h])
  end;

invariant "owner follows the token"
  forall h : half_t do
    (owner[h] = ARRAY_SIDE) = (dut.state[h] != FILLING & !dut.ret_pend[h])
  end;

liveness "everything drains"
  dut.occupancy = 0 & !dut.stage_valid & closed_count = 0
  & forall h : half_t do dut.state[h] = FILLING & !dut.pending[h] end;
