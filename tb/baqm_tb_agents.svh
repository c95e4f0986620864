// BLOCK-ACK DRIVER
typedef struct {
  logic [127:0] data;
  bit last;
  bit header;
  int gap;                           // idle cycles before the beat
} beat_t;

beat_t ba_q[$];
bit ba_taken = 0;
bit ba_present = 0;

always @(negedge clk_core) begin
  if (ba_taken) begin
    void'(ba_q.pop_front());
    ba_taken = 0;
  end
  ba_present = 0;
  if (ba_q.size() > 0) begin
    if (ba_q[0].gap > 0)
      ba_q[0].gap--;
    else
      ba_present = 1;
  end
  ba_valid = ba_present;
  if (ba_present) begin
    ba_data = ba_q[0].data;
    ba_last = ba_q[0].last;
  end else begin
    ba_data = {$urandom, $urandom, $urandom, $urandom};
    ba_last = $urandom_range(1, 0);
  end
end

// ENQUEUE DRIVER
typedef struct {
  int station;
  int tid;
  int handle;
  int agreement;                     // -1 when no agreement is meant
  int gap;
} enq_t;

enq_t enq_q[$];
bit enq_taken = 0;
bit enq_pause = 0;
bit enq_presenting = 0;
longint enq_last_cycle = 0;
longint enq_wait_since = 0;

