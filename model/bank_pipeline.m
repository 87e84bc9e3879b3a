-- ============================================================================
-- bank_pipeline.m    One accumulator bank, cycle by cycle, with drain credits
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------
-- Two addresses and one 16-bit pixel per word, with the saturating range cut
-- to -3..3 and increments to -1..1 so that saturation is reached in three adds.

-- The first hit reaches the bank only after core_ready has crossed to the
-- I/O side and the hit FIFO, so the model lets the last bank clear leave the
-- pipeline before scatter starts.

const
  ADDRESSES    : 2;
  MIN_VALUE    : -3;
  MAX_VALUE    : 3;
  MAX_STEP     : 1;
  BUFFER_DEPTH : 2;        -- filter input buffer entries (D)
  BURST_SLOTS  : 2;        -- longest run of drain path slots
  CLEAR_GAP    : 3;        -- idle edges from the last bank clear to a hit

  -- Operand forward from the write that lands on the edge of this read.
  -- Set false to keep only the forward from result1.
  FORWARD_E2   : true;

  -- Drain path slots take a credit. Set false to issue a slot whenever the
  -- filter buffer is not full.
  CREDITS      : true;

type
  address_t : 0..ADDRESSES-1;
  value_t   : MIN_VALUE..MAX_VALUE;
  step_t    : -MAX_STEP..MAX_STEP;
  sum_t     : MIN_VALUE-MAX_STEP..MAX_VALUE+MAX_STEP;
  fill_t    : 0..BUFFER_DEPTH;
  flight_t  : 0..4;
  burst_t   : 0..BURST_SLOTS;
  clear_t   : 0..ADDRESSES+CLEAR_GAP;

  op_t      : enum { NONE, ADD, DRAIN, DRAIN_CLEAR, RESET_CLEAR, MARKER };
  mode_t    : enum { BANK_CLEAR, SCATTER, DRAIN_BURST };

  -- The forward selects are used in the execute stage only.
  stage_rec   : record
                  op      : op_t;
                  address : address_t;
                  step    : step_t;
                  select1 : boolean;
                  select2 : boolean;
                end;

  result_rec  : record
                  writes  : boolean;
                  address : address_t;
                  value   : value_t;
                end;

