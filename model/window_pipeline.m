-- SIZES
const
  SLOTS: 2;                  -- slots of the agreement, 256 in the block
  SEQS: 8;                   -- sequence numbers, four windows as the 10-bit highest SN on the air
  WINDOW: 2;                 -- window size parameter
  CREDITS: 2;
  ENTRIES: 2;                -- in-flight FIFO, 16 in the block
  WALKS: 2;                  -- walk contexts open to the agreement, 3 in the block
  PATTERNS: 4;               -- 2 to the power SLOTS
  FIRSTS: 2;                 -- bitmap starts generated, from the window start
  AIRING: 1;                 -- offers credited and not yet on the air
  COUNT_AT_PICK: false;      -- ghost takes a retry at its pick instead of at its retry-taken op

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  distance_t: 0..SEQS;
  entry_count_t: 0..ENTRIES;
  walk_count_t: 0..WALKS;
  count_t: 0..SLOTS;
  airing_count_t: 0..AIRING;

  kind_t: enum { RETRY_TAKEN, SENT, LANE_RESULT, LATE_RELEASE, BLOCK_ACK, LIFETIME_OP };
  check_t: enum { NOTHING, RELEASE, FAILURE, LIFETIME_CHECK, KEPT, DROPPED, RETRIED };
  offer_t: enum { NO_OFFER, NEW_OFFER, RETRY_OFFER };
  lane_t: enum { LANE_STALL, LANE_FIRST, LANE_SECOND };
  turn_t: enum { TURN_OWN, TURN_NO_CONTEXT, TURN_OTHER };

  flags_t: array[slot_t] of boolean;
  checks_t: array[slot_t] of check_t;

  -- both bits set marks a taken retry
  row_t: record
    start: seq_t;
    completed: flags_t;
    retry: flags_t;
    air: seq_t;              -- highest SN on the air
    count: count_t;          -- retry offers not yet reported on the air
  end;

  vector_t: record
    start: seq_t;            -- window start that ingest used
    ack: flags_t;
    charge: flags_t;         -- covered, not acknowledged
    generation: flags_t;
    missed: flags_t;         -- ghost: covered and not acknowledged
    lost: flags_t;           -- ghost: missed, and on the air since its last failure
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;            -- late release
    seq: seq_t;              -- retry taken
    high: seq_t;             -- sent report
    retries: count_t;        -- sent report
    vector: vector_t;        -- block-ack
    row: row_t;              -- read data, then the row being written
    transmit: seq_t;         -- next transmit, sampled in W0 with the in-flight FIFO
    flight: flags_t;         -- in flight in W0
    flagged: flags_t;        -- flagged in W0
    select: flags_t;         -- ghost: MPDUs that rule 3 selects, as of W0
    read_start: seq_t;       -- window start that W1 used, start of the walk
    air: distance_t;         -- slots from the walk start that are on the air
    all_on_air: boolean;     -- sent report that leaves no retry unreported
    check: checks_t;
  end;

  walk_t: record
    start: seq_t;
    air: distance_t;
    check: checks_t;
    flight: flags_t;
    flagged: flags_t;
  end;

  entry_t: record
    slot: slot_t;
    credited: boolean;
    flag: boolean;
    asked: boolean;          -- its late-release op is granted and the handle released
    retry: boolean;
  end;

  airing_t: record
    seq: seq_t;
    retry: boolean;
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
  table_reclaim: seq_t;
  selector_retry: boolean;
  selector_retry_seq: seq_t;
  retry_in_flight: boolean;

  -- REQUESTS
  ingest: vector_t;
  ingest_valid: boolean;
  retry_request: boolean;
  retry_request_seq: seq_t;
  lifetime_request: boolean;
  lane_result_issued: boolean;

  -- SENT REPORT ENTRY
  report_pending: boolean;
  report_high: seq_t;
  report_retries: count_t;

  -- WALKS AND IN-FLIGHT FIFO
  walks: array[0..WALKS-1] of walk_t;
  walk_count: walk_count_t;
  entries: array[0..ENTRIES-1] of entry_t;
  entry_count: entry_count_t;

  -- AGGREGATION BUILDER
  airing: array[0..AIRING-1] of airing_t;
  airing_count: airing_count_t;

  -- GHOST STATE
  held: flags_t;
  at_builder: flags_t;
  transmitted: flags_t;      -- on the air at least once
  chargeable: flags_t;       -- on the air since its last failure
  acknowledged: flags_t;
  owed: flags_t;             -- a failure selected by a block-ack that no lane has charged yet
  generation: flags_t;
  reported: flags_t;         -- not above the highest SN of the reports applied
  retry_ghost: flags_t;      -- retry-pending as the specification has it
  taken_ghost: flags_t;
  count_ghost: count_t;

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

