-- SIZES
const
  SLOTS: 4;                  -- slots per agreement, 256 in the block
  WINDOW: 3;                 -- window size parameter, below the slot count
  BITMAP: 4;                 -- block-ack bitmap bits
  PATTERNS: 16;              -- 2 to the power BITMAP
  CREDITS: 2;
  HANDLES: 2;
  LIMIT: 1;                  -- retry limit
  RELEASE_DEPTH: 1;
  WALK_DEPTH: 2;
  AIRING: 1;                 -- offers credited and not yet on the air
  CORE_RESET: true;          -- false for the liveness run

-- Slots are counted from the reclaim pointer. Moving the reclaim pointer rotates every
-- per-slot table, so a stale bit reappears at the top exactly as it would in the bitmap row.
type
  offset_t: 0..SLOTS-1;
  pointer_t: 0..SLOTS;
  wide_t: 0..2*SLOTS+BITMAP;
  bits_t: 0..PATTERNS-1;
  handle_t: scalarset(HANDLES);
  retries_t: 0..LIMIT;
  offers_t: 0..LIMIT+2;
  credit_t: 0..CREDITS;
  release_count_t: 0..RELEASE_DEPTH;
  walk_count_t: 0..WALK_DEPTH;
  count_t: 0..SLOTS;
  airing_count_t: 0..AIRING;

  agreement_state_t: enum { IDLE, ACTIVE, DRAINING, FLUSHING };
  owner_t: enum { BUFFER_MANAGER, HELD, RELEASING };
  reason_t: enum { ACKNOWLEDGED, LIFETIME, RETRY_LIMIT, REFUSED, FLUSHED };
  check_t: enum { NOTHING, RELEASE, FAILURE, LIFETIME_CHECK, HOLD, FLUSH, KEPT, RELEASED, DROPPED, RETRIED };

  -- The age is counted in check intervals. PAST is past the lifetime by at most one interval,
  -- which is what the age hold writes back. OLD is past it by more, so one more interval without
  -- a check would wrap the 10-bit age round to young.
  age_t: enum { YOUNG, PAST, OLD };

  record_t: record
    live: boolean;
    handle: handle_t;
    retries: retries_t;
    age: age_t;
  end;

  walk_t: record
    start: pointer_t;        -- window start after its op, becomes the reclaim pointer
    holds: boolean;          -- a check, which reads every record it cannot release
    check: array[offset_t] of check_t;
    late: array[offset_t] of boolean;
  end;

  flight_t: record
    slot: offset_t;
    acknowledged: boolean;
  end;

  release_t: record
    handle: handle_t;
    reason: reason_t;
    retries: retries_t;
  end;

  -- bound is one past the slot, 0 once the reclaim pointer has passed it
  airing_t: record
    handle: handle_t;
    bound: pointer_t;
    retry: boolean;
  end;

var
  -- BLOCK
  agreement: agreement_state_t;
  window_start: pointer_t;
  next_transmit: pointer_t;
  next_sequence: pointer_t;
  records: array[offset_t] of record_t;
  completed: array[offset_t] of boolean;
  retry_pending: array[offset_t] of boolean;
  taken: array[offset_t] of boolean;
  air_end: pointer_t;        -- one past the highest SN on the air
  unreported: count_t;       -- retry offers not yet reported on the air
  report_pending: boolean;
  report_end: pointer_t;
  report_retries: count_t;
  retry_in_flight: boolean;
  retry_taken_valid: boolean;
  retry_taken_slot: offset_t;
  walks: array[0..WALK_DEPTH-1] of walk_t;
  walk_count: walk_count_t;
  flight: array[0..CREDITS-1] of flight_t;
  flight_count: credit_t;
  late_release: array[0..CREDITS-1] of offset_t;
  late_count: credit_t;
  credits_free: credit_t;
  granting: boolean;
  releases: array[0..RELEASE_DEPTH-1] of release_t;
  release_count: release_count_t;

  -- AGGREGATION BUILDER
  builder_held: array[0..CREDITS-1] of handle_t;
  builder_retry: array[0..CREDITS-1] of boolean;
  builder_count: credit_t;
  airing: array[0..AIRING-1] of airing_t;
  airing_count: airing_count_t;
  grants_left: credit_t;
  bursting: boolean;
  in_reset: boolean;         -- agg_flush

  -- GHOST STATE
  owner: array[handle_t] of owner_t;
  handle_slot: array[handle_t] of offset_t;
  offers: array[handle_t] of offers_t;
  aired: array[handle_t] of offers_t;
  next_new: pointer_t;
  ticked: boolean;           -- time has advanced since the last check