var
  -- sequencer
  mode           : mode_t;
  clear_address  : clear_t;
  burst_count    : burst_t;
  credits        : fill_t;

  -- bank pipeline
  request        : stage_rec;      -- cycle before the read edge E
  read_stage     : stage_rec;      -- E to E+1, port B busy
  execute        : stage_rec;      -- E+1 to E+2, operand and result
  b_dout         : value_t;
  read_register  : value_t;
  result1        : result_rec;
  result2        : result_rec;
  sram           : array [address_t] of value_t;

  -- drain output and filter
  drain_register : boolean;
  buffer_count   : fill_t;

  -- saturated sum of the adds since the last clear, in issue order
  expected       : array [address_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function reads(op: op_t): boolean;
begin
  return op = ADD | op = DRAIN | op = DRAIN_CLEAR;
end;

function writes(op: op_t): boolean;
begin
  return op = ADD | op = DRAIN_CLEAR | op = RESET_CLEAR;
end;

function drain_path(op: op_t): boolean;
begin
  return op = DRAIN | op = DRAIN_CLEAR | op = MARKER;
end;

function saturate(sum: sum_t): value_t;
begin
  if sum > MAX_VALUE then
    return MAX_VALUE;
  elsif sum < MIN_VALUE then
    return MIN_VALUE;
  else
    return sum;
  endif;
end;

function in_flight(): flight_t;
var count: flight_t;
begin
  count := 0;
  if drain_path(request.op) then count := count + 1; endif;
  if drain_path(read_stage.op) then count := count + 1; endif;
  if drain_path(execute.op) then count := count + 1; endif;
  if drain_register then count := count + 1; endif;
  return count;
end;

function slot_allowed(): boolean;
begin
  if CREDITS then
    return credits > 0;
  else
    return buffer_count < BUFFER_DEPTH;
  endif;
end;

-- The sequencer issues nothing else while a drain waits for a credit, which
-- keeps the lanes stopped until the drain completes.
function may_issue(op: op_t; a: address_t; s: step_t; last: boolean): boolean;
begin
  if op != ADD & s != 0 then return false; endif;
  if (op = NONE | op = MARKER) & a != 0 then return false; endif;
  if !drain_path(op) & last then return false; endif;

  switch mode
  case BANK_CLEAR:
    if clear_address < ADDRESSES then
      return op = RESET_CLEAR & a = clear_address;
    endif;
    return op = NONE;
  case SCATTER:
    if op = NONE | op = ADD then
      return true;
    endif;
    return drain_path(op) & slot_allowed() & (last | BURST_SLOTS > 1);
  case DRAIN_BURST:
    if op = NONE then
      return !slot_allowed();
    endif;
    return drain_path(op) & slot_allowed() & (last | burst_count < BURST_SLOTS - 1);
  endswitch;
  return false;
end;

procedure set_idle(var stage: stage_rec);
begin
  undefine stage;
  stage.op := NONE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  mode := BANK_CLEAR;
  clear_address := 0;
  burst_count := 0;
  credits := BUFFER_DEPTH;

  set_idle(request);
  set_idle(read_stage);
  set_idle(execute);
  undefine b_dout;
  undefine read_register;
  undefine result1;
  result1.writes := false;
  undefine result2;
  result2.writes := false;
  undefine sram;

  drain_register := false;
  buffer_count := 0;
  undefine expected;
end;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

ruleset op: op_t; a: address_t; s: step_t; last: boolean; pop: boolean do
  rule "edge"
    may_issue(op, a, s, last) & (!pop | buffer_count > 0)
  ==>
  var
    operand      : value_t;
    result       : value_t;
    next_b_dout  : value_t;
    next_select1 : boolean;
    next_select2 : boolean;
    drain_out    : boolean;
  begin

    -- operand and result
    undefine operand;
    undefine result;
    if reads(execute.op) then
      if execute.select1 then
        operand := result1.value;
      elsif execute.select2 then
        operand := result2.value;
      else
        if isundefined(read_register) then
          error "operand undefined after a same-address read and write";
        endif;
        operand := read_register;
      endif;
      if operand != expected[execute.address] then
        error "operand differs from the sum of the adds issued before it";
      endif;
    endif;

    switch execute.op
    case ADD:
      result := saturate(operand + execute.step);
    case DRAIN_CLEAR, RESET_CLEAR:
      result := 0;
    else
    endswitch;
    drain_out := drain_path(execute.op);

    -- forward selects for the operation now between E and E+1
    next_select1 := false;
    next_select2 := false;
    if reads(read_stage.op) then
      next_select1 := writes(execute.op) & execute.address = read_stage.address;
      next_select2 := FORWARD_E2 & result1.writes & result1.address = read_stage.address;
    endif;

    -- port B read, undefined if port A writes the same address on this edge
    undefine next_b_dout;
    if reads(request.op) then
      if writes(execute.op) & execute.address = request.address then
        undefine next_b_dout;
      elsif !isundefined(sram[request.address]) then
        next_b_dout := sram[request.address];
      endif;
    endif;

    -- filter buffer, which can pop and take an entry on one edge
    if pop then
      buffer_count := buffer_count - 1;
      if CREDITS then
        credits := credits + 1;
      endif;
    endif;
    if drain_register then
      if buffer_count = BUFFER_DEPTH then
        error "drain slot reaches a full filter buffer and is lost";
      endif;
      buffer_count := buffer_count + 1;
    endif;
    drain_register := drain_out;

    -- port A write and forward registers
    result2 := result1;
    if writes(execute.op) then
      sram[execute.address] := result;
      expected[execute.address] := result;
      result1.writes := true;
      result1.address := execute.address;
      result1.value := result;
    else
      undefine result1;
      result1.writes := false;
    endif;

    -- pipeline advance
    undefine read_register;
    if reads(read_stage.op) & !isundefined(b_dout) then
      read_register := b_dout;
    endif;
    undefine b_dout;
    if !isundefined(next_b_dout) then
      b_dout := next_b_dout;
    endif;

    execute := read_stage;
    if reads(read_stage.op) then
      execute.select1 := next_select1;
      execute.select2 := next_select2;
    endif;

    read_stage := request;

    -- issue
    set_idle(request);
    request.op := op;
    if op != NONE & op != MARKER then
      request.address := a;
    endif;
    if op = ADD then
      request.step := s;
    endif;

    -- sequencer
    if mode = BANK_CLEAR then
      clear_address := clear_address + 1;
      if clear_address = ADDRESSES + CLEAR_GAP then
        mode := SCATTER;
        undefine clear_address;
      endif;
    elsif drain_path(op) then
      if CREDITS then
        credits := credits - 1;
      endif;
      if last then
        mode := SCATTER;
        burst_count := 0;
      else
        mode := DRAIN_BURST;
        burst_count := burst_count + 1;
      endif;
    endif;

  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "array holds the expected sums"
  forall x: address_t do
    isundefined(expected[x]) | (!isundefined(sram[x]) & sram[x] = expected[x])
  endforall;

invariant "every drain path slot holds a credit"
  !CREDITS | credits + in_flight() + buffer_count = BUFFER_DEPTH;

cover "forward from result1"
  reads(execute.op) & execute.select1;

cover "forward from result2"
  reads(execute.op) & !execute.select1 & execute.select2;

cover "word saturated high"
  exists x: address_t do
    !isundefined(expected[x]) & expected[x] = MAX_VALUE
  endexists;

cover "word saturated low"
  exists x: address_t do
    !isundefined(expected[x]) & expected[x] = MIN_VALUE
  endexists;

cover "drain waits for a credit"
  mode = DRAIN_BURST & credits = 0;

cover "filter buffer full"
  buffer_count = BUFFER_DEPTH;
