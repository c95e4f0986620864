// SCOREBOARD SETTINGS
localparam int AGREEMENTS = 64;
localparam int SLOTS = 256;
localparam int HANDLES = 262144;
localparam int SETTLE = 64;          // quiet core cycles after which a check counts as finished
localparam int CHAIN = 40;           // cycles of one check after the one before it finished
localparam int APPLY = 24;           // cycles from a block-ack's last beat to its window update
localparam int RETRY_SETTLE = 64;    // cycles allowed for a retry offer to take effect (no bound is specified)
localparam int MAX_ERRORS = 8;
localparam int AGE_WINDOW = 11000;   // cycles in which every agreement is checked once, with ages held
localparam int SILENT_WINDOW = 3000; // the same with no age held

// release reasons
localparam int ACKED = 1;
localparam int LIFETIME = 2;
localparam int RETRY_LIMIT = 3;
localparam int REFUSED = 4;
localparam int FLUSHED = 5;

// counter numbers, in register order from 0x120
localparam int ENQ_ACCEPTED = 0;
localparam int ENQ_REFUSED_MISS = 1;
localparam int ENQ_REFUSED_FULL = 2;
localparam int BA_ACCEPTED = 3;
localparam int BA_MISSES = 4;
localparam int BA_ERRORS = 5;
localparam int OFFERS = 6;
localparam int RETRY_OFFERS = 7;
localparam int CREDIT_ERRORS = 8;
localparam int REL_ACKED = 9;
localparam int REL_LIFETIME = 10;
localparam int REL_RETRY_LIMIT = 11;
localparam int REL_FLUSHED = 12;
localparam int SENT_ERRORS = 13;
localparam int COUNTERS = 14;

// handle states
localparam int H_FREE = 0;
localparam int H_HELD = 1;
localparam int H_REFUSED = 2;
localparam int H_RELEASED = 3;
localparam int H_LOST = 4;
localparam int H_RACING = 5;         // enqueue that met a tear-down: refused, or accepted and flushed

// EVENT TRACE of one agreement (+trace=N), for debugging
int trace_agreement = -1;

function automatic void trace(int a, string text);
  if (a == trace_agreement)
    $display("trace %0d: %s", cycle, text);
endfunction

// ERRORS AND TIME
int errors = 0;
longint cycle = 0;                   // core cycles since time zero
longint ring_cycle = 0;

function automatic string now_ns();
  return $sformatf("%0.1f ns", $realtime);
endfunction

function automatic void fail(string message);
  errors++;
  if (errors <= MAX_ERRORS)
    $display("BENCH FAIL at %s (core cycle %0d): %s", now_ns(), cycle, message);
  if (errors == MAX_ERRORS) begin
    $display("BENCH FAIL: stopped after %0d errors", errors);
    $finish;
  end
endfunction

function automatic int sn_offset(int sn, int base);
  return (sn - base) & 4095;
endfunction

function automatic int age_of(int now, int enqueued);
  return (now - enqueued) & 1023;
endfunction

// AGREEMENT MODEL
int a_state [AGREEMENTS];            // 0 idle, 1 active, 2 tearing down
int a_epoch [AGREEMENTS];
bit a_race [AGREEMENTS];             // tear-down written, result not yet read
int a_station [AGREEMENTS];
int a_tid [AGREEMENTS];
int a_window [AGREEMENTS];
int a_window_wide [AGREEMENTS];      // largest window size that may still apply
int a_limit [AGREEMENTS];
int a_life [AGREEMENTS];
int a_ws [AGREEMENTS];
int a_ntx [AGREEMENTS];
int a_nseq [AGREEMENTS];
int a_reclaim [AGREEMENTS];          // lower bound of the reclaim pointer
int a_held [AGREEMENTS];
int a_flight [AGREEMENTS];           // offers in flight
int a_retry_flight [AGREEMENTS];     // retry offers in flight
longint a_retry_time [AGREEMENTS];   // last retry offer
int a_queued [AGREEMENTS];           // enqueue beats waiting in the driver
int a_air [AGREEMENTS];              // highest SN on the air
int a_taken [AGREEMENTS];            // retry offers not yet reported on the air

// MPDU MODEL, by agreement and slot
bit m_held [AGREEMENTS][SLOTS];
int m_sn [AGREEMENTS][SLOTS];
int m_handle [AGREEMENTS][SLOTS];
int m_time [AGREEMENTS][SLOTS];
int m_retries [AGREEMENTS][SLOTS];
bit m_sent [AGREEMENTS][SLOTS];
bit m_flight [AGREEMENTS][SLOTS];
bit m_pending [AGREEMENTS][SLOTS];
int m_pending_check [AGREEMENTS][SLOTS];
bit m_acked [AGREEMENTS][SLOTS];
bit m_late [AGREEMENTS][SLOTS];      // acknowledged while in flight
bit m_ack_expired [AGREEMENTS][SLOTS];
int m_reason [AGREEMENTS][SLOTS];    // release decided by a check, 0 for none
int m_check [AGREEMENTS][SLOTS];
bit m_counted [AGREEMENTS][SLOTS];   // the release is awaited by its check
bit m_alt_flush [AGREEMENTS][SLOTS];
bit m_sensitive [AGREEMENTS][SLOTS];  // in flight, and charged or dropped had it not been
int m_sensitive_check [AGREEMENTS][SLOTS];
longint m_time_total [AGREEMENTS][SLOTS];  // unwrapped enqueue time
longint m_enq_cycle [AGREEMENTS][SLOTS];
int m_retry_offers [AGREEMENTS][SLOTS];
int m_offer_count [AGREEMENTS][SLOTS];     // retry count of the last offer
bit m_taken [AGREEMENTS][SLOTS];     // retry offered, not yet reported on the air
bit m_skipped [AGREEMENTS][SLOTS];   // passed by the selector unsent, not yet reported on the air
bit m_skippable [AGREEMENTS][SLOTS]; // unsent and past a lifetime that has since been changed
bit m_ack_early [AGREEMENTS][SLOTS]; // acknowledged while unsent, by a check that may find it passed
int m_ack_early_check [AGREEMENTS][SLOTS];