-- position of a slot counted from the slot of a sequence number
function offset_of(start: seq_t; slot: slot_t): slot_t;
begin
  return (slot + SLOTS - slot_of(start)) % SLOTS;
end;

-- the sequence number held in a slot, the last one below next transmit
function held_seq(slot: slot_t; transmit: seq_t): seq_t;
begin
  return seq_at(transmit, SEQS - 1 - (slot_of(seq_at(transmit, SEQS - 1)) + SLOTS - slot) % SLOTS);
end;

-- QUERIES
function pending(check: check_t): boolean;
begin
  return check = RELEASE | check = FAILURE | check = LIFETIME_CHECK;
end;

function walk_done(index: walk_count_t): boolean;
begin
  if index >= walk_count then
    return false;
  endif;
  for s: slot_t do
    if pending(walks[index].check[s]) then
      return false;
    endif;
  endfor;
  return true;
end;

function active_walk(): walk_count_t;
begin
  for i: 0..WALKS-1 do
    if i < walk_count then
      if !walk_done(i) then
        return i;
      endif;
    endif;
  endfor;
  return WALKS;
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

function uncredited(): entry_count_t;
var
  count: entry_count_t;
begin
  count := 0;
  for i: 0..ENTRIES-1 do
    if i < entry_count then
      if !entries[i].credited then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function entry_live(index: entry_count_t): boolean;
begin
  return !entries[index].credited | entries[index].flag;
end;

function offer_outstanding(slot: slot_t): boolean;
begin
  for i: 0..ENTRIES-1 do
    if i < entry_count then
      if entries[i].slot = slot & !entries[i].credited then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Retry offers of the agreement wait while it has a walk, or an op between W0 and WR, so the
-- selector's first retry and every check's view of the in-flight FIFO agree.
function retry_eligible(): boolean;
begin
  return selector_retry & !retry_in_flight & walk_count = 0 & !makes_walk(stage_wa)
         & !stage_rd.valid & !stage_w0.valid & !stage_w1.valid & !stage_w2.valid & !stage_wr.valid;
end;

function window_idle(): boolean;
begin
  return !stage_wa.valid & !stage_rd.valid & !stage_w0.valid & !stage_w1.valid & !stage_w2.valid
         & !stage_wr.valid & walk_count = 0;
end;

-- A taken retry is not offered again.
function first_retry_seq(row: row_t): distance_t;
begin
  for k: 0..SLOTS-1 do
    if row.retry[slot_of(seq_at(row.start, k))] & !row.completed[slot_of(seq_at(row.start, k))] then
      return seq_at(row.start, k);
    endif;
  endfor;
  return SEQS;
end;

-- slots from the window start up to the highest SN on the air, none once the start has passed it
function air_reach(row: row_t): distance_t;
var
  reach: distance_t;
begin
  reach := distance(row.start, seq_at(row.air, 1));
  if reach > SLOTS then
    return 0;
  endif;
  return reach;
end;

-- the later of two sequence numbers, as the sent report entry merges them
function later(earlier: seq_t; value: seq_t): seq_t;
begin
  if distance(earlier, value) < SEQS / 2 then
    return value;
  endif;
  return earlier;
end;

-- PROCEDURES
procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.slot;
  undefine op.seq;
  undefine op.high;
  undefine op.retries;
  undefine op.vector;
  undefine op.row;
  undefine op.transmit;
  undefine op.flight;
  undefine op.flagged;
  undefine op.select;
  undefine op.read_start;
  undefine op.air;
  undefine op.all_on_air;
  undefine op.check;
end;

procedure release(slot: slot_t);
begin
  assert held[slot] "release of an MPDU that is not held";
  assert !at_builder[slot] "release of an MPDU whose offer is outstanding";
  assert !owed[slot] "failure charge lost";
  held[slot] := false;
  transmitted[slot] := false;
  chargeable[slot] := false;
  acknowledged[slot] := false;
  reported[slot] := false;
  retry_ghost[slot] := false;
  taken_ghost[slot] := false;
end;

procedure take_retry(slot: slot_t);
begin
  assert count_ghost < SLOTS "more taken retries than slots";
  taken_ghost[slot] := true;
  count_ghost := count_ghost + 1;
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

procedure push_walk(op: op_t);
begin
  assert walk_count < WALKS "walk context overflow";
  walks[walk_count].start := op.read_start;
  walks[walk_count].air := op.air;
  walks[walk_count].check := op.check;
  walks[walk_count].flight := op.flight;
  walks[walk_count].flagged := op.flagged;
  walk_count := walk_count + 1;
end;

