-- SIZES
const
  SLOTS: 3;                  -- slots of the agreement, 256 in the block
  SEQS: 6;                   -- sequence numbers, 4096 in the block
  WINDOW: 3;                 -- window size parameter
  CREDITS: 2;
  WALKS: 2;                  -- walk queue, the head is in the lanes
  PATTERNS: 8;               -- 2 to the power SLOTS
  FIRSTS: 1;                 -- block-ack coverage starts generated, from the window start
  CONFIGURATION_OPS: false;  -- true multiplies the states by about eight

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  distance_t: 0..SEQS;
  credit_t: 0..CREDITS;
  walk_count_t: 0..WALKS;

  kind_t: enum { LANE_RESULT, LATE_RELEASE, BLOCK_ACK, RETRY_TAKEN, CONFIGURATION, LIFETIME_OP };
  check_t: enum { NOTHING, RELEASE, FAILURE, LIFETIME_CHECK, KEPT, RELEASED, DROPPED, RETRIED };
  offer_t: enum { NO_OFFER, NEW_OFFER, RETRY_OFFER };
  lane_t: enum { LANE_STALL, LANE_FIRST, LANE_SECOND };

  row_t: record
    start: seq_t;
    completed: array[slot_t] of boolean;
    retry: array[slot_t] of boolean;
  end;

  vector_t: record
    start: seq_t;            -- window start that ingest used
    ack: array[slot_t] of boolean;
    covered: array[slot_t] of boolean;
    generation: array[slot_t] of boolean;
    highest: 0..SLOTS;       -- one past the highest acknowledged offset from start
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;            -- late release and retry taken
    seq: seq_t;              -- retry taken
    vector: vector_t;        -- block-ack
    row: row_t;              -- read data, then the row being written
    check: array[slot_t] of check_t;
  end;

  walk_t: record
    start: seq_t;
    check: array[slot_t] of check_t;
    late: array[slot_t] of boolean;
  end;

  flight_t: record
    slot: slot_t;
    acknowledged: boolean;
    returned: boolean;
    issued: boolean;         -- its late-release op is in the pipeline
  end;

var
  -- MACROS
  macro: row_t;

  -- PIPELINE REGISTERS
  stage_wa: op_t;
  stage_rd: op_t;            -- read taken, data at the macro output
  stage_w0: op_t;
  stage_w1: op_t;
  stage_w2: op_t;            -- W2 result register
  stage_wr: op_t;            -- write register before its write edge
  stage_wx: op_t;            -- write register after its write edge
  odd: boolean;              -- the next edge is odd

  -- POINTER TABLE AND SELECTOR
  table_start: seq_t;
  table_transmit: seq_t;
  selector_retry: boolean;
  selector_retry_slot: slot_t;
  retry_in_flight: boolean;

  -- REQUESTS
  ingest: vector_t;
  ingest_valid: boolean;
  retry_request: boolean;
  retry_request_seq: seq_t;
  configuration_request: boolean;
  lifetime_request: boolean;
  lane_result_issued: boolean;

  -- WALKS AND IN-FLIGHT FIFO
  walks: array[0..WALKS-1] of walk_t;
  walk_count: walk_count_t;
  flight: array[0..CREDITS-1] of flight_t;
  flight_count: credit_t;
  flight_before: array[0..CREDITS-1] of flight_t;
  flight_before_count: credit_t;

  -- GHOST STATE
  held: array[slot_t] of boolean;
  at_builder: array[slot_t] of boolean;
  transmitted: array[slot_t] of boolean;
  chargeable: array[slot_t] of boolean;
  acknowledged: array[slot_t] of boolean;
  generation: array[slot_t] of boolean;