// HANDLE TABLE
byte h_state [HANDLES];
byte h_agreement [HANDLES];
byte h_reason [HANDLES];             // reason of its first release, 0 for none
bit h_repeated [HANDLES];            // released again after its release
int h_slot [HANDLES];
int next_handle = 1;

// CHECKS (one per applied block-ack)
typedef struct {
  int agreement;
  int epoch;
  longint last_beat;
  longint last_release;
  longint settle_time;
  int outstanding;
  int ws_before;
  int ws_after;
  bit applied;
  bit settled;
  bit solo;
  int last_offset;
  int released;
} check_t;
check_t checks[$];
int first_unsettled = 0;
int first_unapplied = 0;
longint last_settle_time = 0;
longint last_long_stall = 0;         // release port held back for eight cycles or more

// CREDIT LINK MODEL
typedef struct {
  int agreement;
  int slot;
  bit retry;
  longint ready_cycle;               // earliest cycle for the bench to return its credit
} flight_t;
flight_t flight_q[$];
int credits_granted = 0;
int burst_state = 0;                 // 0 waiting for the burst, 1 in the burst, 2 granted

// credit return delay of the bench, in core cycles
int credit_delay_min = 2;
int credit_delay_max = 6;

function automatic int credit_delay();
  return $urandom_range(credit_delay_max, credit_delay_min);
endfunction

// COUNTERS
longint expect_count [COUNTERS];
int race_ba = 0;                     // block-acks that are accepted or missed
int race_enq = 0;                    // enqueues that are accepted or refused
int race_q [AGREEMENTS][$];          // handles of those enqueues, oldest first
int race_time [int];                 // their enqueue time, unwrapped time and cycle
longint race_total [int];
longint race_cycle [int];
int flight_releases = 0;             // releases of an MPDU whose credit has not returned
int retry_overlap = 0;               // retry offers made while a retry of the agreement was in flight
longint retry_wait = 0;              // longest time a retry-pending MPDU saw new offers of its agreement pass
longint offers_seen = 0;
longint releases_seen = 0;
bit check_order = 0;                 // releases of one check in ascending order (solo checks only)

// offer of one SN watched by the update test
int watch_agreement = -1;
int watch_sn = 0;
longint watch_cycle = 0;

// workload window completion
longint window_done_cycle[$];
int window_check_id[$];

// UNWRAPPED TIME
longint time_total = 0;              // time base ticks since time zero
longint step_cycle[$];
longint step_sum[$];                 // ticks up to and including each step
int step_low[$];                     // first step less than AGE_WINDOW cycles before each step
int rate_upto [int];                 // by first step counted: last step looked at
int rate_worst [int];

function automatic void time_moved(int ticks);
  int low = step_low.size() > 0 ? step_low[$] : 0;
  time_total += ticks;
  step_cycle.push_back(cycle);
  step_sum.push_back(time_total);
  while (step_cycle[low] <= cycle - AGE_WINDOW)
    low++;
  step_low.push_back(low);
endfunction

// Largest advance of the time base within AGE_WINDOW cycles, over the steps since the given cycle. The time base
// steps every few cycles in the long ageing runs, so the result for each first step is kept and extended rather
// than summed again for every MPDU.
function automatic int time_rate_since(longint from);
  int first = 0;
  int last = step_cycle.size();
  while (first < last) begin
    int middle = (first + last) / 2;
    if (step_cycle[middle] >= from)
      last = middle;
    else
      first = middle + 1;
  end
  if (!rate_upto.exists(first)) begin
    rate_upto[first] = first - 1;
    rate_worst[first] = 0;
  end
  for (int k = rate_upto[first] + 1; k < step_cycle.size(); k++) begin
    int low = step_low[k] > first ? step_low[k] : first;
    longint sum = step_sum[k] - (low > 0 ? step_sum[low - 1] : 0);
    if (sum > rate_worst[first])
      rate_worst[first] = int'(sum);
  end
  rate_upto[first] = step_cycle.size() - 1;
  return rate_worst[first];
endfunction

// Past its lifetime by the unwrapped age, while the time base moved slowly enough for every check to see it. The
// 10-bit age may have wrapped back below the lifetime, but the MPDU stays expired.
function automatic bit stale(int a, int s, longint total = time_total);
  if (a_life[a] >= 1023 || total - m_time_total[a][s] <= a_life[a])
    return 0;
  return time_rate_since(m_enq_cycle[a][s]) <= 1022 - a_life[a];