procedure pop_entry();
begin
  for i: 0..ENTRIES-1 do
    if i + 1 < entry_count then
      entries[i] := entries[i+1];
    else
      undefine entries[i];
    endif;
  endfor;
  entry_count := entry_count - 1;
end;

-- W0: the in-flight FIFO and next transmit are sampled on one edge, after this edge's credit
-- and before this edge's lane flags
procedure stage_zero(var op: op_t);
var
  sequence: seq_t;
  offset: distance_t;
begin
  op.transmit := table_transmit;
  if op.kind = BLOCK_ACK | op.kind = LIFETIME_OP then
    for s: slot_t do
      op.flight[s] := false;
      op.flagged[s] := false;
    endfor;
    for i: 0..ENTRIES-1 do
      if i < entry_count then
        if entry_live(i) then
          op.flight[entries[i].slot] := true;
          op.flagged[entries[i].slot] := entries[i].flag;
        endif;
      endif;
    endfor;
  endif;

  -- The ghost applies retry-taken ops and reports in the order that the arbiter granted them.
  switch op.kind
  case RETRY_TAKEN:
    if !COUNT_AT_PICK then
      take_retry(slot_of(op.seq));
    endif;

  case SENT:
    assert op.retries <= count_ghost "report counts more retries than were taken";
    count_ghost := count_ghost - op.retries;
    if count_ghost = 0 then
      for s: slot_t do
        taken_ghost[s] := false;
      endfor;
    endif;
    if distance(table_start, op.high) < SLOTS then
      for s: slot_t do
        if held[s] & distance(table_start, held_seq(s, table_transmit)) <= distance(table_start, op.high) then
          reported[s] := true;
        endif;
      endfor;
    endif;

  -- rule 3 of the block-ack rules, by sequence number
  case BLOCK_ACK:
    for s: slot_t do
      op.select[s] := false;
      if held[s] & !at_builder[s] & !acknowledged[s] then
        sequence := held_seq(s, table_transmit);
        offset := distance(op.vector.start, sequence);
        if offset < SLOTS then
          op.select[s] := op.vector.missed[s] & reported[s] & !retry_ghost[s] & !taken_ghost[s];
          if op.select[s] then
            assert chargeable[s] "rule 3 charges an MPDU not on the air since its last failure";
          endif;
          if op.vector.lost[s] & chargeable[s] & !op.select[s] then
            assert taken_ghost[s] "failure of a transmission on the air left uncharged";
          endif;
        endif;
      endif;
    endfor;
  else
  endswitch;
end;

-- W1: bypass and classification of every slot
procedure stage_one(var op: op_t);
var
  view: row_t;
  next: row_t;
  range: distance_t;
  skipped: distance_t;
  reach: distance_t;
  inside: boolean;
  stale: boolean;
  outstanding: boolean;
  acked: boolean;
  charged: boolean;
  charges: boolean;
  dropped: boolean;
  retried: boolean;