-- QUERIES
function bit(bits: bits_t; index: pointer_t): boolean;
begin
  return ((bits >> index) & 1) = 1;
end;

function in_flight(slot: offset_t): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < flight_count then
      if flight[i].slot = slot then
        return true;
      endif;
    endif;
    if i < late_count then
      if late_release[i] = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function at_builder(handle: handle_t): boolean;
begin
  for i: 0..CREDITS-1 do
    if i < builder_count then
      if builder_held[i] = handle then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function walk_owning(slot: offset_t): walk_count_t;
begin
  for i: 0..WALK_DEPTH-1 do
    if i < walk_count then
      if walks[i].check[slot] != NOTHING then
        return i;
      endif;
    endif;
  endfor;
  return WALK_DEPTH;
end;

function pending(check: check_t): boolean;
begin
  return check = RELEASE | check = FAILURE | check = LIFETIME_CHECK | check = HOLD | check = FLUSH;
end;

-- The selector searches the whole bitmap row from the window start, and passes over a slot
-- that a check still owns, because the check may drop it.
function first_retry(): pointer_t;
var
  slot: offset_t;
begin
  for k: 0..SLOTS-1 do
    slot := (window_start + k) % SLOTS;
    if retry_pending[slot] & walk_owning(slot) = WALK_DEPTH then
      return slot;
    endif;
  endfor;
  return SLOTS;
end;

function retry_eligible(): boolean;
begin
  return agreement = ACTIVE & !granting & !retry_in_flight & first_retry() != SLOTS;
end;

-- The receiver acknowledges only MPDUs that have been on the air.
function plausible(ssn: wide_t; bits: bits_t): boolean;
begin
  for k: 0..BITMAP-1 do
    if bit(bits, k) & ssn + k < SLOTS then
      if records[ssn + k].live then
        if aired[records[ssn + k].handle] = 0 then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- BLOCK PROCEDURES
procedure release(slot: offset_t; reason: reason_t);
var
  handle: handle_t;
begin
  assert records[slot].live "release of a record that is no longer held";
  handle := records[slot].handle;
  assert owner[handle] = HELD "handle released twice";
  assert handle_slot[handle] = slot "released handle does not belong to this sequence number";
  assert !at_builder(handle) "handle released while an offer of it is outstanding";
  if reason = ACKNOWLEDGED then
    assert offers[handle] >= 1 "acknowledged handle was never offered";
  endif;
  if reason = RETRY_LIMIT then
    assert offers[handle] = LIMIT + 1 "retry-limit drop after fewer transmissions than the limit allows";
  endif;
  releases[release_count].handle := handle;
  releases[release_count].reason := reason;
  releases[release_count].retries := records[slot].retries;
  release_count := release_count + 1;
  owner[handle] := RELEASING;
  undefine handle_slot[handle];
  records[slot].live := false;
  undefine records[slot].handle;
  undefine records[slot].retries;
  undefine records[slot].age;
end;

procedure slide();
begin
  while window_start < next_transmit & completed[window_start] do
    completed[window_start] := false;
    retry_pending[window_start] := false;
    taken[window_start] := false;
    window_start := window_start + 1;
  endwhile;
  if air_end < window_start then
    air_end := window_start;
  endif;
end;

procedure offer(slot: offset_t; retry: boolean);
var
  handle: handle_t;
begin
  assert records[slot].live "offer of a slot with no held record";
  handle := records[slot].handle;
  assert owner[handle] = HELD "offer of a handle the block does not hold";
  assert handle_slot[handle] = slot "offered handle does not belong to this sequence number";
  assert !at_builder(handle) "one MPDU offered twice at once";
  assert builder_count < CREDITS "offer without a credit at the builder";
  if retry then
    assert offers[handle] >= 1 "retry of an MPDU never offered";
    assert records[slot].retries = offers[handle] "retry count differs from the failures charged";
  else
    assert offers[handle] = 0 "new MPDU offered twice";
    assert records[slot].retries = 0 "new MPDU with a retry count";
    assert next_new <= slot & slot < next_sequence "new MPDU offered out of sequence order";
    next_new := slot + 1;
  endif;
  offers[handle] := offers[handle] + 1;
  builder_held[builder_count] := handle;
  builder_retry[builder_count] := retry;
  builder_count := builder_count + 1;
  assert flight_count < CREDITS "in-flight queue overflow";
  flight[flight_count].slot := slot;
  flight[flight_count].acknowledged := false;
  flight_count := flight_count + 1;
  credits_free := credits_free - 1;