endfunction

// MODEL HELPERS
function automatic bit expired(int a, int s, int now);
  return age_of(now, m_time[a][s]) > a_life[a] || stale(a, s);
endfunction

// The selector may have passed an unsent MPDU under the lifetime that applied before the last set parameters.
function automatic bit skippable(int a, int s, int now);
  return expired(a, s, now) || m_skippable[a][s];
endfunction

// Called ahead of set parameters, while the model still holds the old lifetime.
function automatic void mark_skippable(int a, int now);
  for (int s = 0; s < SLOTS; s++)
    if (m_held[a][s] && !m_sent[a][s] && expired(a, s, now))
      m_skippable[a][s] = 1;
endfunction

function automatic int find_agreement(int station, int tid);
  for (int a = 0; a < AGREEMENTS; a++)
    if ((a_state[a] == 1 || a_race[a]) && a_station[a] == station && a_tid[a] == tid)
      return a;
  return -1;
endfunction

function automatic void clear_agreement(int a);
  for (int s = 0; s < SLOTS; s++) begin
    m_held[a][s] = 0;
    m_sent[a][s] = 0;
    m_flight[a][s] = 0;
    m_pending[a][s] = 0;
    m_acked[a][s] = 0;
    m_late[a][s] = 0;
    m_reason[a][s] = 0;
    m_alt_flush[a][s] = 0;
    m_sensitive[a][s] = 0;
    m_counted[a][s] = 0;
    m_taken[a][s] = 0;
    m_skipped[a][s] = 0;
    m_skippable[a][s] = 0;
    m_ack_early[a][s] = 0;
  end
  a_held[a] = 0;
  a_flight[a] = 0;
  a_retry_flight[a] = 0;
  a_taken[a] = 0;
endfunction

function automatic void model_setup(int a, int station, int tid, int window, int limit, int life, int ssn);
  if (a == trace_agreement)
    trace(a, $sformatf("set-up: window %0d, retry limit %0d, lifetime %0d, SSN %0d", window, limit, life, ssn));
  clear_agreement(a);
  a_state[a] = 1;
  a_epoch[a]++;
  a_race[a] = 0;
  a_station[a] = station;
  a_tid[a] = tid;
  a_window[a] = window;
  a_window_wide[a] = window;
  a_limit[a] = limit;
  a_life[a] = life;
  a_ws[a] = ssn;
  a_ntx[a] = ssn;
  a_nseq[a] = ssn;
  a_reclaim[a] = ssn;
  a_retry_time[a] = 0;
  a_air[a] = (ssn - 1) & 4095;
endfunction

// the window start moves past released MPDUs and past decided releases
function automatic void slide(int a);
  while (a_ws[a] != a_ntx[a]) begin
    int s = a_ws[a] & 255;
    if (m_held[a][s] && m_sn[a][s] == a_ws[a] && m_reason[a][s] == 0)
      break;
    a_ws[a] = (a_ws[a] + 1) & 4095;
  end
endfunction

// highest window start that the block may already use: background lifetime drops included
function automatic int ws_upper(int a, int limit_sn, int now);
  int ws = a_ws[a];
  while (ws != limit_sn) begin
    int s = ws & 255;
    if (m_held[a][s] && m_sn[a][s] == ws && m_reason[a][s] == 0
        && !(m_sent[a][s] && !m_flight[a][s] && !m_late[a][s] && (expired(a, s, now) || m_skipped[a][s])))
      break;
    ws = (ws + 1) & 4095;
  end
  return ws;
endfunction

function automatic void decide(int a, int s, int reason, int id);
  if (a == trace_agreement) trace(a, $sformatf("decide SN %0d reason %0d by %0d", m_sn[a][s], reason, id));
  m_reason[a][s] = reason;
  m_check[a][s] = id;
  m_pending[a][s] = 0;
  // a tear-down may overtake this block-ack and flush the MPDU instead, so its check does not wait for it
  m_counted[a][s] = id >= 0 && !a_race[a];
  if (m_counted[a][s])
    checks[id].outstanding++;
endfunction

function automatic bit agreement_unsettled(int a);
  for (int i = first_unsettled; i < checks.size(); i++)
    if (checks[i].agreement == a && checks[i].epoch == a_epoch[a])
      return 1;
  return 0;
endfunction

// on the air: from the window start up to the highest SN on the air, which the window start may have passed
function automatic bit aired(int a, int s);
  int top = sn_offset(a_air[a], a_ws[a]);
  return top < 256 && sn_offset(m_sn[a][s], a_ws[a]) <= top;
endfunction