begin
  -- bypass, newest first
  view := op.row;
  if stage_wx.valid then
    view := stage_wx.row;
  endif;
  if stage_w2.valid then
    view := stage_w2.row;
  endif;

  range := distance(view.start, op.transmit);
  assert range <= WINDOW "sent range wider than the window";
  op.read_start := view.start;
  next := view;
  for s: slot_t do
    op.check[s] := NOTHING;
    inside := offset_of(view.start, s) < range;
    next.completed[s] := inside & view.completed[s];
    next.retry[s] := inside & view.retry[s];
  endfor;

  -- a highest SN on the air that the window start has passed is pulled to the start less one
  reach := air_reach(view);
  if reach = 0 then
    next.air := seq_at(view.start, SEQS - 1);
  endif;
  op.air := reach;
  op.all_on_air := false;

  switch op.kind
  case BLOCK_ACK:
    skipped := distance(op.vector.start, view.start);
    for s: slot_t do
      inside := offset_of(view.start, s) < range;
      stale := skipped >= SLOTS | offset_of(op.vector.start, s) < skipped;
      outstanding := inside & !(view.completed[s] & !view.retry[s]);
      acked := op.vector.ack[s] & !stale & outstanding;
      charged := op.vector.charge[s] & !stale & outstanding & !acked & !view.retry[s];
      if acked then
        op.check[s] := RELEASE;
        if !op.flight[s] then
          next.completed[s] := true;
          next.retry[s] := false;
        endif;
      elsif charged then
        op.check[s] := FAILURE;
      elsif outstanding then
        op.check[s] := LIFETIME_CHECK;
      endif;

      -- the lanes charge a failure to every FAILURE slot not in flight in W0 and on the air
      charges := charged & !op.flight[s] & offset_of(view.start, s) < reach;
      if charges & !op.select[s] then
        assert held[s] "failure charged to a slot with no MPDU";
        assert !acknowledged[s] "failure charged to an acknowledged MPDU";
        assert chargeable[s] "failure charged twice for one transmission";
        error "failure charged outside rule 3";
      endif;
      if op.select[s] & !charges then
        error "failure charge lost";
      endif;
      if op.select[s] then
        assert !owed[s] "failure owed twice";
        owed[s] := true;
        chargeable[s] := false;
      endif;

      if acked then
        assert op.vector.generation[s] = generation[s] "acknowledgement applied to a later MPDU";
        if !op.flight[s] then
          assert held[s] "outstanding slot with no MPDU";
        endif;
        if held[s] then
          acknowledged[s] := true;
        endif;
      endif;
    endfor;

  case LIFETIME_OP:
    for s: slot_t do
      inside := offset_of(view.start, s) < range;
      if inside & !(view.completed[s] & !view.retry[s]) then
        op.check[s] := LIFETIME_CHECK;
      endif;
    endfor;

  case LANE_RESULT:
    assert walk_done(0) "lane result before its walk has finished";
    for s: slot_t do
      inside := offset_of(view.start, s) < range;
      dropped := walks[0].check[s] = DROPPED;
      retried := walks[0].check[s] = RETRIED;
      if inside & dropped then
        next.completed[s] := true;
        next.retry[s] := false;
      endif;
      if inside & retried then
        assert !acknowledged[s] "acknowledged MPDU made retry-pending";
        assert !view.completed[s] & !view.retry[s] "retried slot not plain outstanding";
        next.retry[s] := true;
      endif;
    endfor;

  case LATE_RELEASE:
    assert offset_of(view.start, op.slot) < range "late release outside the sent range";
    next.completed[op.slot] := true;
    next.retry[op.slot] := false;

  -- the block marks the slot taken without looking at its bits
  case RETRY_TAKEN:
    assert offset_of(view.start, slot_of(op.seq)) < range "retry taken outside the sent range";
    assert view.retry[slot_of(op.seq)] & !view.completed[slot_of(op.seq)]
      "retry taken of a slot that is not retry-pending";
    next.completed[slot_of(op.seq)] := true;
    assert view.count < SLOTS "retry count of the agreement overflows";
    next.count := view.count + 1;

  case SENT:
    assert op.retries <= view.count "sent report refused";
    next.count := view.count - op.retries;
    if distance(view.start, op.high) < SLOTS & distance(view.start, op.high) + 1 > reach then
      next.air := op.high;
    endif;
    op.all_on_air := next.count = 0;
  endswitch;

  op.row := next;
  undefine op.vector;
  undefine op.select;
  undefine op.high;
  undefine op.retries;
end;

-- W2: first-outstanding search, slide, pointer table, walk descriptor
procedure stage_two(var op: op_t);
var
  start: seq_t;
  any: boolean;
begin
  -- a report that leaves no retry unreported returns the taken slots to plain outstanding
  if op.all_on_air then
    for s: slot_t do
      if op.row.completed[s] & op.row.retry[s] then
        op.row.completed[s] := false;
        op.row.retry[s] := false;
      endif;
    endfor;
  endif;

  start := op.row.start;
  for k: 0..SLOTS-1 do
    if start != op.transmit & op.row.completed[slot_of(start)] & !op.row.retry[slot_of(start)] then
      start := seq_at(start, 1);
    endif;
  endfor;
  op.row.start := start;
  for s: slot_t do
    if offset_of(start, s) >= distance(start, op.transmit) then
      op.row.completed[s] := false;
      op.row.retry[s] := false;
    endif;
  endfor;
  table_start := start;

  any := false;
  if makes_walk(op) then
    for s: slot_t do
      if op.check[s] != NOTHING then
        any := true;
      endif;
    endfor;
  endif;

  -- reclaim pointer from the walk's start, or the window start when the agreement has no walk
  if any then
    table_reclaim := op.read_start;
  elsif op.kind != LANE_RESULT & walk_count > 0 then
    table_reclaim := walks[0].start;
  else
    table_reclaim := start;
  endif;

  switch op.kind
  case LANE_RESULT:
    pop_walk();
    lane_result_issued := false;
  case BLOCK_ACK, LIFETIME_OP:
    if any then
      push_walk(op);
    endif;
  else
  endswitch;

  undefine op.slot;
  undefine op.seq;
  undefine op.transmit;
  undefine op.flight;
  undefine op.flagged;
  undefine op.read_start;
  undefine op.air;
  undefine op.all_on_air;
  undefine op.check;
end;

-- OP ARBITER
-- checks of one agreement run one at a time
function serial(): boolean;
begin
  return walk_count = 0 & walks_in_pipeline() = 0;
end;

function context_free(turn: turn_t): boolean;
begin
  return walk_count + walks_in_pipeline() < WALKS & turn != TURN_NO_CONTEXT;
