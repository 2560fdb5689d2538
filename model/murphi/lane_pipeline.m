-- =============================================================================
-- lane_pipeline.m  -  one lane's above stores, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and design switches
-- -----------------------------------------------------------------------------

const
  -- A CTU of 4x4 units of 4x4 samples, where the block has 32x32
  COLUMNS:                   4;
  CTU_ROWS:                  4;
  CTUS:                      3;
  -- Node descriptors between the walker and the context unit
  QUEUE_DEPTH:               2;
  PATTERNS:                  5;
  MAX_NODES:                 5;
  MAX_CUS:                   4;

  -- Each switch is true in the design. Setting one to false removes that
  -- stall or rule, so the model can be seen to fail.
  LOOKUP_ONCE_PER_COLUMN:    true;
  CONTEXT_WAITS_FOR_LOOKUP:  true;
  ROUND_LOOKUP_ADDRESS:      true;
  STALL_ON_BUSY_STORES:      true;
  GRANULE_FROM_NARROWEST:    true;
  COMPLETED_ROW_PERMITS:     true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  column_t:       0..COLUMNS-1;
  row_t:          0..CTU_ROWS-1;
  span_t:         0..COLUMNS;
  ctu_t:          0..CTUS;
  store_t:        0..1;
  pattern_t:      0..PATTERNS-1;
  node_t:         0..MAX_NODES;
  cu_t:           0..MAX_CUS-1;
  value_t:        0..2*MAX_CUS+1;
  queue_t:        0..QUEUE_DEPTH;
  store_state_t:  enum { FREE, FILLING, DRAINING };

  node_rec_t: record
    x:      span_t;
    y:      span_t;
    w:      span_t;
    h:      span_t;
    leaf:   boolean;
  end;

  -- One above store. The granules are in columns, 0 while unknown.
  store_rec_t: record
    state:          store_state_t;
    ctu:            ctu_t;
    pattern:        pattern_t;
    above:          pattern_t;
    above_granule:  span_t;
    granule:        span_t;
    drain:          span_t;
    entry:          array[column_t] of value_t;
  end;

  request_rec_t: record
    valid:    boolean;
    ctu:      ctu_t;
    store:    store_t;
    column:   column_t;
    address:  column_t;
  end;

  response_rec_t: record
    valid:    boolean;
    ctu:      ctu_t;
    store:    store_t;
    column:   column_t;
    value:    value_t;
    granule:  span_t;
  end;

  lane_rec_t: record
    walk_ctu:      ctu_t;
    walk_node:     node_t;
    context_ctu:   ctu_t;
    context_node:  node_t;
    queued:        queue_t;
    store:         array[store_t] of store_rec_t;
    request:       request_rec_t;
    response:      response_rec_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  lane:           lane_rec_t;

  -- Inputs
  first_row:      boolean;
  above_written:  ctu_t;
  presented:      ctu_t;
  next_pattern:   pattern_t;
  next_above:     pattern_t;

  -- Reference state that the lane does not hold
  written_back:   ctu_t;

-- -----------------------------------------------------------------------------
-- Coding trees
-- -----------------------------------------------------------------------------

-- Entry values
const
  EMPTY:  0;
  ABOVE:  1;
  OWN:    1 + MAX_CUS;
  STALE:  1 + 2 * MAX_CUS;

function Make(x: span_t; y: span_t; w: span_t; h: span_t; leaf: boolean): node_rec_t;
var
  n: node_rec_t;
begin
  n.x := x;
  n.y := y;
  n.w := w;
  n.h := h;
  n.leaf := leaf;
  return n;
end;