// APPLY A BLOCK-ACK
function automatic int apply_ba(int a, int ssn, int bits, logic [1023:0] bitmap, bit race, int now);
  check_t c;
  int id = checks.size();
  c.agreement = a;
  c.epoch = a_epoch[a];
  c.last_beat = cycle;
  c.last_release = cycle;
  c.settle_time = 0;
  c.outstanding = 0;
  c.ws_before = a_ws[a];
  c.applied = 0;
  c.settled = 0;
  c.solo = !agreement_unsettled(a);
  c.last_offset = -1;
  c.released = 0;
  checks.push_back(c);
  if (a == trace_agreement) trace(a, $sformatf("block-ack %0d SSN %0d bits %0d, window %0d to %0d", id, ssn, bits, a_ws[a], a_ntx[a]));

  for (int s = 0; s < SLOTS; s++) begin
    int sn;
    int o;
    bit covered;
    bit acknowledged;
    bit sent;
    bit old;
    bit skipped;
    // The check reads the window some cycles after the last beat, by when the selector may have passed an MPDU
    // that is still unsent here.
    if (m_held[a][s] && !m_sent[a][s] && m_reason[a][s] == 0) begin
      o = sn_offset(m_sn[a][s], ssn);
      if (o < bits && bitmap[o] && sn_offset(m_sn[a][s], a_ws[a]) < 256) begin
        m_ack_early[a][s] = 1;
        m_ack_early_check[a][s] = id;
      end
    end
    if (!(m_held[a][s] && m_sent[a][s] && !m_acked[a][s] && m_reason[a][s] == 0))
      continue;
    sn = m_sn[a][s];
    o = sn_offset(sn, ssn);
    covered = o < bits;
    acknowledged = covered && bitmap[o];
    sent = aired(a, s) && !m_taken[a][s];
    old = expired(a, s, now);
    skipped = m_skipped[a][s];
    if (race)
      m_alt_flush[a][s] = 1;
    // in flight while the block-ack may not yet have taken effect, and dropped had it not been
    if (!acknowledged && m_flight[a][s] && old) begin
      m_sensitive[a][s] = 1;
      m_sensitive_check[a][s] = id;
    end
    if (m_flight[a][s] && acknowledged) begin
      m_acked[a][s] = 1;
      m_late[a][s] = 1;
      m_check[a][s] = id;
      m_ack_expired[a][s] = 0;
    end else if (acknowledged) begin
      m_acked[a][s] = 1;
      m_ack_expired[a][s] = old || skipped;
      decide(a, s, ACKED, id);
    end else if (covered && !m_pending[a][s] && !m_flight[a][s] && sent) begin
      if (old)
        decide(a, s, LIFETIME, id);
      else if (m_retries[a][s] >= a_limit[a])
        decide(a, s, RETRY_LIMIT, id);
      else begin
        m_retries[a][s]++;
        m_pending[a][s] = 1;
        m_pending_check[a][s] = id;
        if (a == trace_agreement) trace(a, $sformatf("failure SN %0d, count %0d", sn, m_retries[a][s]));
      end
    end else if (!m_flight[a][s] && (old || skipped))
      decide(a, s, LIFETIME, id);
  end
  slide(a);
  checks[id].ws_after = a_ws[a];
  return id;
endfunction

// CHECK COMPLETION
// A block-ack takes effect once the checks before it have finished, so its time is known only within bounds.
function automatic void settle_checks();
  while (first_unapplied < checks.size() && first_unapplied <= first_unsettled) begin
    longint from = checks[first_unapplied].last_beat;
    if (last_settle_time > from)
      from = last_settle_time;
    if (last_long_stall > from)
      from = last_long_stall;
    if (first_unapplied != first_unsettled || cycle - from <= APPLY)
      break;
    checks[first_unapplied].applied = 1;
    if (checks[first_unapplied].agreement == trace_agreement)
      trace(trace_agreement, $sformatf("check %0d applied", first_unapplied));
    unsent_applied(first_unapplied);
    first_unapplied++;
  end
  while (first_unsettled < first_unapplied) begin
    longint quiet_from = checks[first_unsettled].last_release;
    if (checks[first_unsettled].last_beat > quiet_from)
      quiet_from = checks[first_unsettled].last_beat;
    if (last_long_stall > quiet_from)
      quiet_from = last_long_stall;
    if (checks[first_unsettled].outstanding != 0 || cycle - quiet_from <= SETTLE
        || cycle - last_settle_time <= CHAIN)
      break;
    checks[first_unsettled].settled = 1;
    checks[first_unsettled].settle_time = cycle;
    if (checks[first_unsettled].agreement == trace_agreement)
      trace(trace_agreement, $sformatf("check %0d finished", first_unsettled));
    last_settle_time = cycle;
    begin
      int a = checks[first_unsettled].agreement;
      if (checks[first_unsettled].epoch == a_epoch[a]
          && sn_offset(checks[first_unsettled].ws_after, a_reclaim[a]) < 2048)
        a_reclaim[a] = checks[first_unsettled].ws_after;
    end
    first_unsettled++;
  end
endfunction

// An MPDU that still waits and has not expired by the time the check takes effect was not passed before it.
function automatic void unsent_applied(int id);
  int a = checks[id].agreement;
  if (checks[id].epoch != a_epoch[a])
    return;
  for (int s = 0; s < SLOTS; s++)
    if (m_ack_early[a][s] && m_ack_early_check[a][s] == id && m_held[a][s] && !m_sent[a][s]
        && !skippable(a, s, time_base))
      m_ack_early[a][s] = 0;
endfunction

function automatic bit check_applied(int id);
  return id < 0 || checks[id].applied;
endfunction

// a tear-down may overtake block-acks that have not taken effect
function automatic void race_unapplied(int a);
  for (int s = 0; s < SLOTS; s++)
    if (m_held[a][s] && (m_reason[a][s] != 0 || m_late[a][s]) && m_check[a][s] >= first_unapplied) begin
      m_alt_flush[a][s] = 1;
      if (m_counted[a][s])
        checks[m_check[a][s]].outstanding--;
      m_counted[a][s] = 0;
    end