end;

procedure clear_walk(var walk: walk_t);
begin
  undefine walk.start;
  walk.holds := false;
  for s: offset_t do
    walk.check[s] := NOTHING;
    walk.late[s] := false;
  endfor;
end;

procedure pop_walk();
begin
  for i: 0..WALK_DEPTH-1 do
    if i + 1 < walk_count then
      walks[i] := walks[i+1];
    else
      undefine walks[i];
    endif;
  endfor;
  walk_count := walk_count - 1;
end;

procedure push_walk(var walk: walk_t);
begin
  assert walk_count < WALK_DEPTH "walk queue overflow";
  walks[walk_count] := walk;
  walk_count := walk_count + 1;
end;

-- Moves the reclaim pointer up by one slot. Nothing may still refer to the slot that leaves,
-- because an enqueue may overwrite its record from now on.
procedure reclaim_one();
var
  completed_bit: boolean;
  retry_bit: boolean;
begin
  assert !records[0].live "reclaim pointer passed a held MPDU";
  assert window_start >= 1 "reclaim pointer passed the window start";
  for i: 0..WALK_DEPTH-1 do
    if i < walk_count then
      assert walks[i].check[0] = NOTHING "reclaim pointer passed a slot that a check owns";
      assert walks[i].start >= 1 "reclaim pointer passed a walk start";
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < flight_count then
      assert flight[i].slot != 0 "reclaim pointer passed an offer in flight";
    endif;
    if i < late_count then
      assert late_release[i] != 0 "reclaim pointer passed a late release";
    endif;
  endfor;

  completed_bit := completed[0];
  retry_bit := retry_pending[0];
  assert !taken[0] "reclaim pointer passed a taken retry";
  for s: 0..SLOTS-2 do
    completed[s] := completed[s+1];
    retry_pending[s] := retry_pending[s+1];
    taken[s] := taken[s+1];
    if records[s+1].live then
      records[s] := records[s+1];
    else
      records[s].live := false;
      undefine records[s].handle;
      undefine records[s].retries;
      undefine records[s].age;
    endif;
  endfor;
  completed[SLOTS-1] := completed_bit;
  retry_pending[SLOTS-1] := retry_bit;
  taken[SLOTS-1] := false;
  if air_end > 0 then
    air_end := air_end - 1;
  endif;
  if report_pending & report_end > 0 then
    report_end := report_end - 1;
  endif;
  for i: 0..AIRING-1 do
    if i < airing_count then
      if airing[i].bound > 0 then
        airing[i].bound := airing[i].bound - 1;
      endif;
    endif;
  endfor;
  records[SLOTS-1].live := false;
  undefine records[SLOTS-1].handle;
  undefine records[SLOTS-1].retries;
  undefine records[SLOTS-1].age;

  for i: 0..WALK_DEPTH-1 do
    if i < walk_count then
      walks[i].start := walks[i].start - 1;
      for s: 0..SLOTS-2 do
        walks[i].check[s] := walks[i].check[s+1];
        walks[i].late[s] := walks[i].late[s+1];
      endfor;
      walks[i].check[SLOTS-1] := NOTHING;
      walks[i].late[SLOTS-1] := false;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < flight_count then
      flight[i].slot := flight[i].slot - 1;
    endif;
    if i < late_count then
      late_release[i] := late_release[i] - 1;
    endif;
  endfor;
  if retry_taken_valid & !isundefined(retry_taken_slot) then
    if retry_taken_slot = 0 then
      undefine retry_taken_slot;
    else
      retry_taken_slot := retry_taken_slot - 1;
    endif;
  endif;
  for h: handle_t do
    if owner[h] = HELD then
      handle_slot[h] := handle_slot[h] - 1;
    endif;
  endfor;
  window_start := window_start - 1;
  next_transmit := next_transmit - 1;
  next_sequence := next_sequence - 1;
  if next_new > 0 then
    next_new := next_new - 1;
  endif;
end;

procedure reclaim_to(target: pointer_t);
begin
  for k: 1..SLOTS do
    if k <= target then
      reclaim_one();
    endif;
  endfor;