-- Nodes in coding order, positions and sizes in 4-sample units
function Node(p: pattern_t; i: node_t): node_rec_t;
begin
  switch p * 8 + i
  -- one CU
  case  0: return Make(0, 0, 4, 4, true);
  -- quad split
  case  8: return Make(0, 0, 4, 4, false);
  case  9: return Make(0, 0, 2, 2, true);
  case 10: return Make(2, 0, 2, 2, true);
  case 11: return Make(0, 2, 2, 2, true);
  case 12: return Make(2, 2, 2, 2, true);
  -- vertical binary, right half vertical binary
  case 16: return Make(0, 0, 4, 4, false);
  case 17: return Make(0, 0, 2, 4, true);
  case 18: return Make(2, 0, 2, 4, false);
  case 19: return Make(2, 0, 1, 4, true);
  case 20: return Make(3, 0, 1, 4, true);
  -- vertical ternary
  case 24: return Make(0, 0, 4, 4, false);
  case 25: return Make(0, 0, 1, 4, true);
  case 26: return Make(1, 0, 2, 4, true);
  case 27: return Make(3, 0, 1, 4, true);
  -- horizontal binary, top half vertical binary
  case 32: return Make(0, 0, 4, 4, false);
  case 33: return Make(0, 0, 4, 2, false);
  case 34: return Make(0, 0, 2, 2, true);
  case 35: return Make(2, 0, 2, 2, true);
  case 36: return Make(0, 2, 4, 2, true);
  else
    error "no such node";
  endswitch;
end;

function NodeCount(p: pattern_t): node_t;
begin
  switch p
  case 0:        return 1;
  case 1, 2, 4:  return 5;
  else           return 4;
  endswitch;
end;

function CuIndex(p: pattern_t; i: node_t): cu_t;
var
  count: 0..MAX_NODES;
  n: node_rec_t;
begin
  count := 0;
  for j: node_t do
    if j < i then
      n := Node(p, j);
      if n.leaf then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- CU covering one 4x4 unit of the CTU
function CuAt(p: pattern_t; column: column_t; row: row_t): cu_t;
var
  n: node_rec_t;
begin
  for i: node_t do
    if i < NodeCount(p) then
      n := Node(p, i);
      if n.leaf & n.x <= column & column < n.x + n.w & n.y <= row & row < n.y + n.h then
        return CuIndex(p, i);
      endif;
    endif;
  endfor;
  error "no CU covers the unit";
end;

-- Narrowest CU on the bottom row
function BottomGranule(p: pattern_t): span_t;
var
  narrowest: span_t;
  n: node_rec_t;
begin
  narrowest := COLUMNS;
  for i: node_t do
    if i < NodeCount(p) then
      n := Node(p, i);
      if n.leaf & n.y + n.h = CTU_ROWS & n.w < narrowest then
        narrowest := n.w;
      endif;
    endif;
  endfor;
  return narrowest;
end;

function FirstAtColumn(p: pattern_t; i: node_t): boolean;
var
  n: node_rec_t;
  earlier: node_rec_t;
begin
  n := Node(p, i);
  for j: node_t do
    if j < i then
      earlier := Node(p, j);
      if earlier.y = 0 & earlier.x = n.x then
        return false;
      endif;
    endif;
  endfor;
  return n.y = 0;
end;

-- Line-buffer entry left by the row above. Only every granule-th column
-- is written back, so the others still hold an older row.
function BankValue(above: pattern_t; address: column_t): value_t;
begin
  if address % BottomGranule(above) = 0 then
    return ABOVE + CuAt(above, address, CTU_ROWS - 1);
  else
    return STALE;
  endif;
end;

function ExpectedAbove(p: pattern_t; i: node_t; above: pattern_t): value_t;
var
  n: node_rec_t;
begin
  n := Node(p, i);
  if n.y = 0 then
    return ABOVE + CuAt(above, n.x, CTU_ROWS - 1);
  else
    return OWN + CuAt(p, n.x, n.y - 1);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure FreeStore(var store: store_rec_t);
begin
  undefine store;
  store.state := FREE;
end;

procedure ClearRequest(var request: request_rec_t);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearResponse(var response: response_rec_t);
begin
  undefine response;
  response.valid := false;
end;

-- Next node in coding order
procedure Advance(var ctu: ctu_t; var node: node_t; count: node_t);
begin
  if node + 1 = count then
    ctu := ctu + 1;
    node := 0;
  else
    node := node + 1;
  endif;
end;