endfunction

// the credit of an in-flight MPDU waits while its outcome depends on when a block-ack takes effect
function automatic bit credit_sensitive(int a, int s);
  return m_sensitive[a][s] && !check_applied(m_sensitive_check[a][s]);
endfunction

function automatic bit all_settled();
  return first_unsettled == checks.size();
endfunction

function automatic bit pending_settled(int a, int s);
  int id = m_pending_check[a][s];
  return id < 0 || checks[id].settled;
endfunction

// ENQUEUE ROOM: 0 accepted for certain, 1 refused for certain, 2 undecided
function automatic int room_state(int a, int extra);
  if (sn_offset(a_nseq[a] + extra, a_reclaim[a]) < 256)
    return 0;
  if (a_held[a] + extra >= 256)
    return 1;
  return 2;
endfunction

// ACCEPTED ENQUEUE
function automatic void hold_mpdu(int a, int handle, int now, longint total, longint enqueued);
  int s = a_nseq[a] & 255;
  if (m_held[a][s])
    fail($sformatf("model: slot %0d of agreement %0d still held", s, a));
  m_held[a][s] = 1;
  m_sn[a][s] = a_nseq[a];
  m_handle[a][s] = handle;
  m_time[a][s] = now;
  m_time_total[a][s] = total;
  m_enq_cycle[a][s] = enqueued;
  m_retry_offers[a][s] = 0;
  m_offer_count[a][s] = 0;
  m_retries[a][s] = 0;
  m_sent[a][s] = 0;
  m_flight[a][s] = 0;
  m_pending[a][s] = 0;
  m_acked[a][s] = 0;
  m_late[a][s] = 0;
  m_reason[a][s] = 0;
  m_alt_flush[a][s] = 0;
  m_sensitive[a][s] = 0;
  m_counted[a][s] = 0;
  m_skipped[a][s] = 0;
  m_skippable[a][s] = 0;
  m_ack_early[a][s] = 0;
  h_state[handle] = H_HELD;
  h_reason[handle] = 0;
  h_agreement[handle] = a;
  h_slot[handle] = s;
  if (a == trace_agreement)
    trace(a, $sformatf("enqueue SN %0d handle %0d, %0d held, room from %0d", a_nseq[a], handle, a_held[a] + 1,
                       a_reclaim[a]));
  a_nseq[a] = (a_nseq[a] + 1) & 4095;
  a_held[a]++;
  expect_count[ENQ_ACCEPTED]++;
endfunction

// ENQUEUE BEAT TAKEN
function automatic void take_enqueue(int station, int tid, int handle, int now);
  int a = find_agreement(station, tid);
  if (handle <= 0 || handle >= HANDLES || h_state[handle] == H_HELD || h_state[handle] == H_REFUSED
      || h_state[handle] == H_RACING) begin
    fail($sformatf("bench reused handle %0d", handle));
    return;
  end
  h_repeated[handle] = 0;
  if (a < 0) begin
    h_state[handle] = H_REFUSED;
    expect_count[ENQ_REFUSED_MISS]++;
    return;
  end
  if (a_race[a]) begin
    h_state[handle] = H_RACING;
    h_agreement[handle] = a;
    race_enq++;
    race_q[a].push_back(handle);
    race_time[handle] = now;
    race_total[handle] = time_total;
    race_cycle[handle] = cycle;
    return;
  end
  case (room_state(a, 0))
    0:
      hold_mpdu(a, handle, now, time_total, cycle);
    1: begin
      h_state[handle] = H_REFUSED;
      expect_count[ENQ_REFUSED_FULL]++;
    end
    default: fail($sformatf("bench enqueued into agreement %0d while its room was undecided", a));
  endcase
endfunction

// An enqueue that met a tear-down shows that it was accepted when the block offers it. Only the oldest such
// enqueue of the agreement can be offered first.
function automatic bit race_offered(int a, int sn, int handle);
  if (!a_race[a] || race_q[a].size() == 0 || race_q[a][0] != handle || h_state[handle] != H_RACING
      || sn != a_nseq[a] || m_held[a][sn & 255])
    return 0;
  void'(race_q[a].pop_front());
  race_enq--;
  hold_mpdu(a, handle, race_time[handle], race_total[handle], race_cycle[handle]);
  return 1;
endfunction

// CREDIT PULSE
function automatic void take_credit();
  if (burst_state == 0) begin
    burst_state = 1;
    credits_granted = 1;
    return;
  end
  if (burst_state == 1) begin
    if (credits_granted < 16)
      credits_granted++;
    else
      expect_count[CREDIT_ERRORS]++;
    return;
  end
  if (flight_q.size() == 0) begin
    expect_count[CREDIT_ERRORS]++;
    return;
  end
  begin
    flight_t f = flight_q.pop_front();
    int a = f.agreement;
    int s = f.slot;
    if (a == trace_agreement) trace(a, $sformatf("credit for SN %0d%s", m_sn[a][s], m_late[a][s] ? ", acknowledged" : ""));
    m_flight[a][s] = 0;
    m_sensitive[a][s] = 0;
    a_flight[a]--;
    build(a, s, f.retry);
    if (f.retry)
      a_retry_flight[a]--;
    if (m_late[a][s]) begin
      m_late[a][s] = 0;
      decide(a, s, ACKED, -1);
    end
    slide(a);
  end