end;

function late_waiting(): boolean;
begin
  if entry_count = 0 then
    return false;
  endif;
  return entries[0].credited & entries[0].flag & !entries[0].asked;
end;

-- a block-ack or lifetime op granted on this edge
function grants_check(turn: turn_t): boolean;
begin
  if !odd | turn != TURN_OWN | retry_request | report_pending | (walk_done(0) & !lane_result_issued)
     | late_waiting() then
    return false;
  endif;
  return serial() & context_free(turn) & (ingest_valid | lifetime_request);
end;

-- Retry taken, sent report, lane result, late release, block-ack, lifetime. The retry-taken op
-- goes first, so that no check reads the retry-pending bit of an MPDU whose retry offer has
-- already been made, and no report counts a retry before it. The grant takes the report entry
-- whole, and a report that arrives later starts a new one.
procedure issue(var op: op_t; turn: turn_t);
begin
  clear_op(op);
  if turn = TURN_OTHER then
    return;
  endif;

  if retry_request then
    op.valid := true;
    op.kind := RETRY_TAKEN;
    op.seq := retry_request_seq;
    retry_request := false;
    undefine retry_request_seq;
  elsif report_pending then
    op.valid := true;
    op.kind := SENT;
    op.high := report_high;
    op.retries := report_retries;
    report_pending := false;
    undefine report_high;
    undefine report_retries;
  elsif walk_done(0) & !lane_result_issued then
    op.valid := true;
    op.kind := LANE_RESULT;
    lane_result_issued := true;
  elsif late_waiting() then
    -- the handle goes to the release port as the op is granted
    op.valid := true;
    op.kind := LATE_RELEASE;
    op.slot := entries[0].slot;
    entries[0].asked := true;
    release(entries[0].slot);
  elsif ingest_valid & serial() & context_free(turn) then
    op.valid := true;
    op.kind := BLOCK_ACK;
    op.vector := ingest;
    ingest_valid := false;
    undefine ingest;
  elsif lifetime_request & !ingest_valid & serial() & context_free(turn) then
    op.valid := true;
    op.kind := LIFETIME_OP;
    lifetime_request := false;
  endif;
end;

-- LANES
-- A slot in flight in W0 is left alone, except that an acknowledgement of it flags its FIFO
-- entry, or is released here once the entry has left.
procedure lane_step(lane: lane_t; leaving: boolean);
var
  index: walk_count_t;
  slot: slot_t;
  found: boolean;
  present: boolean;
  newest: entry_count_t;
begin
  index := active_walk();
  found := false;
  for k: 0..SLOTS-1 do
    if !found & pending(walks[index].check[slot_of(seq_at(walks[index].start, k))]) then
      found := true;
      slot := slot_of(seq_at(walks[index].start, k));
    endif;
  endfor;

  if walks[index].flight[slot] then
    if walks[index].check[slot] = RELEASE & !walks[index].flagged[slot] then
      -- an entry leaving on this edge takes no flag
      present := false;
      newest := ENTRIES;
      for i: 0..ENTRIES-1 do
        if i < entry_count & !(leaving & i = 0) then
          if entries[i].slot = slot then
            present := true;
            newest := i;
          endif;
        endif;
      endfor;
      if present then
        entries[newest].flag := true;
        walks[index].check[slot] := KEPT;
      else
        release(slot);
        walks[index].check[slot] := DROPPED;
      endif;
    else
      walks[index].check[slot] := KEPT;
    endif;
    return;
  endif;

  switch walks[index].check[slot]
  case RELEASE:
    assert acknowledged[slot] "release of an MPDU that was not acknowledged";
    release(slot);
    walks[index].check[slot] := KEPT;
  -- beyond the highest SN on the air a failure code is a lifetime check
  case FAILURE:
    if offset_of(walks[index].start, slot) >= walks[index].air then
      assert !owed[slot] "failure charge lost past the highest SN on the air";
      if lane = LANE_FIRST then
        walks[index].check[slot] := KEPT;
      else
        release(slot);
        walks[index].check[slot] := DROPPED;
      endif;
      return;
    endif;
    assert owed[slot] "failure charged twice for one transmission";
    owed[slot] := false;
    if lane = LANE_FIRST then
      retry_ghost[slot] := true;
      walks[index].check[slot] := RETRIED;
    else
      release(slot);
      walks[index].check[slot] := DROPPED;
    endif;
  case LIFETIME_CHECK:
    assert !acknowledged[slot] "lifetime check of an acknowledged MPDU";
    if lane = LANE_FIRST then
      walks[index].check[slot] := KEPT;
    else
      release(slot);
      walks[index].check[slot] := DROPPED;
    endif;
  endswitch;