end;

-- An acknowledged entry keeps its credit and stays in flight until its late-release op has
-- completed the slot, so that a second block-ack cannot release it again.
procedure credit_pulse();
var
  late: boolean;
begin
  if granting then
    assert credits_free < CREDITS "more grants than credits";
    credits_free := credits_free + 1;
  else
    assert flight_count > 0 "credit pulse with no offer in flight";
    late := flight[0].acknowledged;
    if late then
      late_release[late_count] := flight[0].slot;
      late_count := late_count + 1;
    endif;
    for i: 0..CREDITS-1 do
      if i + 1 < flight_count then
        flight[i] := flight[i+1];
      else
        undefine flight[i];
      endif;
    endfor;
    flight_count := flight_count - 1;
    if !late then
      credits_free := credits_free + 1;
    endif;
  endif;
end;

procedure clear_agreement();
begin
  agreement := IDLE;
  undefine window_start;
  undefine next_transmit;
  undefine next_sequence;
  undefine next_new;
  for s: offset_t do
    records[s].live := false;
    undefine records[s].handle;
    undefine records[s].retries;
    undefine records[s].age;
    completed[s] := false;
    retry_pending[s] := false;
    taken[s] := false;
  endfor;
  undefine air_end;
  undefine unreported;
  retry_in_flight := false;
  retry_taken_valid := false;
  undefine retry_taken_slot;
end;

procedure reset_core();
begin
  clear_agreement();
  undefine walks;
  walk_count := 0;
  undefine flight;
  flight_count := 0;
  undefine late_release;
  late_count := 0;
  credits_free := 0;
  granting := true;
  undefine releases;
  release_count := 0;
  undefine builder_held;
  undefine builder_retry;
  builder_count := 0;
  undefine airing;
  airing_count := 0;
  report_pending := false;
  undefine report_end;
  undefine report_retries;
  ticked := false;
  grants_left := CREDITS;
  bursting := true;
  for h: handle_t do
    owner[h] := BUFFER_MANAGER;
    undefine handle_slot[h];
    offers[h] := 0;
    aired[h] := 0;
  endfor;
end;

startstate "core reset"
begin
  reset_core();
  in_reset := false;
end;

-- BUFFER MANAGER
ruleset h: handle_t do
  rule "enqueue accepted"
    owner[h] = BUFFER_MANAGER & agreement = ACTIVE & next_sequence < SLOTS
  ==>
  begin
    assert !records[next_sequence].live "enqueue overwrote a held record";
    records[next_sequence].live := true;
    records[next_sequence].handle := h;
    records[next_sequence].retries := 0;
    records[next_sequence].age := YOUNG;
    owner[h] := HELD;
    handle_slot[h] := next_sequence;
    offers[h] := 0;
    aired[h] := 0;
    next_sequence := next_sequence + 1;
  end;

  rule "enqueue refused"
    !in_reset & owner[h] = BUFFER_MANAGER & release_count < RELEASE_DEPTH
    & (agreement != ACTIVE | next_sequence = SLOTS)
  ==>
  begin
    releases[release_count].handle := h;
    releases[release_count].reason := REFUSED;
    releases[release_count].retries := 0;
    release_count := release_count + 1;
    owner[h] := RELEASING;
  end;
end;

rule "release taken"
  release_count > 0
==>
var
  handle: handle_t;
begin
  handle := releases[0].handle;
  assert owner[handle] = RELEASING "release beat for a handle not being released";
  if releases[0].reason = RETRY_LIMIT then
    assert releases[0].retries = LIMIT "retry-limit release with a wrong retry count";
  endif;
  owner[handle] := BUFFER_MANAGER;
  offers[handle] := 0;
  aired[handle] := 0;
  for i: 0..RELEASE_DEPTH-1 do
    if i + 1 < release_count then
      releases[i] := releases[i+1];
    else
      undefine releases[i];
    endif;
  endfor;
  release_count := release_count - 1;
end;

-- TIME
ruleset s: offset_t do
  rule "lifetime passes"
    records[s].live & records[s].age = YOUNG
  ==>
  begin
    records[s].age := PAST;
  end;
end;