endfunction

// OFFER
function automatic void take_offer(logic [63:0] data, int now, int earlier, longint total_earlier);
  int a = data[5:0];
  int sn = data[17:6];
  int handle = data[35:18];
  int count = data[39:36];
  bit retry = data[40];
  int s = sn & 255;
  flight_t f;
  offers_seen++;
  expect_count[OFFERS]++;
  if (a == trace_agreement) trace(a, $sformatf("offer SN %0d retry %0d count %0d, %0d in flight", sn, retry, count, flight_q.size() + 1));
  if (data[63:41] != 0)
    fail($sformatf("offer bits 63:41 not zero: %h", data));
  if (burst_state != 2)
    fail("offer before the credit burst ended");
  if (flight_q.size() >= credits_granted)
    fail($sformatf("offer without a credit (%0d in flight, %0d granted)", flight_q.size(), credits_granted));
  if (a_state[a] != 1) begin
    fail($sformatf("offer of agreement %0d in state %0d", a, a_state[a]));
    return;
  end
  if (!retry && race_offered(a, sn, handle) && a == trace_agreement)
    trace(a, $sformatf("enqueue of handle %0d met the tear-down and was accepted", handle));
  if (!m_held[a][s] || m_sn[a][s] != sn) begin
    fail($sformatf("offer of agreement %0d SN %0d, which is not held", a, sn));
    return;
  end
  if (m_handle[a][s] != handle)
    fail($sformatf("offer of agreement %0d SN %0d: handle %0d, expected %0d", a, sn, handle, m_handle[a][s]));
  if (m_flight[a][s]) begin
    fail($sformatf("agreement %0d SN %0d offered while its earlier offer is in flight", a, sn));
    return;
  end

  m_offer_count[a][s] = count;
  if (retry) begin
    expect_count[RETRY_OFFERS]++;
    m_retry_offers[a][s]++;
    if (m_reason[a][s] != 0 || (m_acked[a][s] && !m_pending[a][s])) begin
      int id = m_check[a][s];
      if (m_reason[a][s] != 0 && id >= 0 && !checks[id].applied) begin
        // the offer left before the block-ack reached the window, so the MPDU is in flight
        if (m_reason[a][s] == ACKED)
          m_late[a][s] = 1;
        if (m_counted[a][s])
          checks[id].outstanding--;
        m_counted[a][s] = 0;
        m_reason[a][s] = 0;
        m_pending[a][s] = 1;
        if (sn_offset(sn, a_reclaim[a]) < sn_offset(a_ws[a], a_reclaim[a]))
          a_ws[a] = sn;
      end else begin
        fail($sformatf("retry offer of agreement %0d SN %0d after its release was decided", a, sn));
        return;
      end
    end
    if (!m_pending[a][s]) begin
      fail($sformatf("retry offer of agreement %0d SN %0d, which is not retry-pending", a, sn));
      return;
    end
    if (count != m_retries[a][s])
      fail($sformatf("retry offer of agreement %0d SN %0d: retry count %0d, expected %0d", a, sn, count,
                     m_retries[a][s]));
    for (int p = 0; p < SLOTS; p++)
      if (p != s && m_held[a][p] && m_pending[a][p] && !m_flight[a][p] && pending_settled(a, p)
          && sn_offset(m_sn[a][p], a_reclaim[a]) < sn_offset(sn, a_reclaim[a])) begin
        fail($sformatf("retry of agreement %0d SN %0d offered before the lower SN %0d", a, sn, m_sn[a][p]));
        break;
      end
    if (a_retry_flight[a] > 0)
      retry_overlap++;
    m_pending[a][s] = 0;
    m_taken[a][s] = 1;
    a_taken[a]++;
    a_retry_flight[a]++;
    a_retry_time[a] = cycle;
  end else begin
    int gap = sn_offset(sn, a_ntx[a]);
    int upper;
    if (m_sent[a][s] || gap >= sn_offset(a_nseq[a], a_ntx[a])) begin
      fail($sformatf("new offer of agreement %0d SN %0d out of order (next %0d)", a, sn, a_ntx[a]));
      return;
    end
    for (int k = 0; k < gap; k++) begin
      int skipped = (a_ntx[a] + k) & 255;
      if (!m_held[a][skipped])
        continue;
      if (!skippable(a, skipped, now))
        fail($sformatf("agreement %0d SN %0d skipped by the offer of SN %0d but not past its lifetime", a,
                       m_sn[a][skipped], sn));
      m_sent[a][skipped] = 1;
      m_skipped[a][skipped] = 1;
    end
    if (count != 0)
      fail($sformatf("new offer of agreement %0d SN %0d with retry count %0d", a, sn, count));
    // expired already eight cycles ago, before the selector chose it
    if ((age_of(earlier, m_time[a][s]) > a_life[a] && age_of(earlier, m_time[a][s]) <= age_of(now, m_time[a][s]))
        || stale(a, s, total_earlier))
      fail($sformatf("new offer of agreement %0d SN %0d past its lifetime: aged %0d, %0d by the 10-bit time base", a,
                     sn, time_total - m_time_total[a][s], age_of(now, m_time[a][s])));
    upper = ws_upper(a, sn, now);
    if (sn_offset(sn, upper) >= a_window_wide[a])
      fail($sformatf("new offer of agreement %0d SN %0d beyond the window (start %0d, size %0d)", a, sn, upper,
                     a_window_wide[a]));
    for (int p = 0; p < SLOTS; p++)
      if (m_held[a][p] && m_pending[a][p] && !m_flight[a][p] && pending_settled(a, p)) begin
        longint since = cycle - (a_retry_time[a] > checks[m_pending_check[a][p]].settle_time
                                 ? a_retry_time[a] : checks[m_pending_check[a][p]].settle_time);
        if (since > retry_wait)
          retry_wait = since;
        if (a_retry_flight[a] == 0 && cycle - a_retry_time[a] > RETRY_SETTLE)
          fail($sformatf("new offer of agreement %0d SN %0d while SN %0d waits for its retry (check %0d finished at %0d, last retry offer at %0d)", a, sn, m_sn[a][p], m_pending_check[a][p], checks[m_pending_check[a][p]].settle_time, a_retry_time[a]));
        break;
      end
    m_sent[a][s] = 1;
    a_ntx[a] = (sn + 1) & 4095;
    if (a == watch_agreement && sn == watch_sn)
      watch_cycle = cycle;
  end
  m_flight[a][s] = 1;
  a_flight[a]++;
  f.agreement = a;
  f.slot = s;
  f.retry = retry;
  f.ready_cycle = cycle + credit_delay();
  flight_q.push_back(f);