end;

-- SELECTOR AND CREDITS
procedure make_offer(slot: slot_t; retry: boolean);
begin
  assert held[slot] "offer of a slot with no MPDU";
  assert !at_builder[slot] "one MPDU offered twice at once";
  assert !acknowledged[slot] "offer of an acknowledged MPDU";
  assert uncredited() < CREDITS "offer without a credit";
  at_builder[slot] := true;
  entries[entry_count].slot := slot;
  entries[entry_count].credited := false;
  entries[entry_count].flag := false;
  entries[entry_count].asked := false;
  entries[entry_count].retry := retry;
  entry_count := entry_count + 1;
end;

procedure credit_pulse();
var
  index: entry_count_t;
  slot: slot_t;
begin
  index := ENTRIES;
  for i: 0..ENTRIES-1 do
    if index = ENTRIES & i < entry_count then
      if !entries[i].credited then
        index := i;
      endif;
    endif;
  endfor;
  assert index != ENTRIES "credit pulse with no offer in flight";
  slot := entries[index].slot;
  entries[index].credited := true;
  at_builder[slot] := false;
  assert airing_count < AIRING "builder holds too many offers";
  airing[airing_count].seq := held_seq(slot, table_transmit);
  airing[airing_count].retry := entries[index].retry;
  airing_count := airing_count + 1;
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

procedure rotate_flags(var flags: flags_t);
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

procedure rotate_checks(var checks: checks_t);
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

procedure rotate_seq(var value: seq_t);
begin
  if !isundefined(value) then
    value := down(value);
  endif;
end;

procedure rotate_row(var row: row_t);
begin
  rotate_seq(row.start);
  rotate_flags(row.completed);
  rotate_flags(row.retry);
  rotate_seq(row.air);
end;

procedure rotate_op(var op: op_t);
begin
  if op.valid then
    rotate_row(op.row);
    rotate_checks(op.check);
    if !isundefined(op.slot) then
      op.slot := down_slot(op.slot);
    endif;
    rotate_seq(op.seq);
    rotate_seq(op.high);
    rotate_seq(op.transmit);
    rotate_seq(op.read_start);
    rotate_flags(op.flight);
    rotate_flags(op.flagged);
    rotate_flags(op.select);
    rotate_seq(op.vector.start);
    rotate_flags(op.vector.ack);
    rotate_flags(op.vector.charge);
    rotate_flags(op.vector.generation);
    rotate_flags(op.vector.missed);
    rotate_flags(op.vector.lost);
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
  table_reclaim := down(table_reclaim);
  rotate_seq(selector_retry_seq);
  rotate_seq(retry_request_seq);
  if ingest_valid then
    ingest.start := down(ingest.start);
    rotate_flags(ingest.ack);
    rotate_flags(ingest.charge);
    rotate_flags(ingest.generation);
    rotate_flags(ingest.missed);
    rotate_flags(ingest.lost);
  endif;
  rotate_seq(report_high);
  for i: 0..AIRING-1 do
    if i < airing_count then
      airing[i].seq := down(airing[i].seq);
    endif;
  endfor;
  for i: 0..WALKS-1 do
    if i < walk_count then
      walks[i].start := down(walks[i].start);
      rotate_checks(walks[i].check);
      rotate_flags(walks[i].flight);
      rotate_flags(walks[i].flagged);
    endif;
  endfor;
  for i: 0..ENTRIES-1 do
    if i < entry_count then
      entries[i].slot := down_slot(entries[i].slot);
    endif;
  endfor;
  rotate_flags(held);
  rotate_flags(at_builder);
  rotate_flags(transmitted);
  rotate_flags(chargeable);
  rotate_flags(acknowledged);
  rotate_flags(owed);
  rotate_flags(generation);
  rotate_flags(reported);
  rotate_flags(retry_ghost);
  rotate_flags(taken_ghost);
end;

-- A report's highest SN that the window start has passed raises nothing, so every such number is
-- kept as the start less one. The block compares it with the start in twelve bits, far more than
-- a waiting report can fall behind.
procedure clamp(var value: seq_t);
begin
  if !isundefined(value) then
    if distance(table_start, value) >= distance(table_start, table_transmit) then
      value := seq_at(table_start, SEQS - 1);
    endif;
  endif;
end;

-- The generation of a slot matters only while some block-ack vector acknowledges it.
procedure normalize();
var
  referred: boolean;