-- The specification bounds the advance of the time base between two checks of an agreement by
-- what keeps an age written back to one past the lifetime from wrapping, so one interval passes
-- at most between two checks. Time advances only while no walk runs, because a check reads its
-- records over the whole walk.
rule "time passes"
  !ticked & walk_count = 0 & exists s: offset_t do records[s].live & records[s].age != YOUNG end
==>
begin
  for s: offset_t do
    if records[s].live then
      assert records[s].age != OLD "age wrapped round to young";
      if records[s].age = PAST then
        records[s].age := OLD;
      endif;
    endif;
  endfor;
  ticked := true;
end;

-- SELECTOR
rule "retry offer"
  retry_eligible() & credits_free > 0
==>
var
  slot: offset_t;
begin
  slot := first_retry();
  offer(slot, true);
  retry_in_flight := true;
  retry_taken_valid := true;
  retry_taken_slot := slot;
end;

rule "new offer"
  agreement = ACTIVE & !granting & credits_free > 0 & !retry_eligible()
  & next_transmit < next_sequence & next_transmit - window_start < WINDOW
  & records[next_transmit].age = YOUNG
==>
begin
  offer(next_transmit, false);
  next_transmit := next_transmit + 1;
end;

rule "expired MPDU skipped"
  agreement = ACTIVE & !granting & !retry_eligible()
  & next_transmit < next_sequence & next_transmit - window_start < WINDOW
  & records[next_transmit].age != YOUNG
==>
begin
  next_transmit := next_transmit + 1;
end;

-- AGGREGATION BUILDER
rule "builder grants a credit"
  !in_reset & grants_left > 0
==>
begin
  grants_left := grants_left - 1;
  credit_pulse();
end;

rule "grant burst ends"
  bursting & grants_left = 0
==>
begin
  bursting := false;
  granting := false;
end;

rule "builder returns a credit"
  builder_count > 0 & airing_count < AIRING
==>
var
  handle: handle_t;
begin
  handle := builder_held[0];
  airing[airing_count].handle := handle;
  airing[airing_count].bound := handle_slot[handle] + 1;
  airing[airing_count].retry := builder_retry[0];
  airing_count := airing_count + 1;
  for i: 0..CREDITS-1 do
    if i + 1 < builder_count then
      builder_held[i] := builder_held[i+1];
      builder_retry[i] := builder_retry[i+1];
    else
      undefine builder_held[i];
      undefine builder_retry[i];
    endif;
  endfor;
  builder_count := builder_count - 1;
  credit_pulse();
end;

-- The builder still sends an MPDU that the block has released after its credit returned. The
-- report merges into a waiting one.
rule "PPDU on the air"
  airing_count > 0
==>
var
  handle: handle_t;
  retries: count_t;
begin
  handle := airing[0].handle;
  if owner[handle] = HELD then
    if handle_slot[handle] + 1 = airing[0].bound then
      aired[handle] := aired[handle] + 1;
    endif;
  endif;
  retries := 0;
  if airing[0].retry then
    retries := 1;
  endif;
  if report_pending then
    if airing[0].bound > report_end then
      report_end := airing[0].bound;
    endif;
    assert report_retries + retries <= SLOTS "merged report counts more retries than slots";
    report_retries := report_retries + retries;
  else
    report_pending := true;
    report_end := airing[0].bound;
    report_retries := retries;
  endif;
  for i: 0..AIRING-1 do
    if i + 1 < airing_count then
      airing[i] := airing[i+1];
    else
      undefine airing[i];
    endif;
  endfor;
  airing_count := airing_count - 1;
end;

-- WINDOW OPS
-- The arbiter takes a retry-taken op first, then a waiting report, then the rest.
function ops_waiting(): boolean;
begin
  return retry_taken_valid | report_pending;
end;

-- The op carries the sequence number and leaves the bits alone once that number has left the
-- sent range, because an acknowledgement may have released the MPDU before the op landed.
rule "retry taken"
  retry_taken_valid
==>
begin
  if !isundefined(retry_taken_slot) then
    if window_start <= retry_taken_slot then
      retry_pending[retry_taken_slot] := false;
      taken[retry_taken_slot] := true;
    endif;
  endif;
  assert unreported < SLOTS "more retries taken than slots";
  unreported := unreported + 1;
  retry_in_flight := false;
  retry_taken_valid := false;
  undefine retry_taken_slot;
end;

-- A report of an agreement that has become idle is dropped. The report that leaves no retry
-- unreported returns every taken retry to plain outstanding.
rule "sent report"
  report_pending & !retry_taken_valid