always @(negedge clk_core) begin
  if (enq_taken) begin
    void'(enq_q.pop_front());
    enq_taken = 0;
    enq_presenting = 0;
  end
  if (!enq_presenting && enq_q.size() > 0 && !enq_pause) begin
    if (enq_q[0].gap > 0)
      enq_q[0].gap--;
    else if (enq_q[0].agreement >= 0 && a_state[enq_q[0].agreement] == 1 && !a_race[enq_q[0].agreement]
             && room_state(enq_q[0].agreement, 0) == 2) begin
      // room is undecided until the agreement's check finishes, so the beat waits
      if (cycle - enq_wait_since > 20000) begin
        fail($sformatf("enqueue for agreement %0d waited 20000 cycles for room", enq_q[0].agreement));
        enq_wait_since = cycle;
      end
    end else
      enq_presenting = 1;
  end
  if (!enq_presenting)
    enq_wait_since = cycle;
  enq_valid = enq_presenting;
  enq_data = {$urandom, $urandom};
  if (enq_presenting)
    enq_data = (enq_data & ~64'h1_FFFF_FFFF) | 64'(enq_q[0].station) | (64'(enq_q[0].tid) << 11)
               | (64'(enq_q[0].handle) << 15);
end

// CREDIT DRIVER
bit credit_hold = 0;                 // return no credits
bit credit_freeze = 1;               // hold credits whose outcome depends on a block-ack's timing
int credit_grant = 16;               // pulses of the burst after agg_flush falls
int credit_grant_delay = 0;          // idle cycles before the burst
bit credit_stray = 0;                // one pulse with nothing in flight
int credit_release = 0;              // pulses to return while credits are held
bit flush_pulses = 0;                // random pulses while agg_flush is high
bit need_burst = 1;
int burst_left = 0;
int burst_wait = 0;

always @(negedge clk_core) begin
  agg_credit = 0;
  if (agg_flush) begin
    need_burst = 1;
    burst_left = credit_grant;
    burst_wait = credit_grant_delay;
    if (flush_pulses)
      agg_credit = $urandom_range(1, 0);
  end else if (need_burst) begin
    if (burst_wait > 0)
      burst_wait--;
    else begin
      agg_credit = 1;
      burst_left--;
      if (burst_left <= 0)
        need_burst = 0;
    end
  end else if (credit_stray) begin
    if (flight_q.size() == 0) begin
      agg_credit = 1;
      credit_stray = 0;
    end
  end else if ((!credit_hold || credit_release > 0) && flight_q.size() > 0 && cycle >= flight_q[0].ready_cycle
               && !(credit_freeze && credit_sensitive(flight_q[0].agreement, flight_q[0].slot))) begin
    agg_credit = 1;
    if (credit_hold)
      credit_release--;
  end
end

// SENT REPORT DRIVER
// The builder puts every offer whose credit has returned on the air, in offer order, and reports each PPDU with one
// beat per agreement, one beat in two cycles at most.
typedef struct {
  int agreement;
  int epoch;
  int sn;
  bit retry;
  longint cycle;
} built_t;
built_t built_q[$];                  // credit returned, not yet on the air
logic [31:0] sent_q[$];              // report beats to send
int sent_epoch [$];                  // epoch of the beat's agreement, -1 to send it whatever the agreement's state
int sent_delay = 6;                  // cycles that the oldest built offer waits for its PPDU
bit sent_gap = 0;

// A test takes over the PPDUs by raising sent_manual and hands them back by lowering it. It is a counter because a
// build with Verilator 5.046 dropped the first of two plain writes of a bit from one task.
int sent_manual = 0;

function automatic void build(int a, int s, bit retry);
  built_t b;
  b.agreement = a;
  b.epoch = a_epoch[a];
  b.sn = m_sn[a][s];
  b.retry = retry;
  b.cycle = cycle;
  built_q.push_back(b);
endfunction

function automatic void sent_beat(logic [31:0] data, int epoch = -1);
  sent_q.push_back(data);
  sent_epoch.push_back(epoch);
endfunction

// one PPDU of every built offer, or of the first count built offers of one agreement
function automatic void ppdu_send(int only = -1, int count = 256);
  int high [AGREEMENTS];
  int retries [AGREEMENTS];
  bit carried [AGREEMENTS];
  built_t rest[$];
  for (int a = 0; a < AGREEMENTS; a++) begin
    carried[a] = 0;
    retries[a] = 0;
  end
  foreach (built_q[i]) begin
    int a = built_q[i].agreement;
    if (built_q[i].epoch != a_epoch[a])
      continue;
    if (only >= 0 && (a != only || count == 0)) begin
      rest.push_back(built_q[i]);
      continue;
    end
    count--;
    if (!carried[a] || sn_offset(built_q[i].sn, a_ws[a]) > sn_offset(high[a], a_ws[a]))
      high[a] = built_q[i].sn;
    carried[a] = 1;
    if (built_q[i].retry)
      retries[a]++;
  end
  built_q = rest;
  for (int a = 0; a < AGREEMENTS; a++)
    if (carried[a])
      sent_beat(32'(a) | (32'(high[a]) << 6) | (32'(retries[a]) << 18), a_epoch[a]);
endfunction

function automatic bit check_unapplied(int a);
  for (int i = first_unapplied; i < checks.size(); i++)
    if (checks[i].agreement == a && checks[i].epoch == a_epoch[a])
      return 1;
  return 0;
endfunction

// The timing of a report against a block-ack or a retry offer of its agreement is partly free, so a report waits
// where the outcome would depend on it: while a block-ack of the agreement is between its header beat and its check,
// and, when it counts the last taken retry, while a retry of the agreement may be chosen, since the block counts
// that retry a few cycles before its offer.
function automatic bit sent_wait(logic [31:0] data);
  int a = data[5:0];
  bit pending = 0;
  if (!ba_expect_header || check_unapplied(a))
    return 1;
  if (a_taken[a] == 0 || data[26:18] != a_taken[a])
    return 0;
  if (agreement_unsettled(a))
    return 1;
  for (int s = 0; s < SLOTS; s++)
    if (m_held[a][s] && m_pending[a][s] && !m_flight[a][s])
      pending = 1;
  return pending && !(credit_hold && credit_release == 0 && flight_q.size() >= credits_granted);
endfunction

always @(negedge clk_core) begin
  agg_sent_valid = 0;
  agg_sent_data = $urandom;
  if (agg_flush) begin
    built_q.delete();
    sent_q.delete();
    sent_epoch.delete();
    sent_gap = 0;
  end else if (sent_gap)
    sent_gap = 0;
  else begin
    if (sent_manual == 0 && sent_q.size() == 0 && built_q.size() > 0 && cycle - built_q[0].cycle >= sent_delay)
      ppdu_send();
    // A report for an agreement that is going idle would be counted as an error or not, depending on its timing, so
    // none is sent once its tear-down is written. One for an earlier agreement of the same index would be applied to
    // the new one, which the specification leaves open when its SN lies outside the window.
    while (sent_q.size() > 0 && sent_epoch[0] >= 0
           && (a_state[sent_q[0][5:0]] != 1 || a_race[sent_q[0][5:0]] || sent_epoch[0] != a_epoch[sent_q[0][5:0]])) begin
      void'(sent_q.pop_front());
      void'(sent_epoch.pop_front());
    end
    if (sent_q.size() > 0 && !sent_wait(sent_q[0])) begin
      agg_sent_valid = 1;
      agg_sent_data = sent_q.pop_front();
      void'(sent_epoch.pop_front());
      sent_gap = 1;
    end
  end
end

// RELEASE READY DRIVER
int rel_mode = 0;                    // 0 high, 1 random, 2 low, 3 long random stretches
int rel_percent = 50;
int rel_stretch = 0;

always @(negedge clk_core) begin
  case (rel_mode)
    0: rel_ready = 1;
    1: rel_ready = $urandom_range(99, 0) < rel_percent;
    2: rel_ready = 0;
    default: begin
      if (rel_stretch == 0) begin
        rel_ready = !rel_ready;
        rel_stretch = rel_ready ? $urandom_range(200, 10) : $urandom_range(400, 1);
      end else
        rel_stretch--;
    end
  endcase
end

// CORE PORT MONITOR
bit core_window = 1;                 // core in reset, or within three cycles of its release
bit core_grace = 0;                  // rst_core_n fell, outputs not yet in their reset state
int core_grace_edges = 0;
bit core_ran = 0;                    // out of reset once since time zero
realtime core_edge_time = -1.0;
int core_rise_edges = 0;
bit rel_hold = 0;
logic [255:0] rel_hold_data;
int rel_low_run = 0;
longint last_progress = 0;
logic [9:0] time_history [8];
longint total_history [8];

// block-ack parser
bit ba_expect_header = 1;
bit ba_discard = 0;
int ba_beats_needed = 0;
int ba_beats_got = 0;
logic [127:0] ba_header;
logic [1023:0] ba_bitmap;
longint ba_last_cycle [AGREEMENTS];
longint ba_log[$];                   // cycle of every applied block-ack
bit track_windows = 0;

function automatic void complete_ba(logic [127:0] header, logic [1023:0] bitmap, int now);
  int station = header[10:0];
  int tid = header[14:11];
  int ssn = header[26:15];
  int code = header[28:27];
  int bits = code == 0 ? 64 : 128 << code;
  int a = find_agreement(station, tid);
  int id;
  if (a < 0) begin
    expect_count[BA_MISSES]++;
    return;
  end
  if (a_race[a])
    race_ba++;
  else
    expect_count[BA_ACCEPTED]++;
  ba_last_cycle[a] = cycle;
  ba_log.push_back(cycle);
  id = apply_ba(a, ssn, bits, bitmap, a_race[a], now);
  if (track_windows)
    window_check_id.push_back(id);
endfunction

function automatic void take_ba_beat(logic [127:0] data, bit last, int now);
  if (ba_discard) begin
    if (last)
      ba_discard = 0;
    return;
  end
  if (ba_expect_header) begin
    if (last) begin
      expect_count[BA_ERRORS]++;
      return;
    end
    ba_header = data;
    ba_expect_header = 0;
    ba_beats_got = 0;
    ba_bitmap = '0;
    ba_beats_needed = 1 << data[28:27];
    return;
  end
  ba_bitmap[ba_beats_got * 128 +: 128] = data;
  ba_beats_got++;
  if (ba_beats_got < ba_beats_needed) begin
    if (last) begin
      expect_count[BA_ERRORS]++;
      ba_expect_header = 1;
    end
    return;
  end
  ba_expect_header = 1;
  if (!last) begin
    expect_count[BA_ERRORS]++;
    ba_discard = 1;
    return;
  end
  complete_ba(ba_header, ba_bitmap, now);
endfunction

function automatic void take_release_beat(logic [255:0] data, int now);
  bit any = 0;
  for (int k = 0; k < 8; k++) begin
    logic [31:0] slot = data[32 * k +: 32];
    if (slot[31])
      any = 1;
    else if (slot != 0)
      fail($sformatf("invalid release slot %0d not zero: %h", k, slot));
  end
  if (!any)
    fail("release beat without a valid slot");
  for (int k = 0; k < 8; k++)
    if (data[32 * k + 31])
      take_release(data[32 * k +: 32], now);
endfunction

always @(posedge clk_core) begin
  automatic int now = time_base;
  cycle++;
  if (time_base != time_history[0])
    time_moved((time_base - time_history[0]) & 1023);
  // Edges since rst_core_n rose count from the pin, because a short pulse may end before the outputs show it.
  if (!rst_core_n)
    core_rise_edges = 0;
  else if (core_rise_edges < 4)
    core_rise_edges++;
  // The block runs on for up to three cycles after rst_core_n falls, and its transfers count until the outputs
  // show the reset.
  if (core_grace) begin
    core_grace_edges++;
    if ((agg_flush && core_ran) || core_grace_edges > 3) begin
      if (!agg_flush)
        fail("core outputs not in their reset state three cycles after rst_core_n fell");
      core_grace = 0;
      core_window = 1;
      core_reset_model();
    end
  end else if (core_rise_edges <= 3) begin
    core_window = 1;
  end else begin
    core_window = 0;
    core_ran = 1;
  end

  // before the first reset has taken effect the outputs mean nothing
  if (core_window) begin
    if (!core_grace && (ba_ready || enq_ready || rel_valid || agg_valid || !agg_flush))
      fail($sformatf("core port active in reset: ba_ready %b enq_ready %b rel_valid %b agg_valid %b agg_flush %b",
                     ba_ready, enq_ready, rel_valid, agg_valid, agg_flush));
    rel_hold = 0;
  end else begin
    if (agg_flush)
      fail("agg_flush high out of reset");

    // credits before offers of the same cycle
    if (agg_credit)
      take_credit();
    else if (burst_state == 1)
      burst_state = 2;
    if (agg_valid)
      take_offer(agg_data, now, time_history[7], total_history[7]);

    if (agg_sent_valid)
      take_sent(agg_sent_data);

    if (ba_valid && ba_ready) begin
      take_ba_beat(ba_data, ba_last, now);
      ba_taken = 1;
    end

    if (enq_valid && enq_ready) begin
      take_enqueue(enq_data[10:0], enq_data[14:11], enq_data[32:15], now);
      if (enq_q.size() > 0 && enq_q[0].agreement >= 0)
        a_queued[enq_q[0].agreement]--;
      enq_taken = 1;
      enq_last_cycle = cycle;
    end

    if (rel_hold && (!rel_valid || rel_data != rel_hold_data))
      fail("release beat changed before it was taken");
    rel_hold = rel_valid && !rel_ready;
    rel_hold_data = rel_data;
    if (rel_valid && rel_ready)
      take_release_beat(rel_data, now);
    if (rel_valid && !rel_ready)
      rel_low_run++;
    else
      rel_low_run = 0;
    if (rel_low_run >= 8)
      last_long_stall = cycle;
    settle_checks();

    // nothing moves although releases are due or credits are out, counted from when something became due
    if (agg_valid || (rel_valid && rel_ready) || agg_credit || rel_mode == 2 || credit_hold
        || (flight_q.size() == 0 && first_unsettled == checks.size()))
      last_progress = cycle;
    if (cycle - last_progress > 4000 && (flight_q.size() > 0 || first_unsettled < checks.size())) begin
      fail($sformatf("no progress for 4000 cycles: %0d in flight (first agreement %0d SN %0d, held back %0b), check %0d of %0d open with %0d releases due",
                     flight_q.size(), flight_q.size() > 0 ? flight_q[0].agreement : -1,
                     flight_q.size() > 0 ? m_sn[flight_q[0].agreement][flight_q[0].slot] : -1,
                     credit_hold || (flight_q.size() > 0 && credit_sensitive(flight_q[0].agreement, flight_q[0].slot)),
                     first_unsettled, checks.size(),
                     first_unsettled < checks.size() ? checks[first_unsettled].outstanding : 0));
      last_progress = cycle;
    end
  end

  for (int i = 7; i > 0; i--) begin
    time_history[i] = time_history[i - 1];
    total_history[i] = total_history[i - 1];
  end
  time_history[0] = time_base;
  total_history[0] = time_total;
end

// CORE RESET EDGES
// The outputs follow a reset only on clock edges, so a neighbour never samples a change inside its setup window.
always @(negedge rst_core_n) begin
  core_grace = 1;
  core_grace_edges = 0;
end

always @(posedge clk_core)
  core_edge_time = $realtime;

always @(ba_ready or enq_ready or rel_valid or agg_valid or agg_flush)
  if (cycle > 0 && $realtime != core_edge_time)
    fail($sformatf("core output changed between clock edges: ba_ready %b enq_ready %b rel_valid %b agg_valid %b agg_flush %b",
                   ba_ready, enq_ready, rel_valid, agg_valid, agg_flush));

function automatic void core_reset_model();
  model_core_reset();
  shadow_station = 0;
  shadow_params = 0;
  shadow_ssn = 0;
  ba_expect_header = 1;
  ba_discard = 0;
endfunction