begin
  while table_start != 0 do
    rotate_one();
  endwhile;
  clamp(report_high);
  for i: 0..AIRING-1 do
    if i < airing_count then
      clamp(airing[i].seq);
    endif;
  endfor;
  if stage_wa.valid & stage_wa.kind = SENT then clamp(stage_wa.high); endif;
  if stage_rd.valid & stage_rd.kind = SENT then clamp(stage_rd.high); endif;
  if stage_w0.valid & stage_w0.kind = SENT then clamp(stage_w0.high); endif;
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
  macro.air := SEQS - 1;
  macro.count := 0;
  for s: slot_t do
    macro.completed[s] := false;
    macro.retry[s] := false;
    held[s] := false;
    at_builder[s] := false;
    transmitted[s] := false;
    chargeable[s] := false;
    acknowledged[s] := false;
    owed[s] := false;
    generation[s] := false;
    reported[s] := false;
    retry_ghost[s] := false;
    taken_ghost[s] := false;
  endfor;
  count_ghost := 0;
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
  table_reclaim := 0;
  selector_retry := false;
  undefine selector_retry_seq;
  retry_in_flight := false;
  ingest_valid := false;
  undefine ingest;
  retry_request := false;
  undefine retry_request_seq;
  lifetime_request := false;
  lane_result_issued := false;
  undefine walks;
  walk_count := 0;
  undefine entries;
  entry_count := 0;
  report_pending := false;
  undefine report_high;
  undefine report_retries;
  undefine airing;
  airing_count := 0;
end;

-- AGGREGATION BUILDER
-- A PPDU carries the oldest credited offers, in offer order, and its report arrives as it goes on
-- the air. The report merges into a waiting one: retries add and the later highest SN stays.
-- The builder still sends an MPDU that the block has released after its credit returned.
ruleset size: 1..AIRING do
  rule "PPDU on the air"
    airing_count >= size
  ==>
  var
    high: seq_t;
    retries: count_t;
    slot: slot_t;
  begin
    high := airing[0].seq;
    retries := 0;
    for i: 0..AIRING-1 do
      if i < size then
        if distance(airing[i].seq, table_transmit) < distance(high, table_transmit) then
          high := airing[i].seq;
        endif;
        if airing[i].retry then
          retries := retries + 1;
        endif;
        slot := slot_of(airing[i].seq);
        if held[slot] & held_seq(slot, table_transmit) = airing[i].seq then
          transmitted[slot] := true;
          chargeable[slot] := true;
        endif;
      endif;
    endfor;
    for i: 0..AIRING-1 do
      if i + size < airing_count then
        airing[i] := airing[i + size];
      else
        undefine airing[i];
      endif;
    endfor;
    airing_count := airing_count - size;

    if report_pending then
      assert report_retries + retries <= SLOTS "merged report counts more retries than slots";
      report_retries := report_retries + retries;
      report_high := later(report_high, high);
    else
      report_pending := true;
      report_high := high;
      report_retries := retries;
    endif;
  end;
end;

-- RECEIVE MAC
-- A block-ack acknowledges only MPDUs that have been on the air, and is taken against the window
-- start in the pointer table when it arrives. Its bitmap starts at one of the first sequence
-- numbers of the window and runs past its end, so that an all-zero bitmap, a lost tail and a
-- whole lost PPDU are among the patterns.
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
    for k: 0..SLOTS-1 do
      slot := slot_of(seq_at(table_start, k));
      ingest.ack[slot] := (((bits << first) >> k) & 1) = 1;
      ingest.missed[slot] := k >= first & !ingest.ack[slot];
      ingest.charge[slot] := k >= first & !ingest.ack[slot];
      ingest.lost[slot] := ingest.missed[slot] & k < distance(table_start, table_transmit) & chargeable[slot];
      if ingest.ack[slot] then
        ingest.generation[slot] := generation[slot];
      else
        ingest.generation[slot] := false;
      endif;
    endfor;
    ingest_valid := true;
  end;
end;

-- The walk unit turns to this agreement at a time that depends on the other 63.
rule "lifetime request"
  !lifetime_request & walk_count = 0
==>
begin
  lifetime_request := true;
end;