==>
begin
  if agreement != IDLE then
    assert report_retries <= unreported "sent report refused";
    unreported := unreported - report_retries;
    if unreported = 0 then
      for s: offset_t do
        taken[s] := false;
      endfor;
    endif;
    if report_end > air_end & report_end <= window_start + SLOTS then
      air_end := report_end;
    endif;
  endif;
  report_pending := false;
  undefine report_end;
  undefine report_retries;
end;

rule "late release"
  late_count > 0 & release_count < RELEASE_DEPTH & !ops_waiting()
==>
var
  slot: offset_t;
begin
  slot := late_release[0];
  release(slot, ACKNOWLEDGED);
  completed[slot] := true;
  retry_pending[slot] := false;
  taken[slot] := false;
  for i: 0..CREDITS-1 do
    if i + 1 < late_count then
      late_release[i] := late_release[i+1];
    else
      undefine late_release[i];
    endif;
  endfor;
  late_count := late_count - 1;
  credits_free := credits_free + 1;
  slide();
end;

-- A starting sequence number below the window start acts as the window start with the bitmap
-- shifted, so only offsets into the window are generated, and bits past the last slot are left
-- clear because the ingest drops them.
ruleset offset: offset_t; bits: bits_t do
  rule "block-ack"
    agreement = ACTIVE & walk_count < WALK_DEPTH & (bits >> (SLOTS - offset)) = 0
    & plausible(window_start + offset, bits) & !ops_waiting()
  ==>
  var
    walk: walk_t;
    any: boolean;
    covered: boolean;
    acknowledged: boolean;
    owning: walk_count_t;
  begin
    clear_walk(walk);
    walk.holds := true;
    any := false;

    -- classification of the held range
    for k: 0..SLOTS-1 do
      if window_start + k >= next_transmit & window_start + k < next_sequence then
        if records[window_start + k].live then
          walk.check[window_start + k] := HOLD;
          any := true;
        endif;
      elsif window_start + k < next_transmit then
        covered := offset <= k & k < offset + BITMAP;
        acknowledged := covered & bit(bits, k - offset);
        owning := walk_owning(window_start + k);
        if records[window_start + k].live & !completed[window_start + k] then
          if in_flight(window_start + k) then
            walk.check[window_start + k] := HOLD;
            any := true;
            if acknowledged then
              for i: 0..CREDITS-1 do
                if i < flight_count then
                  if flight[i].slot = window_start + k then
                    flight[i].acknowledged := true;
                  endif;
                endif;
              endfor;
            endif;
          elsif owning != WALK_DEPTH then
            if acknowledged then
              walks[owning].late[window_start + k] := true;
            endif;
          elsif acknowledged then
            walk.check[window_start + k] := RELEASE;
            completed[window_start + k] := true;
            retry_pending[window_start + k] := false;
            taken[window_start + k] := false;
            any := true;
          elsif covered & !retry_pending[window_start + k] & !taken[window_start + k]
                & window_start + k < air_end then
            walk.check[window_start + k] := FAILURE;
            any := true;
          else
            walk.check[window_start + k] := LIFETIME_CHECK;
            any := true;
          endif;
        endif;
      endif;
    endfor;

    slide();
    if any then
      walk.start := window_start;
      push_walk(walk);
    endif;
  end;
end;

rule "lifetime op"
  agreement = ACTIVE & walk_count = 0 & !ops_waiting()
==>
var
  walk: walk_t;
  any: boolean;
begin
  clear_walk(walk);
  walk.holds := true;
  any := false;
  for s: offset_t do
    if window_start <= s & s < next_sequence & records[s].live & !completed[s] then
      if s >= next_transmit | in_flight(s) then
        walk.check[s] := HOLD;
      else
        walk.check[s] := LIFETIME_CHECK;
      endif;
      any := true;
    endif;
  endfor;
  if any then
    walk.start := window_start;
    push_walk(walk);
  else
    reclaim_to(window_start);
    ticked := false;
  endif;
end;

-- WALK AND LANES
function next_check(): pointer_t;
begin
  for s: offset_t do
    if pending(walks[0].check[s]) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

rule "lane step"
  walk_count > 0 & next_check() != SLOTS & release_count < RELEASE_DEPTH
==>
var
  slot: offset_t;
  outcome: check_t;
