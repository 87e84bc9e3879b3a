-- ============================================================================
-- bank_operations.m    Sequencer operations against the rolling row window
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- The window, template height and drain lag are the chip's own. Only the
-- frame height is cut from 256 rows to 40, so that every window slot still
-- serves two or three rows in one frame.

const
  ROWS          : 40;       -- frame rows
  WINDOW        : 16;       -- accumulator window rows
  MAX_HALF      : 3;        -- half height of a 7-row template
  DRAIN_LAG     : 5;        -- a hit at row y drains rows up to y-5 first

  -- A hit is checked against the last accepted hit of the frame. Set false
  -- to compare with the previous hit, dropped or not.
  LAST_ACCEPTED : true;

type
  row_t     : 0..ROWS-1;
  count_t   : 0..ROWS;
  slot_t    : 0..WINDOW-1;
  half_t    : 0..MAX_HALF;
  reach_t   : -MAX_HALF..ROWS-1+MAX_HALF;
  op_t      : enum { ADD, DRAIN, DRAIN_CLEAR };

  -- Slot states. OPEN takes adds for its row. FROZEN has been read by a drain
  -- and takes no more adds. CLEARED is zero after the last use of its row.
  status_t  : enum { UNKNOWN, FREE, OPEN, FROZEN, CLEARED };

  slot_rec  : record
                status : status_t;
                row    : row_t;
              end;

var
  slots          : array [slot_t] of slot_rec;
  core_ready     : boolean;
  frame_open     : boolean;
  last_row       : row_t;
  next_drain     : count_t;
  programmed_half: half_t;
  working_half   : half_t;
  drained_rows   : count_t;

-- ----------------------------------------------------------------------------
-- Bank operation checks
-- ----------------------------------------------------------------------------

procedure bank_access(op: op_t; r: row_t);
begin
  alias entry: slots[r % WINDOW] do

    switch entry.status
    case UNKNOWN:
      error "bank access before the bank clear";
    case FREE:
      -- zero since the bank clear or frame end
    case CLEARED:
      if entry.row >= r then
        if op = ADD then
          error "add into a row already drained with clear";
        else
          error "drain of a row already drained with clear";
        endif;
      endif;
    case OPEN:
      if entry.row != r then
        if op = ADD then
          error "add into a slot owned by another live row";
        else
          error "drain of a slot owned by another live row";
        endif;
      endif;
    case FROZEN:
      if entry.row != r then
        if op = ADD then
          error "add into a slot owned by another live row";
        else
          error "drain of a slot owned by another live row";
        endif;
      endif;
      if op = ADD then
        error "add into a row already read by a drain";
      endif;
    endswitch;

    entry.row := r;
    switch op
    case ADD:
      entry.status := OPEN;
    case DRAIN:
      entry.status := FROZEN;
    case DRAIN_CLEAR:
      entry.status := CLEARED;
    endswitch;

  endalias;
end;

-- ----------------------------------------------------------------------------
-- Sequencer steps
-- ----------------------------------------------------------------------------

-- Slots in order R-1, R, R+1. Row R itself is read with clear only at the
-- bottom of the frame, where no later drain reads it again.
procedure drain_row(r: row_t);
begin
  assert r = drained_rows "rows drained out of order";

  if r >= 1 then
    bank_access(DRAIN_CLEAR, r - 1);
  endif;

  if r = ROWS - 1 then
    bank_access(DRAIN_CLEAR, r);
  else
    bank_access(DRAIN, r);
  endif;

  if r + 1 <= ROWS - 1 then
    bank_access(DRAIN, r + 1);
  endif;

  drained_rows := drained_rows + 1;
end;

procedure drain_through(last: count_t);
begin
  while next_drain <= last & next_drain <= ROWS - 1 do
    drain_row(next_drain);
    next_drain := next_drain + 1;
  end;
end;

-- Two lanes take adjacent template rows in each scatter cycle, so their rows
-- never share a bank and the order inside a cycle is free.
procedure scatter(y: row_t);
var
  first : reach_t;
  last  : reach_t;
begin
  first := y - working_half;
  last := y + working_half;
  for r := first to last do
    if r >= 0 & r <= ROWS - 1 then
      bank_access(ADD, r);
    endif;
  end;
end;

function live_rows(): count_t;
var count: count_t;
begin
  count := 0;
  for s: slot_t do
    if slots[s].status = OPEN | slots[s].status = FROZEN then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: slot_t do
    slots[s].status := UNKNOWN;
    undefine slots[s].row;
  end;
  core_ready := false;
  frame_open := false;
  last_row := 0;
  next_drain := 0;
  programmed_half := MAX_HALF;
  undefine working_half;
  drained_rows := 0;
end;

rule "bank clear"
  !core_ready
==>
begin
  for s: slot_t do
    slots[s].status := FREE;
  end;
  core_ready := true;
end;

-- ----------------------------------------------------------------------------
-- Input words
-- ----------------------------------------------------------------------------

ruleset y: row_t do
  rule "hit"
    core_ready
  ==>
  var accept: boolean;
  begin
    if !frame_open then
      working_half := programmed_half;
      frame_open := true;
      last_row := 0;
    endif;

    accept := y >= last_row;

    if accept then
      if y >= DRAIN_LAG then
        drain_through(y - DRAIN_LAG);
      endif;
      scatter(y);
    endif;

    if accept | !LAST_ACCEPTED then
      last_row := y;
    endif;
  end;
end;

rule "frame end"
  core_ready
==>
begin
  drain_through(ROWS - 1);
  assert drained_rows = ROWS "frame end before every row was drained";

  for s: slot_t do
    assert slots[s].status = FREE | slots[s].status = CLEARED
      "window not clean at frame end";
    slots[s].status := FREE;
    undefine slots[s].row;
  end;

  frame_open := false;
  last_row := 0;
  next_drain := 0;
  drained_rows := 0;
  undefine working_half;
end;

ruleset h: half_t do
  rule "config write active rows"
    core_ready
  ==>
  begin
    programmed_half := h;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "live rows fit the window"
  live_rows() <= DRAIN_LAG + MAX_HALF + 1;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "slot taken by a row of the next window turn"
  exists s: slot_t do
    slots[s].status = OPEN & slots[s].row >= WINDOW
  endexists;

cover "nine live rows"
  live_rows() = DRAIN_LAG + MAX_HALF + 1;