function RowDone(): boolean;
begin
  return lane.walk_ctu = CTUS
         & lane.context_ctu = CTUS
         & lane.store[0].state = FREE
         & lane.store[1].state = FREE
         & !lane.request.valid
         & !lane.response.valid;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure StartRow(first: boolean);
begin
  undefine lane;
  lane.walk_ctu := 0;
  lane.walk_node := 0;
  lane.context_ctu := 0;
  lane.context_node := 0;
  lane.queued := 0;
  for s: store_t do
    FreeStore(lane.store[s]);
  endfor;
  ClearRequest(lane.request);
  ClearResponse(lane.response);

  first_row := first;
  above_written := 0;
  presented := 0;
  undefine next_pattern;
  undefine next_above;
  written_back := 0;
end;

ruleset first: boolean do
  startstate "reset"
  begin
    StartRow(first);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Environment
-- -----------------------------------------------------------------------------

-- The row above takes one tree of each bottom-row granule (4, 2 and 1)
ruleset p: pattern_t; a: pattern_t do
  rule "records of the next CTU arrive"
    presented < CTUS
    & isundefined(next_pattern)
    & (first_row -> a = 0)
    & (a = 0 | a = 1 | a = 3)
  ==>
  begin
    next_pattern := p;
    if !first_row then
      next_above := a;
    endif;
    presented := presented + 1;
  end;
endruleset;

-- Row 0 of a picture is taken to follow a row one CTU narrower, so its
-- last permission comes from the completed-row clause.
rule "row above writes back a CTU"
  above_written < CTUS
  & (first_row & above_written = CTUS - 1 -> COMPLETED_ROW_PERMITS)
==>
begin
  above_written := above_written + 1;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- Every stage reads the registers as they were before the edge.