begin
  slot := next_check();
  outcome := KEPT;
  switch walks[0].check[slot]
  case RELEASE:
    release(slot, ACKNOWLEDGED);
    outcome := RELEASED;
  case FLUSH:
    release(slot, FLUSHED);
    outcome := RELEASED;
  case LIFETIME_CHECK:
    assert records[slot].live "lifetime check of a record no longer held";
    if records[slot].age != YOUNG then
      release(slot, LIFETIME);
      outcome := DROPPED;
    endif;

  -- an MPDU past its lifetime that the check cannot release gets an age one past the lifetime
  case HOLD:
    if records[slot].live then
      if records[slot].age != YOUNG then
        records[slot].age := PAST;
      endif;
    endif;
  case FAILURE:
    assert records[slot].live "failure check of a record no longer held";
    if records[slot].age != YOUNG then
      release(slot, LIFETIME);
      outcome := DROPPED;
    elsif records[slot].retries >= aired[records[slot].handle] then
      error "failure charged twice for one transmission";
    elsif records[slot].retries = LIMIT then
      release(slot, RETRY_LIMIT);
      outcome := DROPPED;
    else
      records[slot].retries := records[slot].retries + 1;
      outcome := RETRIED;
    endif;
  endswitch;
  walks[0].check[slot] := outcome;
end;

rule "lane result"
  walk_count > 0 & next_check() = SLOTS & !ops_waiting()
==>
var
  finished: walk_t;
  follow: walk_t;
  any: boolean;
begin
  finished := walks[0];
  pop_walk();
  if finished.holds then
    ticked := false;
  endif;

  if agreement = FLUSHING then
    for s: offset_t do
      assert !records[s].live "flush left a held MPDU";
    endfor;
    clear_agreement();
  else
    clear_walk(follow);
    any := false;
    for s: offset_t do
      if finished.check[s] = DROPPED then
        completed[s] := true;
        retry_pending[s] := false;
        taken[s] := false;
      elsif finished.late[s] then
        completed[s] := true;
        retry_pending[s] := false;
        taken[s] := false;
        follow.check[s] := RELEASE;
        any := true;
      elsif finished.check[s] = RETRIED then
        retry_pending[s] := true;
      endif;
    endfor;
    slide();
    if any then
      follow.start := window_start;
      push_walk(follow);
    endif;
    reclaim_to(finished.start);
  endif;
end;

-- CONFIGURATION
-- A report of the agreement that held the index before would be applied to the new one, so the
-- model reuses an index only once the builder has put every MPDU of the old one on the air and
-- its report has been applied. The block itself does not wait for that.
rule "set-up"
  !in_reset & agreement = IDLE & airing_count = 0 & !report_pending
==>
begin
  for s: offset_t do
    assert !records[s].live "set-up over held MPDUs";
    completed[s] := false;
    retry_pending[s] := false;
    taken[s] := false;
  endfor;
  agreement := ACTIVE;
  window_start := 0;
  next_transmit := 0;
  next_sequence := 0;
  next_new := 0;
  air_end := 0;
  unreported := 0;
  ticked := false;
end;

rule "tear-down"
  agreement = ACTIVE
==>
begin
  agreement := DRAINING;
end;

rule "flush op"
  agreement = DRAINING & walk_count = 0 & flight_count = 0 & late_count = 0 & !ops_waiting()
==>
var
  walk: walk_t;
  any: boolean;
begin
  clear_walk(walk);
  any := false;
  for s: offset_t do
    retry_pending[s] := false;
    taken[s] := false;
    if window_start <= s & s < next_sequence & records[s].live then
      walk.check[s] := FLUSH;
      any := true;
    endif;
  endfor;
  if any then
    walk.start := window_start;
    push_walk(walk);
    agreement := FLUSHING;
  else
    clear_agreement();
  endif;
end;

-- CORE RESET
rule "core reset asserted"
  CORE_RESET
==>
begin
  reset_core();
  in_reset := true;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- PROPERTIES
invariant "credits are conserved"
  !granting -> credits_free + flight_count + late_count = CREDITS;

invariant "offers at the builder match the in-flight queue"
  !granting -> builder_count = flight_count;

invariant "pointers stay ordered"
  agreement != IDLE -> (window_start <= next_transmit & next_transmit <= next_sequence);

liveness "every handle comes back and the window empties"
  (forall h: handle_t do owner[h] = BUFFER_MANAGER end)
  & (agreement = ACTIVE -> next_sequence = 0);