endfunction

// SENT REPORT
function automatic void take_sent(logic [31:0] data);
  int a = data[5:0];
  int high = data[17:6];
  int retries = data[26:18];
  if (a == trace_agreement) trace(a, $sformatf("sent up to SN %0d with %0d retries, %0d taken", high, retries, a_taken[a]));
  if (a_state[a] == 0 || retries > a_taken[a]) begin
    expect_count[SENT_ERRORS]++;
    return;
  end
  if (sn_offset(high, a_ws[a]) < 256
      && (sn_offset(a_air[a], a_ws[a]) >= 256 || sn_offset(high, a_ws[a]) > sn_offset(a_air[a], a_ws[a])))
    a_air[a] = high;
  a_taken[a] -= retries;
  // a skipped MPDU at or below the reported SN counts as on the air from now on
  for (int s = 0; s < SLOTS; s++)
    if (m_skipped[a][s] && m_held[a][s] && aired(a, s))
      m_skipped[a][s] = 0;
  // every retry counted: the taken ones are plain outstanding MPDUs again
  if (a_taken[a] == 0)
    for (int s = 0; s < SLOTS; s++)
      m_taken[a][s] = 0;
endfunction

// An unsent MPDU left as skipped, so every lower unsent MPDU was skipped before it.
function automatic void skip_seen(int a, int s, int now);
  for (int k = 0; k < sn_offset(m_sn[a][s], a_ntx[a]); k++) begin
    int lower = (a_ntx[a] + k) & 255;
    if (m_held[a][lower] && !skippable(a, lower, now))
      fail($sformatf("agreement %0d SN %0d released unsent while the lower SN %0d still waits", a, m_sn[a][s],
                     m_sn[a][lower]));
    m_sent[a][lower] = 1;
    m_skipped[a][lower] = 1;
  end
  m_sent[a][s] = 1;
  a_ntx[a] = (m_sn[a][s] + 1) & 4095;
endfunction