-- CLOCK EDGE
-- On an odd edge the arbiter may give its turn to another agreement, or find the walk contexts
-- taken by other agreements. A retry picked in the cycle that a check is granted is still in
-- flight at the check's W0 in the block, because its credit returns at least nine cycles after
-- the pick. A credit here may return on the next edge, so that pick is left out.
ruleset offer: offer_t; credit: boolean; lane: lane_t; turn: turn_t do
  rule "clock edge"
    (offer != NEW_OFFER | (uncredited() < CREDITS & entry_count < ENTRIES & !selector_retry
                           & distance(table_start, table_transmit) < WINDOW
                           & distance(table_reclaim, table_transmit) < SLOTS))
    & (offer != RETRY_OFFER | (uncredited() < CREDITS & entry_count < ENTRIES & retry_eligible()
                               & !grants_check(turn)))
    & (!credit | (uncredited() > 0 & airing_count < AIRING))
    & (lane = LANE_STALL | active_walk() != WALKS)
    & (turn = TURN_OWN | odd)
    & (turn != TURN_NO_CONTEXT | ingest_valid | lifetime_request)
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
    leaving: boolean;
    offer_seq: seq_t;
  begin
    if offer = RETRY_OFFER then
      offer_seq := selector_retry_seq;
    endif;

    -- op arbiter, one op every two cycles
    clear_op(next_wa);
    if odd then
      issue(next_wa, turn);
    endif;

    -- the FIFO head leaves once credited, or with its flag once its late-release op is in WR
    leaving := false;
    if entry_count > 0 then
      if entries[0].credited then
        if !entries[0].flag then
          leaving := true;
        elsif stage_w2.valid then
          leaving := stage_w2.kind = LATE_RELEASE;
        endif;
      endif;
    endif;

    -- builder
    if credit then
      credit_pulse();
    endif;

    -- W0 register
    next_w0 := stage_rd;
    if stage_rd.valid then
      stage_zero(next_w0);
    endif;

    -- lanes
    if lane != LANE_STALL then
      lane_step(lane, leaving);
    endif;

    if leaving then
      pop_entry();
    endif;

    -- write register, taken on odd edges
    wrote := false;
    next_wx := stage_wr;
    if stage_wr.valid then
      macro := stage_wr.row;
      wrote := true;
    endif;

    -- the selector takes the first retry with the write
    if stage_wr.valid then
      selector_retry := first_retry_seq(stage_wr.row) != SEQS;
      if selector_retry then
        selector_retry_seq := first_retry_seq(stage_wr.row);
      else
        undefine selector_retry_seq;
      endif;
      if stage_wr.kind = RETRY_TAKEN then
        retry_in_flight := false;
      endif;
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

    -- selector
    switch offer
    case NEW_OFFER:
      assert !held[slot_of(table_transmit)] "new MPDU over a held one";
      held[slot_of(table_transmit)] := true;
      generation[slot_of(table_transmit)] := !generation[slot_of(table_transmit)];
      reported[slot_of(table_transmit)] := false;
      make_offer(slot_of(table_transmit), false);
      table_transmit := seq_at(table_transmit, 1);
    case RETRY_OFFER:
      make_offer(slot_of(offer_seq), true);
      assert retry_ghost[slot_of(offer_seq)] "retry offer of an MPDU that is not retry-pending";
      retry_ghost[slot_of(offer_seq)] := false;
      if COUNT_AT_PICK then
        take_retry(slot_of(offer_seq));
      endif;
      retry_in_flight := true;
      assert !retry_request "retry-taken request overwritten";
      retry_request := true;
      retry_request_seq := offer_seq;
    else
    endswitch;

    normalize();
  end;
end;

-- PROPERTIES
invariant "pointers stay ordered"
  distance(table_start, table_transmit) <= WINDOW
  & distance(table_reclaim, table_start) <= distance(table_reclaim, table_transmit)
  & distance(table_reclaim, table_transmit) <= SLOTS;

invariant "held MPDUs lie between the reclaim pointer and next transmit"
  forall s: slot_t do
    held[s] -> offset_of(table_reclaim, s) < distance(table_reclaim, table_transmit)
  end;

invariant "offers at the builder match the in-flight FIFO"
  forall s: slot_t do at_builder[s] = offer_outstanding(s) end;

invariant "bitmaps agree with the MPDUs held"
  window_idle() ->
    (macro.start = table_start
     & forall s: slot_t do
         (offset_of(macro.start, s) < distance(macro.start, table_transmit)
           -> (held[s] = !(macro.completed[s] & !macro.retry[s]) & (macro.retry[s] -> held[s])))
         & (offset_of(macro.start, s) >= distance(macro.start, table_transmit)
           -> (!held[s] & !macro.completed[s] & !macro.retry[s]))
       end);

invariant "selector holds the first retry"
  window_idle() ->
    (selector_retry = (first_retry_seq(macro) != SEQS)
     & (selector_retry -> selector_retry_seq = first_retry_seq(macro)));

invariant "taken retries and their count agree with the retry offers"
  (window_idle() & !retry_request & !report_pending) ->
    (macro.count = count_ghost
     & forall s: slot_t do
         (macro.completed[s] & macro.retry[s]) = taken_ghost[s]
         & (macro.retry[s] & !macro.completed[s]) = retry_ghost[s]
       end);

invariant "highest SN on the air agrees with the reports"
  (window_idle() & !report_pending) ->
    forall s: slot_t do
      held[s] -> (offset_of(macro.start, s) < air_reach(macro)) = reported[s]
    end;

liveness "every MPDU is released"
  forall s: slot_t do !held[s] end;