-- ARITHMETIC
function distance(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function slot_of(value: seq_t): slot_t;
begin
  return value % SLOTS;
end;

function seq_at(start: seq_t; offset: distance_t): seq_t;
begin
  return (start + offset) % SEQS;
end;

-- QUERIES
-- W1 sees the in-flight FIFO as it was before the edge
function was_in_flight(slot: slot_t): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < flight_before_count then
      if flight_before[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function walk_owning(slot: slot_t): walk_count_t;
begin
  for i: 0..WALKS-1 do
    if i < walk_count then
      if walks[i].check[slot] != NOTHING then
        return i;
      endif;
    endif;
  endfor;
  return WALKS;
end;

function pending(check: check_t): boolean;
begin
  return check = RELEASE | check = FAILURE | check = LIFETIME_CHECK;
end;

function walk_done(): boolean;
begin
  if walk_count = 0 then
    return false;
  endif;
  for s: slot_t do
    if pending(walks[0].check[s]) then
      return false;
    endif;
  endfor;
  return true;
end;

function makes_walk(op: op_t): boolean;
begin
  return op.valid & (op.kind = BLOCK_ACK | op.kind = LIFETIME_OP);
end;

function walks_in_pipeline(): walk_count_t;
var
  count: walk_count_t;
begin
  count := 0;
  if makes_walk(stage_wa) then count := count + 1; endif;
  if makes_walk(stage_rd) then count := count + 1; endif;
  if makes_walk(stage_w0) then count := count + 1; endif;
  if makes_walk(stage_w1) then count := count + 1; endif;
  return count;
end;

-- The selector makes no retry offer while an op in W1 or W2 is about to rewrite its view of
-- the agreement's retry-pending slots.
function retry_eligible(): boolean;
begin
  return selector_retry & !retry_in_flight & !stage_w0.valid & !stage_w1.valid;
end;

-- PROCEDURES
procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.slot;
  undefine op.seq;
  undefine op.vector;
  undefine op.row;
  undefine op.check;
end;

procedure release(slot: slot_t);
begin
  assert held[slot] "release of an MPDU that is not held";
  assert !at_builder[slot] "release of an MPDU whose offer is outstanding";
  held[slot] := false;
  transmitted[slot] := false;
  chargeable[slot] := false;
  acknowledged[slot] := false;
end;

procedure pop_walk();
begin
  for i: 0..WALKS-1 do
    if i + 1 < walk_count then
      walks[i] := walks[i+1];
    else
      undefine walks[i];
    endif;
  endfor;
  walk_count := walk_count - 1;
end;

procedure push_walk(start: seq_t; check: array[slot_t] of check_t);
begin
  assert walk_count < WALKS "walk queue overflow";
  walks[walk_count].start := start;
  for s: slot_t do
    walks[walk_count].check[s] := check[s];
    walks[walk_count].late[s] := false;
  endfor;
  walk_count := walk_count + 1;
end;

procedure remove_flight(slot: slot_t);
var
  found: boolean;
begin
  found := false;
  for i: 0..CREDITS-1 do
    if i < flight_count then
      if flight[i].slot = slot then
        found := true;
      endif;
      if found then
        if i + 1 < flight_count then
          flight[i] := flight[i+1];
        else
          undefine flight[i];
        endif;
      endif;
    endif;
  endfor;
  assert found "late release of an offer not in flight";
  flight_count := flight_count - 1;
end;

-- W1: bypass, masks and classification of every slot
procedure stage_one(var op: op_t);
var
  view: row_t;
  skipped: distance_t;
  highest: distance_t;
  seq: seq_t;
  slot: slot_t;
  acked: boolean;
  owner: walk_count_t;
  walk: walk_count_t;
begin
  -- bypass, newest first
  view := op.row;
  if stage_wx.valid then
    view := stage_wx.row;
  endif;
  if stage_w2.valid then
    view := stage_w2.row;
  endif;
  op.row := view;
  for s: slot_t do
    op.check[s] := NOTHING;
  endfor;

  switch op.kind
  case BLOCK_ACK:
    -- slots between the start that ingest used and the current one belong to older numbers
    skipped := distance(op.vector.start, view.start);
    for k: 0..SLOTS-1 do
      if k < skipped then
        op.vector.ack[slot_of(seq_at(op.vector.start, k))] := false;
        op.vector.covered[slot_of(seq_at(op.vector.start, k))] := false;
      endif;
    endfor;
    if op.vector.highest > skipped then
      highest := op.vector.highest - skipped;
    else
      highest := 0;
    endif;

    for k: 0..SLOTS-1 do
      if k < distance(view.start, table_transmit) then
        seq := seq_at(view.start, k);
        slot := slot_of(seq);
        acked := op.vector.ack[slot];
        if acked then
          assert op.vector.generation[slot] = generation[slot] "acknowledgement applied to a later MPDU";
        endif;
        owner := walk_owning(slot);
        if !view.completed[slot] then
          if acked & held[slot] then
            acknowledged[slot] := true;
          endif;
          if was_in_flight(slot) then
            if acked then
              for i: 0..CREDITS-1 do
                if i < flight_count then
                  if flight[i].slot = slot then
                    flight[i].acknowledged := true;
                  endif;
                endif;
              endfor;
            endif;
          elsif owner != WALKS then
            if acked then
              walks[owner].late[slot] := true;
            endif;
          elsif acked then
            assert held[slot] "outstanding slot with no MPDU";
            op.check[slot] := RELEASE;
            op.row.completed[slot] := true;
            op.row.retry[slot] := false;
          elsif op.vector.covered[slot] & !view.retry[slot] & k < highest then
            assert held[slot] "outstanding slot with no MPDU";
            assert !at_builder[slot] "failure charged to an MPDU in flight";
            assert chargeable[slot] "failure charged twice for one transmission";
            assert !acknowledged[slot] "failure charged to an acknowledged MPDU";
            chargeable[slot] := false;
            op.check[slot] := FAILURE;
          else
            assert held[slot] "outstanding slot with no MPDU";
            assert !acknowledged[slot] "lifetime check of an acknowledged MPDU";
            op.check[slot] := LIFETIME_CHECK;
          endif;
        endif;
      endif;
    endfor;

  case LIFETIME_OP:
    for k: 0..SLOTS-1 do
      if k < distance(view.start, table_transmit) then
        slot := slot_of(seq_at(view.start, k));
        if !view.completed[slot] & !was_in_flight(slot) & walk_owning(slot) = WALKS then
          assert held[slot] "outstanding slot with no MPDU";
          assert !acknowledged[slot] "lifetime check of an acknowledged MPDU";
          op.check[slot] := LIFETIME_CHECK;
        endif;
      endif;
    endfor;

  case LANE_RESULT:
    assert walk_done() "lane result before its walk has finished";
    for s: slot_t do
      switch walks[0].check[s]
      case DROPPED:
        op.row.completed[s] := true;
        op.row.retry[s] := false;
      case KEPT, RETRIED:
        if walks[0].late[s] then
          op.row.completed[s] := true;
          op.row.retry[s] := false;
          op.check[s] := RELEASE;
        elsif walks[0].check[s] = RETRIED then
          assert !acknowledged[s] "acknowledged MPDU made retry-pending";
          op.row.retry[s] := true;
        endif;
      else
      endswitch;
    endfor;

  case LATE_RELEASE:
    op.row.completed[op.slot] := true;
    op.row.retry[op.slot] := false;

  case RETRY_TAKEN:
    if distance(view.start, op.seq) < distance(view.start, table_transmit) then
      op.row.retry[slot_of(op.seq)] := false;
    endif;

  case CONFIGURATION:
  endswitch;
end;

-- W2: first-outstanding search, slide, write data, table and selector update, walk descriptor
procedure stage_two(var op: op_t);
var
  any: boolean;
  slot: slot_t;
begin
  while op.row.start != table_transmit & op.row.completed[slot_of(op.row.start)] do
    op.row.completed[slot_of(op.row.start)] := false;
    op.row.retry[slot_of(op.row.start)] := false;
    op.row.start := seq_at(op.row.start, 1);
  endwhile;
  table_start := op.row.start;

  any := false;
  for s: slot_t do
    if op.check[s] != NOTHING then
      any := true;
    endif;
  endfor;

  switch op.kind
  case LANE_RESULT:
    pop_walk();
    lane_result_issued := false;
  case LATE_RELEASE:
    release(op.slot);
    remove_flight(op.slot);
  case RETRY_TAKEN:
    retry_in_flight := false;
  else
  endswitch;

  if any then
    push_walk(op.row.start, op.check);
  endif;

  -- the selector gets the first retry-pending slot that no check owns
  selector_retry := false;
  undefine selector_retry_slot;
  for k: 0..SLOTS-1 do
    slot := slot_of(seq_at(op.row.start, SLOTS - 1 - k));
    if op.row.retry[slot] & walk_owning(slot) = WALKS then
      selector_retry := true;
      selector_retry_slot := slot;
    endif;
  endfor;
  undefine op.vector;
  undefine op.check;
  undefine op.slot;
  undefine op.seq;
end;

-- OP ARBITER
procedure issue(var op: op_t);
begin
  clear_op(op);
  if walk_done() & !lane_result_issued then
    op.valid := true;
    op.kind := LANE_RESULT;
    lane_result_issued := true;
  else
    for i: 0..CREDITS-1 do
      if !op.valid & i < flight_count then
        if flight[i].returned & flight[i].acknowledged & !flight[i].issued then
          op.valid := true;
          op.kind := LATE_RELEASE;
          op.slot := flight[i].slot;
          flight[i].issued := true;
        endif;
      endif;
    endfor;
  endif;

  -- a descriptor needs a free place in the walk queue, counting those still in the pipeline
  if !op.valid & ingest_valid & walk_count + walks_in_pipeline() < WALKS then
    op.valid := true;
    op.kind := BLOCK_ACK;
    op.vector := ingest;
    ingest_valid := false;
    undefine ingest;
  endif;
  if !op.valid & retry_request then
    op.valid := true;
    op.kind := RETRY_TAKEN;
    op.seq := retry_request_seq;
    retry_request := false;
    undefine retry_request_seq;
  endif;
  if !op.valid & configuration_request then
    op.valid := true;
    op.kind := CONFIGURATION;
    configuration_request := false;
  endif;
  if !op.valid & lifetime_request & walk_count = 0 & walks_in_pipeline() = 0 then
    op.valid := true;
    op.kind := LIFETIME_OP;
    lifetime_request := false;
  endif;
end;

-- WALK AND LANES
procedure lane_step(lane: lane_t);
var
  slot: slot_t;
  found: boolean;
begin
  found := false;
  if walk_count = 0 then
    return;
  endif;
  for k: 0..SLOTS-1 do
    if !found & pending(walks[0].check[slot_of(seq_at(walks[0].start, k))]) then
      found := true;
      slot := slot_of(seq_at(walks[0].start, k));
    endif;
  endfor;
  if found then
    switch walks[0].check[slot]
    case RELEASE:
      release(slot);
      walks[0].check[slot] := RELEASED;
    case FAILURE:
      if lane = LANE_FIRST then
        walks[0].check[slot] := RETRIED;
      else
        release(slot);
        walks[0].check[slot] := DROPPED;
      endif;
    case LIFETIME_CHECK:
      if lane = LANE_FIRST then
        walks[0].check[slot] := KEPT;
      else
        release(slot);
        walks[0].check[slot] := DROPPED;
      endif;
    endswitch;
  endif;
end;

-- SELECTOR AND CREDITS
procedure make_offer(slot: slot_t);
begin
  assert held[slot] "offer of a slot with no MPDU";
  assert !at_builder[slot] "one MPDU offered twice at once";
  assert !acknowledged[slot] "offer of an acknowledged MPDU";
  assert flight_count < CREDITS "offer without a credit";
  at_builder[slot] := true;
  flight[flight_count].slot := slot;
  flight[flight_count].acknowledged := false;
  flight[flight_count].returned := false;
  flight[flight_count].issued := false;
  flight_count := flight_count + 1;
end;

procedure credit_pulse();
var
  slot: slot_t;
  index: credit_t;
begin
  index := CREDITS;
  for i: 0..CREDITS-1 do
    if index = CREDITS & i < flight_count then
      if !flight[i].returned then
        index := i;
      endif;
    endif;
  endfor;
  assert index != CREDITS "credit pulse with no offer in flight";
  slot := flight[index].slot;
  flight[index].returned := true;
  at_builder[slot] := false;
  transmitted[slot] := true;
  chargeable[slot] := true;
  if !flight[index].acknowledged then
    remove_flight(slot);
  endif;
end;

-- SYMMETRY
-- Sequence numbers are renumbered so that the pointer table's window start is always 0. Every
-- number drops by one and every slot-indexed table rotates by one slot per step.
function down(value: seq_t): seq_t;
begin
  return (value + SEQS - 1) % SEQS;
end;

function down_slot(value: slot_t): slot_t;
begin
  return (value + SLOTS - 1) % SLOTS;
end;

procedure rotate_flags(var flags: array[slot_t] of boolean);
var
  first: boolean;
begin
  if !isundefined(flags[0]) then
    first := flags[0];
    for s: 0..SLOTS-2 do
      flags[s] := flags[s+1];
    endfor;
    flags[SLOTS-1] := first;
  endif;
end;

procedure rotate_checks(var checks: array[slot_t] of check_t);
var
  first: check_t;
begin
  if !isundefined(checks[0]) then
    first := checks[0];
    for s: 0..SLOTS-2 do
      checks[s] := checks[s+1];
    endfor;
    checks[SLOTS-1] := first;
  endif;
end;

procedure rotate_row(var row: row_t);
begin
  if !isundefined(row.start) then
    row.start := down(row.start);
    rotate_flags(row.completed);
    rotate_flags(row.retry);
  endif;
end;

procedure rotate_op(var op: op_t);
begin
  if op.valid then
    rotate_row(op.row);
    rotate_checks(op.check);
    if !isundefined(op.slot) then
      op.slot := down_slot(op.slot);
    endif;
    if !isundefined(op.seq) then
      op.seq := down(op.seq);
    endif;
    if !isundefined(op.vector.start) then
      op.vector.start := down(op.vector.start);
      rotate_flags(op.vector.ack);
      rotate_flags(op.vector.covered);
      rotate_flags(op.vector.generation);
    endif;
  endif;
end;

procedure rotate_one();
begin
  rotate_row(macro);
  rotate_op(stage_wa);
  rotate_op(stage_rd);
  rotate_op(stage_w0);
  rotate_op(stage_w1);
  rotate_op(stage_w2);
  rotate_op(stage_wr);
  rotate_op(stage_wx);
  table_start := down(table_start);
  table_transmit := down(table_transmit);
  if selector_retry then
    selector_retry_slot := down_slot(selector_retry_slot);
  endif;
  if ingest_valid then
    ingest.start := down(ingest.start);
    rotate_flags(ingest.ack);
    rotate_flags(ingest.covered);
    rotate_flags(ingest.generation);
  endif;
  if retry_request then
    retry_request_seq := down(retry_request_seq);
  endif;
  for i: 0..WALKS-1 do
    if i < walk_count then
      walks[i].start := down(walks[i].start);
      rotate_checks(walks[i].check);
      rotate_flags(walks[i].late);
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < flight_count then
      flight[i].slot := down_slot(flight[i].slot);
    endif;
  endfor;
  rotate_flags(held);
  rotate_flags(at_builder);
  rotate_flags(transmitted);
  rotate_flags(chargeable);
  rotate_flags(acknowledged);
  rotate_flags(generation);
end;

-- The generation of a slot matters only while some block-ack vector acknowledges it.
procedure normalize();
var
  referred: boolean;
begin
  while table_start != 0 do
    rotate_one();
  endwhile;
  for s: slot_t do
    referred := false;
    if ingest_valid then
      referred := referred | ingest.ack[s];
    endif;
    if stage_wa.valid & stage_wa.kind = BLOCK_ACK then referred := referred | stage_wa.vector.ack[s]; endif;
    if stage_rd.valid & stage_rd.kind = BLOCK_ACK then referred := referred | stage_rd.vector.ack[s]; endif;
    if stage_w0.valid & stage_w0.kind = BLOCK_ACK then referred := referred | stage_w0.vector.ack[s]; endif;
    if !referred then
      generation[s] := false;
    endif;
  endfor;
end;

-- STARTING STATE
startstate "set-up"
begin
  macro.start := 0;
  for s: slot_t do
    macro.completed[s] := false;
    macro.retry[s] := false;
    held[s] := false;
    at_builder[s] := false;
    transmitted[s] := false;
    chargeable[s] := false;
    acknowledged[s] := false;
    generation[s] := false;
  endfor;
  clear_op(stage_wa);
  clear_op(stage_rd);
  clear_op(stage_w0);
  clear_op(stage_w1);
  clear_op(stage_w2);
  clear_op(stage_wr);
  clear_op(stage_wx);
  odd := true;
  table_start := 0;
  table_transmit := 0;
  selector_retry := false;
  undefine selector_retry_slot;
  retry_in_flight := false;
  ingest_valid := false;
  undefine ingest;
  retry_request := false;
  undefine retry_request_seq;
  configuration_request := false;
  lifetime_request := false;
  lane_result_issued := false;
  undefine walks;
  walk_count := 0;
  undefine flight;
  flight_count := 0;
  undefine flight_before;
  flight_before_count := 0;
end;

-- RECEIVE MAC
-- A block-ack acknowledges only MPDUs whose transmission has completed, and is taken against
-- the window start in the pointer table when it arrives.
ruleset first: 0..FIRSTS-1; bits: 0..PATTERNS-1 do
  rule "block-ack arrives"
    !ingest_valid & (bits >> (SLOTS - first)) = 0
    & (forall k: slot_t do ((bits >> k) & 1) = 1 -> (first + k < distance(table_start, table_transmit)
        & held[slot_of(seq_at(table_start, first + k))] & transmitted[slot_of(seq_at(table_start, first + k))]) end)
  ==>
  var
    slot: slot_t;
  begin
    ingest.start := table_start;
    ingest.highest := 0;
    for k: 0..SLOTS-1 do
      slot := slot_of(seq_at(table_start, k));
      ingest.covered[slot] := k >= first;
      ingest.ack[slot] := false;
      ingest.generation[slot] := false;
    endfor;
    for k: 0..SLOTS-1 do
      if ((bits >> k) & 1) = 1 then
        slot := slot_of(seq_at(table_start, first + k));
        ingest.ack[slot] := true;
        ingest.generation[slot] := generation[slot];
        ingest.highest := first + k + 1;
      endif;
    endfor;
    ingest_valid := true;
  end;
end;

rule "configuration request"
  CONFIGURATION_OPS & !configuration_request
==>
begin
  configuration_request := true;
end;

-- The walk unit turns to this agreement at a time that depends on the other 63.
rule "lifetime request"
  !lifetime_request & walk_count = 0
==>
begin
  lifetime_request := true;
end;

-- CLOCK EDGE
-- A new MPDU takes a slot only after every walk that read the slot has finished, as the reclaim
-- pointer gives in the block.
ruleset offer: offer_t; credit: boolean; lane: lane_t do
  rule "clock edge"
    (offer != NEW_OFFER | (flight_count < CREDITS & distance(table_start, table_transmit) < WINDOW
                           & !retry_eligible() & !held[slot_of(table_transmit)]
                           & walk_owning(slot_of(table_transmit)) = WALKS))
    & (offer != RETRY_OFFER | (flight_count < CREDITS & retry_eligible()))
    & (!credit | exists i: 0..CREDITS-1 do i < flight_count & !flight[i].returned end)
    & (lane = LANE_STALL | (walk_count > 0 & !walk_done()))
  ==>
  var
    next_wa: op_t;
    next_rd: op_t;
    next_w0: op_t;
    next_w1: op_t;
    next_w2: op_t;
    next_wr: op_t;
    next_wx: op_t;
    wrote: boolean;
    offer_slot: slot_t;
  begin
    if offer = RETRY_OFFER then
      offer_slot := selector_retry_slot;
    endif;

    -- op arbiter, one op every two cycles, on the state before the edge
    clear_op(next_wa);
    if odd then
      issue(next_wa);
    endif;

    flight_before := flight;
    flight_before_count := flight_count;

    -- write register, taken on odd edges
    wrote := false;
    next_wx := stage_wr;
    if stage_wr.valid then
      macro := stage_wr.row;
      wrote := true;
    endif;
    next_wr := stage_w2;

    -- W2 result register
    next_w2 := stage_w1;
    if stage_w1.valid then
      stage_two(next_w2);
    endif;

    -- W1 register
    next_w1 := stage_w0;
    if stage_w0.valid then
      stage_one(next_w1);
    endif;
    undefine flight_before;
    flight_before_count := 0;

    -- builder; a pulse in the cycle that W1 flags its entry takes the new flag
    if credit then
      credit_pulse();
    endif;

    -- W0, data read one edge earlier
    next_w0 := stage_rd;

    -- read, taken on even edges
    next_rd := stage_wa;
    if stage_wa.valid then
      assert !wrote "macro read and write on one edge";
      next_rd.row := macro;
    endif;

    stage_wa := next_wa;
    stage_rd := next_rd;
    stage_w0 := next_w0;
    stage_w1 := next_w1;
    stage_w2 := next_w2;
    stage_wr := next_wr;
    stage_wx := next_wx;
    odd := !odd;

    -- lanes
    if lane != LANE_STALL then
      lane_step(lane);
    endif;

    -- selector
    switch offer
    case NEW_OFFER:
      held[slot_of(table_transmit)] := true;
      generation[slot_of(table_transmit)] := !generation[slot_of(table_transmit)];
      make_offer(slot_of(table_transmit));
      table_transmit := seq_at(table_transmit, 1);
    case RETRY_OFFER:
      make_offer(offer_slot);
      retry_in_flight := true;
      assert !retry_request "retry-taken request overwritten";
      retry_request := true;
      retry_request_seq := seq_at(table_start, distance(slot_of(table_start), offer_slot) % SLOTS);
    else
    endswitch;

    normalize();
  end;
end;

-- PROPERTIES
invariant "pointers stay ordered"
  distance(table_start, table_transmit) <= WINDOW;

liveness "every MPDU is released"
  forall s: slot_t do !held[s] end;