// RELEASE SLOT
function automatic void take_release(logic [31:0] slot, int now);
  int handle = slot[17:0];
  int count = slot[21:18];
  int agreement = slot[27:22];
  int reason = slot[30:28];
  releases_seen++;
  if (h_state[handle] != H_RELEASED)
    h_reason[handle] = reason;
  case (reason)
    ACKED: expect_count[REL_ACKED]++;
    LIFETIME: expect_count[REL_LIFETIME]++;
    RETRY_LIMIT: expect_count[REL_RETRY_LIMIT]++;
    FLUSHED: expect_count[REL_FLUSHED]++;
    REFUSED: ;
    default: fail($sformatf("release slot with reason code %0d", reason));
  endcase
  case (h_state[handle])
    H_FREE: begin
      fail($sformatf("release of unknown handle %0d (reason %0d)", handle, reason));
      return;
    end
    H_RELEASED: begin
      h_repeated[handle] = 1;
      fail($sformatf("handle %0d released twice (reason %0d, agreement %0d)", handle, reason, agreement));
      return;
    end
    H_LOST: begin
      fail($sformatf("handle %0d held at a core reset was released (reason %0d)", handle, reason));
      return;
    end
    H_REFUSED: begin
      if (reason != REFUSED || agreement != 0 || count != 0)
        fail($sformatf("refused handle %0d released as reason %0d, agreement %0d, count %0d", handle, reason,
                       agreement, count));
      h_state[handle] = H_RELEASED;
      return;
    end
    H_RACING: begin
      if (reason == REFUSED && agreement == 0 && count == 0)
        expect_count[ENQ_REFUSED_MISS]++;
      else if (reason == FLUSHED && agreement == h_agreement[handle] && count == 0)
        expect_count[ENQ_ACCEPTED]++;
      else
        fail($sformatf("handle %0d, enqueued for agreement %0d as it was torn down, released as reason %0d with agreement %0d and retry count %0d; it must be flushed or refused",
                       handle, h_agreement[handle], reason, agreement, count));
      race_enq--;
      for (int i = 0; i < race_q[h_agreement[handle]].size(); i++)
        if (race_q[h_agreement[handle]][i] == handle) begin
          race_q[h_agreement[handle]].delete(i);
          break;
        end
      h_state[handle] = H_RELEASED;
      return;
    end
    default: ;
  endcase

  begin
    int a = h_agreement[handle];
    int s = h_slot[handle];
    int id = m_check[a][s];
    bit allowed = 0;
    if (a == trace_agreement) trace(a, $sformatf("release SN %0d reason %0d count %0d", m_sn[a][s], reason, count));
    if (agreement != a)
      fail($sformatf("handle %0d released with agreement %0d, expected %0d", handle, agreement, a));
    if (m_flight[a][s]) begin
      int position = 0;
      while (position < flight_q.size() && !(flight_q[position].agreement == a && flight_q[position].slot == s))
        position++;
      flight_releases++;
      fail($sformatf("handle %0d (agreement %0d SN %0d) released as reason %0d while its offer is in flight: its credit is number %0d of the %0d not yet returned, in offer order",
                     handle, a, m_sn[a][s], reason, position + 1, flight_q.size()));
      return;
    end
    if (m_reason[a][s] != 0) begin
      allowed = reason == m_reason[a][s]
                || (reason == FLUSHED && m_alt_flush[a][s] && (a_state[a] == 2 || a_race[a]))
                || (reason == LIFETIME && m_reason[a][s] == ACKED && m_ack_expired[a][s]);
    end else begin
      case (reason)
        LIFETIME: begin
          // A skipped MPDU leaves with the next check whatever lifetime that check uses, and the model may learn
          // of the skip only from this release.
          if (m_sent[a][s])
            allowed = expired(a, s, now) || m_skipped[a][s];
          else
            allowed = skippable(a, s, now);
          allowed = allowed && !m_late[a][s];
          if (allowed && !m_sent[a][s])
            skip_seen(a, s, now);
        end
        ACKED: begin
          // acknowledged while unsent here, and skipped before the block-ack's check met it
          allowed = m_ack_early[a][s] && !m_late[a][s] && (m_sent[a][s] || skippable(a, s, now));
          if (allowed && !m_sent[a][s])
            skip_seen(a, s, now);
        end
        FLUSHED: begin
          allowed = (a_state[a] == 2 || a_race[a]) && !m_late[a][s];
          if (allowed && a_flight[a] != 0)
            fail($sformatf("agreement %0d flushed handle %0d with %0d offers in flight", a, handle, a_flight[a]));
        end
        default: allowed = 0;
      endcase
    end
    if (!allowed) begin
      fail($sformatf("handle %0d (agreement %0d SN %0d) released as reason %0d; decided %0d, acked %0d, pending %0d",
                     handle, a, m_sn[a][s], reason, m_reason[a][s], m_acked[a][s], m_pending[a][s]));
      return;
    end
    if (count != m_retries[a][s])
      fail($sformatf("handle %0d (agreement %0d SN %0d) released with retry count %0d, expected %0d", handle, a,
                     m_sn[a][s], count, m_retries[a][s]));

    // ascending SN within one check
    if (m_counted[a][s] && reason == m_reason[a][s]) begin
      int o = sn_offset(m_sn[a][s], checks[id].ws_before);
      if (check_order && checks[id].solo && o <= checks[id].last_offset)
        fail($sformatf("agreement %0d SN %0d released after a higher SN of the same check", a, m_sn[a][s]));
      checks[id].last_offset = o;
      checks[id].released++;
    end
    if (m_counted[a][s]) begin
      checks[id].outstanding--;
      checks[id].last_release = cycle;
    end
    m_counted[a][s] = 0;

    m_held[a][s] = 0;
    m_pending[a][s] = 0;
    m_taken[a][s] = 0;
    m_reason[a][s] = 0;
    a_held[a]--;
    h_state[handle] = H_RELEASED;
    slide(a);
  end
endfunction

// CORE RESET: every MPDU held is lost
function automatic void model_core_reset();
  for (int h = 1; h < HANDLES; h++)
    if (h_state[h] == H_HELD || h_state[h] == H_REFUSED || h_state[h] == H_RACING)
      h_state[h] = H_LOST;
  for (int a = 0; a < AGREEMENTS; a++) begin
    clear_agreement(a);
    a_state[a] = 0;
    a_race[a] = 0;
    a_epoch[a]++;
  end
  flight_q.delete();
  credits_granted = 0;
  burst_state = 0;
  for (int i = first_unsettled; i < checks.size(); i++) begin
    checks[i].applied = 1;
    checks[i].settled = 1;
    checks[i].outstanding = 0;
  end
  first_unsettled = checks.size();
  first_unapplied = checks.size();
  for (int c = 0; c < COUNTERS; c++)
    expect_count[c] = 0;
  race_ba = 0;
  race_enq = 0;
  for (int a = 0; a < AGREEMENTS; a++)
    race_q[a].delete();
endfunction