ruleset lookup_grant: boolean; write_grant: boolean do
  rule "clock"
    !RowDone()
  ==>
  var
    before:    lane_rec_t;
    s:         store_t;
    draining:  boolean;
    p:         pattern_t;
    n:         node_rec_t;
    value:     value_t;
    ready:     boolean;
    popped:    boolean;
    pushed:    boolean;
    lookup:    boolean;
    address:   column_t;
  begin
    before := lane;

    -- Write-back port, oldest draining store first
    draining := false;
    for t: store_t do
      if before.store[t].state = DRAINING then
        if !draining | before.store[t].ctu < before.store[s].ctu then
          s := t;
          draining := true;
        endif;
      endif;
    endfor;
    if draining & above_written > before.store[s].ctu & write_grant then
      assert before.store[s].ctu = written_back "CTU skipped by the write-back";
      value := before.store[s].entry[before.store[s].drain];
      assert value = OWN + CuAt(before.store[s].pattern, before.store[s].drain, CTU_ROWS - 1)
        "write-back sent the wrong CU";
      if before.store[s].drain = 0 then
        for c: column_t do
          assert CuAt(before.store[s].pattern, c - c % before.store[s].granule, CTU_ROWS - 1)
                 = CuAt(before.store[s].pattern, c, CTU_ROWS - 1)
            "granule written back leads the row below to another CU";
        endfor;
      endif;
      if before.store[s].drain + before.store[s].granule >= COLUMNS then
        FreeStore(lane.store[s]);
        written_back := written_back + 1;
      else
        lane.store[s].drain := before.store[s].drain + before.store[s].granule;
      endif;
    endif;

    -- Context unit
    popped := false;
    if before.queued > 0 then
      s := before.context_ctu % 2;
      p := before.store[s].pattern;
      n := Node(p, before.context_node);
      ready := true;
      if !(first_row & n.y = 0) then
        value := before.store[s].entry[n.x];
        if CONTEXT_WAITS_FOR_LOOKUP & value = EMPTY then
          ready := false;
        else
          assert value = ExpectedAbove(p, before.context_node, before.store[s].above)
            "context unit used the wrong above entry";
        endif;
      endif;

      if ready then
        if n.leaf then
          for c: column_t do
            if n.x <= c & c < n.x + n.w then
              lane.store[s].entry[c] := OWN + CuIndex(p, before.context_node);
            endif;
          endfor;
          if n.y + n.h = CTU_ROWS & n.w < lane.store[s].granule
             & (GRANULE_FROM_NARROWEST | lane.store[s].granule = COLUMNS) then
            lane.store[s].granule := n.w;
          endif;
        endif;

        popped := true;
        Advance(lane.context_ctu, lane.context_node, NodeCount(p));
        if lane.context_node = 0 then
          lane.store[s].state := DRAINING;
          lane.store[s].drain := 0;
        endif;
      endif;
    endif;

    -- Walker, which issues the top-edge lookups
    pushed := false;
    if before.walk_ctu < CTUS & before.queued < QUEUE_DEPTH then
      s := before.walk_ctu % 2;
      ready := true;
      if before.walk_node = 0 then
        if isundefined(next_pattern) then
          ready := false;
        elsif STALL_ON_BUSY_STORES & before.store[s].state != FREE then
          ready := false;
        else
          p := next_pattern;
        endif;
      else
        p := before.store[s].pattern;
      endif;

      lookup := false;
      if ready then
        n := Node(p, before.walk_node);
        if !first_row & n.y = 0
           & (!LOOKUP_ONCE_PER_COLUMN | FirstAtColumn(p, before.walk_node)) then
          if before.request.valid then
            ready := false;
          elsif n.x = 0 | !ROUND_LOOKUP_ADDRESS then
            lookup := true;
            address := n.x;
          elsif before.store[s].above_granule != 0 then
            lookup := true;
            address := n.x - n.x % before.store[s].above_granule;
          else
            ready := false;
          endif;
        endif;
      endif;

      if ready then
        if before.walk_node = 0 then
          assert before.store[s].state = FREE "CTU begun in a store still in use";
          undefine lane.store[s];
          lane.store[s].state := FILLING;
          lane.store[s].ctu := before.walk_ctu;
          lane.store[s].pattern := next_pattern;
          if !first_row then
            lane.store[s].above := next_above;
            lane.store[s].above_granule := 0;
          endif;
          lane.store[s].granule := COLUMNS;
          for c: column_t do
            lane.store[s].entry[c] := EMPTY;
          endfor;
          undefine next_pattern;
          undefine next_above;
        endif;

        if lookup then
          lane.request.valid := true;
          lane.request.ctu := before.walk_ctu;
          lane.request.store := s;
          lane.request.column := n.x;
          lane.request.address := address;
        endif;

        pushed := true;
        Advance(lane.walk_ctu, lane.walk_node, NodeCount(p));
      endif;
    endif;

    lane.queued := before.queued + (pushed ? 1 : 0) - (popped ? 1 : 0);

    -- Lookup port and bank
    ClearResponse(lane.response);
    if before.request.valid then
      s := before.request.store;
      if above_written > before.request.ctu & lookup_grant then
        lane.response.valid := true;
        lane.response.ctu := before.request.ctu;
        lane.response.store := s;
        lane.response.column := before.request.column;
        lane.response.value := BankValue(before.store[s].above, before.request.address);
        lane.response.granule := (before.request.address = 0) ? BottomGranule(before.store[s].above) : 0;
        ClearRequest(lane.request);
      endif;
    endif;

    -- Lookup data into the working store
    if before.response.valid then
      s := before.response.store;
      assert lane.store[s].state = FILLING
             & lane.store[s].ctu = before.response.ctu
             & (lane.store[s].entry[before.response.column] < OWN
                | lane.store[s].entry[before.response.column] = STALE)
        "lookup data overwrote a store entry in use";
      lane.store[s].entry[before.response.column] := before.response.value;
      if before.response.granule != 0 then
        lane.store[s].above_granule := before.response.granule;
      endif;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- End of row and properties
-- -----------------------------------------------------------------------------

-- A finished row is followed by the next one, so that a lane stuck in
-- any state shows as a deadlock.
ruleset first: boolean do
  rule "lane takes its next row"
    RowDone()
  ==>
  begin
    StartRow(first);
  end;
endruleset;
