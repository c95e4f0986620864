// SCENARIO SETTINGS
longint watchdog_cycles = 100000;
longint watchdog_from = 0;
bit traffic_on = 0;
bit traffic_running = 0;
int traffic_mode [AGREEMENTS];       // 0 none, 1 random acknowledgements, 2 acknowledgements of everything sent
int traffic_gap_max = 60;
int traffic_ack_percent = 70;
`ifdef BAQM_LANES
localparam int LANES = `BAQM_LANES;
`else
localparam int LANES = 8;
`endif

// SCENARIOS
// Static tasks of a class are compiled once each instead of inlined at every call.
class scenario;

  // TEST SIDE OF THE RING SERVER
  static task automatic ring_call(inout ring_op_t op);
    ring_issued++;
    op.id = ring_issued;
    ring_ops.push_back(op);
    while (ring_completed < op.id)
      @(negedge clk_core);
    op = ring_results[op.id];
    ring_results.delete(op.id);
  endtask

  static task automatic reg_access(bit write, int address, logic [31:0] data, int expected, bit compare,
                            output int status, output logic [31:0] value);
    ring_op_t op = new_op(K_ACCESS);
    op.write = write;
    op.address = address;
    op.data = data;
    op.expected = expected;
    op.compare = compare;
    ring_call(op);
    status = op.status;
    value = op.value;
  endtask

  static task automatic reg_read(int address, output logic [31:0] value);
    int status;
    reg_access(0, address, 0, ST_DONE, 0, status, value);
  endtask

  static task automatic reg_write(int address, logic [31:0] value);
    int status;
    logic [31:0] unused;
    reg_access(1, address, value, ST_DONE, 0, status, unused);
  endtask

  static task automatic reg_expect(int address, logic [31:0] expected);
    int status;
    logic [31:0] unused;
    reg_access(0, address, expected, ST_DONE, 1, status, unused);
  endtask

  static task automatic reg_status(bit write, int address, logic [31:0] data, int expected);
    int status;
    logic [31:0] unused;
    reg_access(write, address, data, expected, 0, status, unused);
  endtask

  static task automatic set_registers(int station, int tid, int window, int limit, int life, int ssn);
    ring_op_t op = new_op(K_REGISTERS);
    op.station = station;
    op.tid = tid;
    op.window = window;
    op.limit = limit;
    op.life = life;
    op.ssn = ssn;
    ring_call(op);
  endtask

  static task automatic agr_setup(int index, int station, int tid, int window, int limit, int life, int ssn,
                           int expected = 0);
    ring_op_t op = new_op(K_SETUP, index);
    op.station = station;
    op.tid = tid;
    op.window = window;
    op.limit = limit;
    op.life = life;
    op.ssn = ssn;
    op.expected = expected;
    ring_call(op);
  endtask

  static task automatic agr_params(int index, int window, int limit, int life, int expected = 0);
    ring_op_t op = new_op(K_PARAMS, index);
    op.window = window;
    op.limit = limit;
    op.life = life;
    op.expected = expected;
    if (life != a_life[index])
      mark_skippable(index, time_base);
    ring_call(op);
    if (op.status == 0)
      fork
        begin
          repeat (32) @(negedge clk_core);
          a_window_wide[index] = a_window[index];
        end
      join_none
  endtask

  static task automatic agr_teardown(int index, int expected = 0);
    ring_op_t op = new_op(K_TEARDOWN, index);
    op.expected = expected;
    ring_call(op);
  endtask

  static task automatic agr_wait_idle(int index);
    ring_op_t op = new_op(K_IDLE, index);
    ring_call(op);
  endtask

  static task automatic agr_read(int index, output logic [31:0] window, output logic [31:0] queue_word);
    ring_op_t op = new_op(K_AGR_READ, index);
    ring_call(op);
    window = op.value;
    queue_word = op.value2;
  endtask

  static task automatic agr_compare(int index);
    ring_op_t op = new_op(K_AGR_COMPARE, index);
    ring_call(op);
  endtask

  static task automatic counters_compare();
    ring_op_t op = new_op(K_COUNTERS);
    ring_call(op);
  endtask

  static task automatic credits_compare();
    ring_op_t op = new_op(K_CREDITS);
    ring_call(op);
  endtask

  // TRAFFIC HELPERS
  static task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  static function automatic int new_handle();
    int handle = next_handle;
    next_handle++;
    if (next_handle >= HANDLES)
      next_handle = 1;
    return handle;
  endfunction

  static function automatic void enqueue(int a, int count, int gap = 0);
    for (int i = 0; i < count; i++) begin
      enq_t e;
      e.station = a_station[a];
      e.tid = a_tid[a];
      e.handle = new_handle();
      e.agreement = a;
      e.gap = i == 0 ? gap : 0;
      enq_q.push_back(e);
      a_queued[a]++;
    end
  endfunction

  static function automatic void enqueue_miss(int station, int tid, int count);
    for (int i = 0; i < count; i++) begin
      enq_t e;
      e.station = station;
      e.tid = tid;
      e.handle = new_handle();
      e.agreement = -1;
      e.gap = 0;
      enq_q.push_back(e);
    end
  endfunction

  // beats of one block-ack; error 1 puts ba_last on the header, 2 on an early beat, 3 leaves it off the last beat
  static function automatic void send_ba(int station, int tid, int ssn, int code, logic [1023:0] bitmap, int gap = 0, int error = 0,
                         int early = 0);
    beat_t b;
    int beats = 1 << code;
    b.data = {$urandom, $urandom, $urandom, $urandom};
    b.data[28:0] = {2'(code), 12'(ssn), 4'(tid), 11'(station)};
    b.last = error == 1;
    b.header = 1;
    b.gap = gap;
    ba_q.push_back(b);
    b.header = 0;
    if (error == 1)
      return;
    for (int k = 0; k < beats; k++) begin
      b.data = bitmap[128 * k +: 128];
      if (code == 0)
        b.data[127:64] = {$urandom, $urandom};
      b.gap = 0;
      b.last = (k == beats - 1 && error != 3) || (error == 2 && k == early);
      ba_q.push_back(b);
      if (error == 2 && k == early)
        return;
    end
    if (error == 3)
      for (int k = 0; k < 2; k++) begin
        b.data = {$urandom, $urandom, $urandom, $urandom};
        b.last = k == 1;
        ba_q.push_back(b);
      end
  endfunction

  static function automatic int code_bits(int code);
    return code == 0 ? 64 : 128 << code;
  endfunction

  // acknowledgements of sent MPDUs, and of SNs already passed, with the given chance
  static function automatic logic [1023:0] sent_bitmap(int a, int ssn, int code, int percent, int from = 0, int to = 4096);
    logic [1023:0] bitmap = '0;
    int sent = sn_offset(a_ntx[a], a_ws[a]);
    for (int i = 0; i < code_bits(code); i++) begin
      int sn = (ssn + i) & 4095;
      int o = sn_offset(sn, a_ws[a]);
      bit candidate = o < sent || (sn_offset(a_ws[a], sn) > 0 && sn_offset(a_ws[a], sn) <= 256);
      if (candidate && o >= from && o < to && $urandom_range(99, 0) < percent)
        bitmap[i] = 1;
    end
    return bitmap;
  endfunction

  static function automatic void ack(int a, int ssn, int code, logic [1023:0] bitmap, int gap = 0);
    send_ba(a_station[a], a_tid[a], ssn & 4095, code, bitmap, gap);
  endfunction

  static task automatic wait_drivers();
    longint start = cycle;
    while (ba_q.size() > 0 || enq_q.size() > 0) begin
      @(negedge clk_core);
      if (cycle - start > 50000) begin
        fail("drivers do not empty");
        return;
      end
    end
  endtask

  // no port activity, every check finished, every credit back
  static task automatic wait_quiet(int quiet = 40, int limit = 40000);
    longint start = cycle;
    longint last_activity = cycle;
    forever begin
      @(negedge clk_core);
      if (ba_q.size() > 0 || enq_q.size() > 0 || agg_valid || rel_valid || !all_settled()
          || (flight_q.size() > 0 && !credit_hold) || (sent_manual == 0 && built_q.size() > 0) || sent_q.size() > 0)
        last_activity = cycle;
      if (cycle - last_activity >= quiet)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("no quiet state within %0d cycles (%0d in flight, %0d checks open)", limit, flight_q.size(),
                       checks.size() - first_unsettled));
        return;
      end
    end
  endtask

  static task automatic wait_settled();
    longint start = cycle;
    while (!all_settled() || ba_q.size() > 0) begin
      @(negedge clk_core);
      if (cycle - start > 40000) begin
        fail("checks do not finish");
        return;
      end
    end
  endtask

  static task automatic wait_sent(int first, int count);
    longint start = cycle;
    forever begin
      bit done = 1;
      for (int a = first; a < first + count; a++)
        if (a_queued[a] != 0 || a_ntx[a] != a_nseq[a] || a_flight[a] != 0)
          done = 0;
      if (done)
        return;
      @(negedge clk_core);
      if (cycle - start > 60000) begin
        fail("MPDUs not offered");
        return;
      end
    end
  endtask

  static task automatic wait_flight(int count);
    longint start = cycle;
    while (flight_q.size() < count) begin
      @(negedge clk_core);
      if (cycle - start > 20000) begin
        fail($sformatf("credits not used: %0d in flight", flight_q.size()));
        return;
      end
    end
  endtask

  // the time base moves only when no enqueue is being timed and no check is running
  static task automatic set_time(int value);
    enq_pause = 1;
    while (enq_presenting || cycle - enq_last_cycle < 6)
      @(negedge clk_core);
    wait_settled();
    time_base = 10'(value);
    wait_cycles(2);
    enq_pause = 0;
  endtask

  // checks with no acknowledgement until the agreement holds nothing; the selector skips expired MPDUs one at a
  // time, and a skipped one leaves with the next check only
  static task automatic check_until_empty(int a);
    for (int k = 0; k < 4 && a_held[a] != 0; k++) begin
      ack(a, a_ws[a], 0, '0);
      wait_quiet();
    end
  endtask

  // enqueue up to count MPDUs that are certain to be accepted
  static function automatic void top_up(int a, int count);
    int room = 256 - sn_offset(a_nseq[a], a_reclaim[a]) - a_queued[a];
    if (count > room)
      count = room;
    if (count > 0)
      enqueue(a, count);
  endfunction

  // RANDOM TRAFFIC

  static task automatic traffic();
    traffic_running = 1;
    while (traffic_on) begin
      int candidates[$];
      for (int a = 0; a < AGREEMENTS; a++)
        if (traffic_mode[a] != 0 && a_state[a] == 1 && !a_race[a])
          candidates.push_back(a);
      if (candidates.size() > 0) begin
        int a = candidates[$urandom_range(candidates.size() - 1, 0)];
        int sent = sn_offset(a_ntx[a], a_ws[a]);
        if (traffic_mode[a] == 1 && ($urandom_range(99, 0) < 55 || sent == 0)) begin
          int count = $urandom_range(12, 1);
          if (room_state(a, a_queued[a] + count) == 0)
            enqueue(a, count);
        end else if (traffic_mode[a] == 2) begin
          if (sent != 0)
            ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
        end
        else begin
          int code = $urandom_range(1, 0);
          int ssn = a_ws[a] + $urandom_range(sent / 2 + 8, 0) - 8;
          ack(a, ssn, code, sent_bitmap(a, ssn, code, traffic_ack_percent));
        end
      end
      wait_cycles($urandom_range(traffic_gap_max, 4));
    end
    traffic_running = 0;
  endtask

  static task automatic traffic_start();
    traffic_on = 1;
    fork
      traffic();
    join_none
  endtask

  static task automatic traffic_stop();
    traffic_on = 0;
    while (traffic_running)
      @(negedge clk_core);
    wait_drivers();
  endtask

  // acknowledgements only, and no enqueue left for the agreement
  static task automatic calm(int a);
    longint start = cycle;
    traffic_mode[a] = 2;
    while (a_queued[a] != 0) begin
      @(negedge clk_core);
      if (cycle - start > 20000) begin
        fail($sformatf("enqueues for agreement %0d not taken", a));
        return;
      end
    end
    wait_cycles(40);
  endtask

  // START AND FINISH
  static task automatic bench_start(int grant = 16, bit hold_core = 0);
    credit_grant = grant;
    repeat (4) @(negedge clk_ring);
    #0.5 rst_ring_n = 1;
    repeat (4) @(negedge clk_ring);
    if (hold_core)
      return;
    core_release();
  endtask

  static task automatic core_release();
    longint start;
    @(negedge clk_core);
    #(core_period_ns * 0.1) rst_core_n = 1;
    start = cycle;
    while (burst_state != 2) begin
      @(negedge clk_core);
      if (cycle - start > 200) begin
        fail("no credit burst after the core reset");
        return;
      end
    end
  endtask

  static function automatic void flush_drivers();
    ba_q.delete();
    enq_q.delete();
    ba_taken = 0;
    enq_taken = 0;
    enq_presenting = 0;
    for (int a = 0; a < AGREEMENTS; a++)
      a_queued[a] = 0;
  endfunction

  static task automatic core_reset_assert();
    @(negedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 0;
    flush_drivers();
  endtask

  static task automatic teardown_all();
    for (int a = 0; a < AGREEMENTS; a++)
      if (a_state[a] == 1)
        agr_teardown(a);
    for (int a = 0; a < AGREEMENTS; a++)
      if (a_state[a] == 2)
        agr_wait_idle(a);
  endtask

  static task automatic bench_finish();
    longint start;
    int held = 0;
    traffic_stop();
    rel_mode = 0;
    credit_hold = 0;
    teardown_all();
    start = cycle;
    forever begin
      held = 0;
      for (int h = 1; h < HANDLES; h++)
        if (h_state[h] == H_HELD || h_state[h] == H_REFUSED || h_state[h] == H_RACING)
          held++;
      if (held == 0 || cycle - start > 2000)
        break;
      wait_cycles(100);
    end
    if (held != 0)
      fail($sformatf("%0d handles never released", held));
    wait_quiet(20);
    counters_compare();
    $display("%0d offers, %0d releases, %0d block-acks applied, %0d ring frames passed on, longest ring answer %0d cycles",
             offers_seen, releases_seen, checks.size(), ring_forwarded, ring_max_latency);
    if (retry_overlap != 0)
      $display("note: %0d retry offers left while a retry of the same agreement was in flight", retry_overlap);
    if (retry_wait != 0)
      $display("note: a retry-pending MPDU let new MPDUs of its agreement pass for up to %0d cycles", retry_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // from one scenario of a list to the next
  static task automatic between();
    traffic_stop();
    for (int a = 0; a < AGREEMENTS; a++)
      traffic_mode[a] = 0;
    rel_mode = 0;
    credit_hold = 0;
    credit_freeze = 1;
    check_order = 0;
    credit_delay_min = 2;
    credit_delay_max = 6;
    traffic_gap_max = 60;
    teardown_all();
    wait_quiet();
  endtask

  // 1. WORKLOAD: back-to-back full-window block-acks
  static task automatic test_workload();
    int group = 12;
    int rounds = 3;
    longint total = 0;
    int intervals = 0;
    real from_ns = 0;
    real to_ns = 0;
    watchdog_cycles = 150000;
    credit_delay_min = 1;
    credit_delay_max = 4;
    credit_freeze = 0;
    check_order = 1;
    bench_start();
    for (int a = 0; a < 2 * group; a++)
      agr_setup(a, 100 + a, a & 15, 256, 7, 1023, $urandom_range(4095, 0));
    for (int k = 0; k < 256; k++)
      for (int a = 0; a < group; a++)
        enqueue(a, 1);
    wait_sent(0, group);
    wait_quiet();

    for (int r = 1; r <= rounds; r++) begin
      int burst = (r % 2 == 1) ? 0 : group;
      int other = group - burst;
      longint done[$];
      longint start = cycle;
      if (r < rounds)
        for (int k = 0; k < 256; k++)
          for (int i = 0; i < group; i++)
            enqueue(other + i, 1);
      if (r == 1)
        from_ns = $realtime;
      window_check_id.delete();
      track_windows = 1;
      for (int i = 0; i < group; i++) begin
        logic [1023:0] bitmap = '0;
        bitmap[255:0] = '1;
        ack(burst + i, a_ws[burst + i], 1, bitmap);
      end
      forever begin
        bit complete = window_check_id.size() == group;
        if (complete)
          foreach (window_check_id[i])
            if (checks[window_check_id[i]].released != 256)
              complete = 0;
        if (complete)
          break;
        @(negedge clk_core);
        if (cycle - start > 20000) begin
          fail("full windows not released");
          break;
        end
      end
      track_windows = 0;
      foreach (window_check_id[i])
        done.push_back(checks[window_check_id[i]].last_release);
      done.sort();
      if (done.size() == group) begin
        total += done[group - 1] - done[0];
        intervals += group - 1;
      end
      to_ns = $realtime;
      if (r < rounds) begin
        wait_sent(other, group);
        wait_quiet();
      end
    end
    $display("workload: %0d windows of 256 in %0d bursts of %0d agreements, enqueues and offers running alongside",
             rounds * group, rounds, group);
    if (intervals > 0)
      $display("FIGURE window_cycles %0.2f", real'(total) / intervals);
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", to_ns);
  endtask

  // 2. BITMAP SIZES, START POSITIONS AND SEQUENCE WRAP
  static task automatic test_bitmaps();
    int start_sn [4] = '{4000, 4090, 3584, 4095};
    int seen [4][4];
    watchdog_cycles = 150000;
    credit_delay_min = 1;
    credit_delay_max = 8;
    bench_start();
    for (int a = 0; a < 4; a++)
      agr_setup(a, 200 + a, 3, 256, 14, 1023, start_sn[a]);
    for (int i = 0; i < 64; i++) begin
      int a = i % 4;
      int code = (i / 4) % 4;
      int bits = code_bits(code);
      int position = (i / 16 + i) % 4;
      int sent;
      int ssn;
      int density = i % 8 == 7 ? 0 : $urandom_range(100, 20);
      logic [1023:0] bitmap = '0;
      top_up(a, $urandom_range(120, 30));
      wait_quiet();
      sent = sn_offset(a_ntx[a], a_ws[a]);
      case (position)
        0: ssn = a_ws[a] - $urandom_range(bits + 16, 1);
        1: ssn = a_ws[a] + $urandom_range(sent > 0 ? sent - 1 : 0, 0);
        2: ssn = a_ws[a] + 256 + $urandom_range(1500, 0);
        default: ssn = a_ntx[a] + $urandom_range(255 - sent, 0);
      endcase
      for (int b = 0; b < bits; b++)
        bitmap[b] = $urandom_range(99, 0) < density;
      ack(a, ssn, code, bitmap);
      seen[code][position]++;
    end
    wait_quiet();
    for (int code = 0; code < 4; code++)
      $display("bitmaps: %0d bits: %0d before, %0d inside, %0d beyond the window, %0d beyond next transmit",
               code_bits(code), seen[code][0], seen[code][1], seen[code][2], seen[code][3]);

    // Full windows acknowledged with the window start at the last SN of each group of eight, so that every slot
    // just below the start, modulo 128, is acknowledged once in the upper half of a window.
    agr_setup(4, 204, 3, 256, 14, 1023, 7);
    for (int g = 0; g < 16; g++) begin
      logic [1023:0] bitmap = '0;
      int step = sn_offset(8 * g + 7, a_ws[4]) & 127;
      if (step != 0) begin
        top_up(4, step);
        wait_quiet();
        for (int b = 0; b < step; b++)
          bitmap[b] = 1;
        ack(4, a_ws[4], 1, bitmap);
        wait_quiet();
      end
      top_up(4, 256);
      wait_quiet();
      bitmap = '0;
      bitmap[255:0] = '1;
      ack(4, a_ws[4], 1, bitmap);
      wait_quiet();
    end
    if (a_held[4] != 0)
      fail($sformatf("agreement 4 holds %0d MPDUs after its full windows were acknowledged", a_held[4]));
    $display("bitmaps: 16 full windows acknowledged, window start at SN 8g + 7 modulo 128");
  endtask

  // 3. BLOCK-ACKS FOR ONE AGREEMENT CLOSE TOGETHER
  static task automatic test_same_agreement();
    int two = 0;
    int four = 0;
    int runs = 0;
    int overlaps = 0;
    int drops = 0;
    int walks = 0;
    watchdog_cycles = 150000;
    bench_start();
    for (int a = 0; a < 4; a++)
      agr_setup(a, 300 + a, 5, 256, 1, 1023, $urandom_range(4095, 0));
    for (int i = 0; i < 16; i++) begin
      int a = i % 4;
      int ws;
      top_up(a, 256);
      wait_quiet();
      ws = a_ws[a];
      case (i % 4)
        0: begin
          // three block-acks, the second two cycles and the third four cycles after the one before
          int first = ba_log.size();
          ack(a, ws, 0, sent_bitmap(a, ws, 0, 50));
          ack(a, ws + 32, 0, sent_bitmap(a, ws + 32, 0, 50));
          ack(a, ws + 16, 0, sent_bitmap(a, ws + 16, 0, 60), 2);
          wait_drivers();
          wait_cycles(2);
          if (ba_log.size() == first + 3) begin
            if (ba_log[first + 1] - ba_log[first] == 2)
              two++;
            if (ba_log[first + 2] - ba_log[first + 1] == 4)
              four++;
          end
          runs++;
        end
        1: begin
          // the second block-ack arrives while the first one's walk runs
          ack(a, ws, 1, sent_bitmap(a, ws, 1, 50, 200, 256));
          ack(a, ws, 1, sent_bitmap(a, ws, 1, 60, 0, 200), $urandom_range(16, 4));
          overlaps++;
        end
        3: begin
          // failures charged while a check with no acknowledgement walks the same MPDUs
          logic [1023:0] bitmap = '0;
          bitmap[63] = 1;
          ack(a, ws, 1, '0);
          ack(a, ws, 0, bitmap, $urandom_range(2, 0));
          walks++;
        end
        default: begin
          // the first block-ack drops at the retry limit what the second acknowledges
          logic [1023:0] bitmap;
          ack(a, ws, 1, sent_bitmap(a, ws, 1, 100, 64, 128));
          wait_quiet();
          bitmap = '0;
          for (int b = 100; b < 128; b++)
            bitmap[b] = 1;
          ack(a, ws, 1, bitmap);
          ack(a, ws, 0, sent_bitmap(a, ws, 0, 100, 0, 64));
          drops++;
        end
      endcase
      wait_quiet();
    end
    $display("same agreement: %0d runs of three block-acks (%0d at 2 cycles, %0d at 4), %0d during a walk, %0d after a drop, %0d failures during a lifetime walk",
             runs, two, four, overlaps, drops, walks);
    if (two == 0 || four == 0)
      fail("block-acks for one agreement could not follow 2 and 4 cycles apart");

    // A block-ack 2 or 4 cycles behind an empty one acknowledges up to four SNs past next transmit, which are held
    // but not yet sent and must be left alone. A window of 37 brings next transmit to every value modulo 16.
    agr_setup(4, 304, 5, 37, 1, 1023, $urandom_range(4095, 0));
    two = 0;
    four = 0;
    for (int n = 0; n < 32; n++) begin
      int first = ba_log.size();
      logic [1023:0] bitmap = '0;
      enqueue(4, 41 - a_held[4]);
      wait_quiet();
      if (sn_offset(a_ntx[4], a_ws[4]) != 37 || a_held[4] != 41)
        fail($sformatf("agreement 4 window not full with four MPDUs waiting (%0d sent, %0d held)",
                       sn_offset(a_ntx[4], a_ws[4]), a_held[4]));
      for (int b = 0; b < 41; b++)
        bitmap[b] = 1;
      ack(4, a_ws[4], 0, '0);
      ack(4, a_ws[4], 0, bitmap, 2 * (n % 2));
      wait_drivers();
      wait_cycles(2);
      if (ba_log.size() == first + 2) begin
        if (ba_log[first + 1] - ba_log[first] == 2)
          two++;
        if (ba_log[first + 1] - ba_log[first] == 4)
          four++;
      end
      wait_quiet();
    end
    $display("same agreement: 32 block-acks reaching past next transmit, %0d at 2 cycles and %0d at 4 behind the one before",
             two, four);
    if (two == 0 || four == 0)
      fail("block-acks past next transmit could not follow 2 and 4 cycles apart");
  endtask

  // 4. LIFETIME AND RETRY LIMITS
  static task automatic test_retries();
    logic [1023:0] bitmap;
    int silent_before;
    int aged = 0;
    watchdog_cycles = 150000;
    credit_delay_min = 1;
    credit_delay_max = 6;
    bench_start();

    // lifetime of sent MPDUs, with and without a failure
    agr_setup(10, 410, 1, 256, 5, 100, 50);
    enqueue(10, 40);
    wait_quiet();
    set_time(60);
    bitmap = '0;
    for (int b = 0; b < 10; b++)
      bitmap[b] = 1;
    bitmap[19] = 1;
    ack(10, 50, 0, bitmap);
    wait_quiet();
    set_time(130);
    enqueue(10, 10);
    wait_quiet();
    ack(10, a_ws[10], 0, '0);
    wait_quiet();
    for (int s = 0; s < SLOTS; s++)
      if (m_held[10][s] && sn_offset(m_sn[10][s], 50) < 40)
        fail($sformatf("agreement 10 SN %0d still held past its lifetime", m_sn[10][s]));
    $display("retries: lifetime of sent MPDUs checked (agreement 10)");

    // A failure of an MPDU past its lifetime releases it with reason lifetime. The empty block-ack first keeps the
    // agreement from a lifetime op until the failing one has arrived.
    agr_setup(19, 419, 1, 256, 3, 100, 600);
    enqueue(19, 8);
    wait_quiet();
    ack(19, 600, 0, '0);
    wait_quiet();
    set_time(time_base + 150);
    bitmap = '0;
    bitmap[7] = 1;
    ack(19, 600, 0, bitmap);
    wait_quiet();
    if (a_held[19] != 0)
      fail($sformatf("agreement 19 holds %0d MPDUs after their failures past the lifetime", a_held[19]));
    $display("retries: failures past the lifetime released as lifetime (agreement 19)");

    // a new MPDU past its lifetime is never offered
    agr_setup(12, 412, 1, 256, 3, 1023, 700);
    agr_setup(11, 411, 1, 256, 3, 50, 1000);
    credit_hold = 1;
    enqueue(12, 40);
    wait_flight(credits_granted);
    set_time(200);
    enqueue(11, 8);
    wait_drivers();
    set_time(300);
    enqueue(11, 4);
    wait_drivers();
    credit_hold = 0;
    wait_quiet();
    bitmap = '0;
    for (int b = 8; b < 12; b++)
      bitmap[b] = 1;
    ack(11, 1000, 0, bitmap);
    wait_quiet();
    check_until_empty(11);
    if (a_held[11] != 0)
      fail($sformatf("agreement 11 holds %0d MPDUs after its expired MPDUs were checked", a_held[11]));
    $display("retries: expired MPDUs skipped by the selector and released (agreement 11)");

    // A lifetime of 300 has bit 8 set and new MPDUs aged 100 are still live, so every one of them must be offered.
    agr_setup(20, 420, 1, 256, 3, 300, 1500);
    credit_hold = 1;
    enqueue(12, 24);
    wait_flight(credits_granted);
    enqueue(20, 12);
    wait_drivers();
    set_time(time_base + 100);
    credit_hold = 0;
    wait_quiet();
    if (a_ntx[20] != a_nseq[20])
      fail($sformatf("agreement 20 offered %0d of 12 new MPDUs aged 100 with a lifetime of 300",
                     sn_offset(a_ntx[20], 1500)));
    ack(20, 1500, 0, sent_bitmap(20, 1500, 0, 100));
    wait_quiet();
    if (a_held[20] != 0)
      fail($sformatf("agreement 20 holds %0d MPDUs after they were acknowledged", a_held[20]));
    $display("retries: new MPDUs aged 100 with a lifetime of 300 offered, not skipped (agreement 20)");

    // retry limit 2, then 0
    agr_setup(13, 413, 2, 256, 2, 1023, 4090);
    agr_setup(14, 414, 2, 256, 0, 1023, 4093);
    enqueue(13, 8);
    enqueue(14, 4);
    wait_quiet();
    for (int round = 0; round < 3; round++) begin
      bitmap = '0;
      bitmap[7] = 1;
      ack(13, 4090, 0, bitmap);
      if (round == 0) begin
        bitmap = '0;
        bitmap[3] = 1;
        ack(14, 4093, 0, bitmap);
      end
      wait_quiet();
    end
    if (a_held[13] != 0 || a_held[14] != 0)
      fail("MPDUs past the retry limit still held");
    $display("retries: retry limits 2 and 0 reached (agreements 13 and 14)");

    // the highest retry limit, reached after fifteen retries of one MPDU
    agr_setup(9, 409, 2, 256, 15, 1023, 100);
    enqueue(9, 2);
    wait_quiet();
    for (int round = 0; round < 16; round++) begin
      bitmap = '0;
      bitmap[1] = 1;
      ack(9, 100, 0, bitmap);
      wait_quiet();
    end
    if (a_held[9] != 0)
      fail("MPDU past the retry limit of 15 still held");
    $display("retries: retry limit 15 reached (agreement 9)");

    // offers ahead of the block-ack, and repeated block-acks before a retry
    agr_setup(15, 415, 3, 256, 3, 1023, 0);
    enqueue(15, 64);
    wait_quiet();
    credit_hold = 1;
    enqueue(15, 32);
    wait_flight(credits_granted);
    bitmap = '0;
    for (int b = 0; b < 64; b++)
      bitmap[b] = b < 32 || b >= 40;
    ack(15, 0, 1, bitmap);
    wait_cycles(100);
    for (int k = 0; k < 3; k++) begin
      bitmap = '0;
      for (int b = 8; b < 32; b++)
        bitmap[b] = 1;
      ack(15, 32, 1, bitmap);
      wait_cycles($urandom_range(40, 2));
    end
    bitmap = '0;
    for (int b = 32; b < 39; b++)
      bitmap[b] = 1;
    ack(15, 32, 1, bitmap);
    wait_cycles(100);
    for (int s = 32; s < 40; s++)
      if (m_retries[15][s] != 1)
        fail($sformatf("agreement 15 SN %0d charged %0d failures before its retry", s, m_retries[15][s]));
    credit_hold = 0;
    wait_quiet();
    ack(15, a_ws[15], 1, sent_bitmap(15, a_ws[15], 1, 100));
    wait_quiet();
    $display("retries: offers ahead of the block-ack and repeated block-acks charged once (agreement 15)");

    // a full window of 8 acknowledged in flight stays until its credits return
    agr_setup(18, 418, 5, 8, 3, 1023, 500);
    credit_hold = 1;
    enqueue(18, 16);
    for (int k = 0; k < 2000 && a_flight[18] < 8; k++)
      @(negedge clk_core);
    wait_cycles(20);
    bitmap = '0;
    for (int b = 0; b < 8; b++)
      bitmap[b] = 1;
    ack(18, 500, 0, bitmap);
    wait_cycles(300);
    credit_hold = 0;
    wait_quiet();

    // the window start held by its own retry in flight
    top_up(18, 8);
    wait_quiet();
    credit_hold = 1;
    bitmap = '0;
    for (int b = 1; b < 8; b++)
      bitmap[b] = 1;
    ack(18, 508, 0, bitmap);
    for (int k = 0; k < 2000 && a_retry_flight[18] == 0; k++)
      @(negedge clk_core);
    if (a_retry_flight[18] == 0)
      fail("agreement 18 SN 508 not retried");
    wait_cycles(200);
    credit_hold = 0;
    wait_quiet();
    ack(18, a_ws[18], 0, sent_bitmap(18, a_ws[18], 0, 100));
    wait_quiet();
    $display("retries: window of 8 held while its MPDUs are acknowledged in flight, and while its first is retried (agreement 18)");

    // several retries of one agreement
    agr_setup(16, 416, 3, 256, 5, 1023, 2000);
    enqueue(16, 40);
    wait_quiet();
    bitmap = '0;
    bitmap[39] = 1;
    ack(16, 2000, 0, bitmap);
    wait_quiet();
    ack(16, 2000, 0, sent_bitmap(16, 2000, 0, 100));
    wait_quiet();
    $display("retries: 39 retries of one agreement offered in SN order, once each (agreement 16)");

    // a silent station ages out
    agr_setup(17, 417, 4, 256, 3, 200, 3000);
    enqueue(17, 40);
    wait_quiet();
    bitmap = '0;
    for (int b = 0; b < 20; b++)
      bitmap[b] = 1;
    ack(17, 3000, 0, bitmap);
    wait_quiet();
    set_time(time_base + 300);
    silent_before = a_held[17];
    wait_cycles(3000);
    aged = silent_before - a_held[17];
    // Lifetime ops age a quiet agreement once in every 1024 cycles, so 3000 cycles leave room for two turns.
    if (aged != silent_before)
      fail($sformatf("silent agreement 17 aged %0d of %0d expired MPDUs in 3000 cycles without a block-ack", aged,
                     silent_before));
    check_until_empty(17);
    if (a_held[17] != 0)
      fail($sformatf("silent agreement 17 still holds %0d expired MPDUs after a check", a_held[17]));
    $display("retries: silent station, %0d of %0d expired MPDUs released with no block-ack, the rest by the next",
             aged, silent_before);
  endtask

  // 5. AGREEMENT SET-UP AND TEAR-DOWN UNDER TRAFFIC
  static task automatic test_agreements();
    logic [31:0] window;
    logic [31:0] queue_word;
    watchdog_cycles = 200000;
    bench_start();
    for (int a = 0; a < 6; a++) begin
      agr_setup(a, 500 + a, a, a == 5 ? 64 : 256, 3, 1023, $urandom_range(4095, 0));
      traffic_mode[a] = 1;
    end
    rel_mode = 1;
    rel_percent = 80;
    traffic_start();
    wait_cycles(1500);

    agr_setup(6, 506, 6, 128, 3, 1023, $urandom_range(4095, 0));
    traffic_mode[6] = 1;
    agr_setup(7, 507, 7, 256, 3, 1023, $urandom_range(4095, 0));
    traffic_mode[7] = 1;
    wait_cycles(1000);
    $display("agreements: 2 set up under traffic");

    // tear-down with offers in flight
    calm(2);
    enqueue(2, 20);
    while (a_flight[2] == 0)
      @(negedge clk_core);
    credit_hold = 1;
    wait_flight(credits_granted);
    agr_teardown(2);
    agr_read(2, window, queue_word);
    if (window[25:24] != 2)
      fail($sformatf("agreement 2 in state %0d while credits of its offers are held", window[25:24]));
    agr_setup(2, 520, 2, 256, 3, 1023, 0, 1);
    agr_setup(8, 502, 2, 256, 3, 1023, 100, 0);
    traffic_mode[8] = 1;
    credit_hold = 0;
    agr_wait_idle(2);
    traffic_mode[2] = 0;
    agr_setup(2, 520, 2, 256, 3, 1023, $urandom_range(4095, 0));
    traffic_mode[2] = 1;
    $display("agreements: tear-down with offers in flight, index refused until idle, station reused at once");

    // tear-down with checks queued behind a held release port
    calm(3);
    rel_mode = 2;
    ack(3, a_ws[3], 1, sent_bitmap(3, a_ws[3], 1, 100));
    wait_cycles(300);
    agr_teardown(3);
    wait_cycles(200);
    rel_mode = 1;
    agr_wait_idle(3);
    traffic_mode[3] = 0;
    $display("agreements: tear-down with checks queued behind the release port");

    // enqueues and block-acks meeting the tear-down; no credit is free, so nothing racing is offered
    calm(4);
    credit_hold = 1;
    wait_flight(credits_granted);
    enqueue(4, 30, 1);
    ack(4, a_ws[4], 1, sent_bitmap(4, a_ws[4], 1, 100), 40);
    agr_teardown(4);
    credit_hold = 0;
    agr_wait_idle(4);
    traffic_mode[4] = 0;
    agr_setup(4, 530, 4, 256, 3, 1023, $urandom_range(4095, 0));
    traffic_mode[4] = 1;
    $display("agreements: enqueues and block-acks meeting a tear-down");

    // window size changed under traffic
    agr_params(5, 8, 3, 1023);
    wait_cycles(800);
    agr_params(5, 200, 3, 1023);
    wait_cycles(800);
    traffic_stop();
    $display("agreements: window size of agreement 5 changed under traffic");

    teardown_all();
    all_indexes();
  endtask

  // EVERY AGREEMENT INDEX
  static task automatic all_indexes();
    logic [1023:0] bitmap;
    for (int a = 0; a < AGREEMENTS; a++)
      agr_setup(a, 1300 + a, a & 15, 256, 3, 500, (64 * a + 7) & 4095);
    $display("agreements: all 64 indexes set up");

    // One agreement eligible at a time, at position 1 of its group of four, so that the round-robin search must not
    // land on a neighbour that has nothing to send. Each group comes twice, ahead of the pointer and behind it.
    for (int q = 0; q < AGREEMENTS / 4; q++)
      for (int k = 0; k < 2; k++) begin
        enqueue(4 * q + 1, 1);
        wait_sent(4 * q + 1, 1);
      end
    $display("agreements: offers of a lone eligible agreement at position 1 of each group of four");

    // retries of every agreement wait behind held credits while the window ops of the others pass
    for (int a = 0; a < AGREEMENTS; a++)
      enqueue(a, 4);
    wait_sent(0, AGREEMENTS);
    credit_hold = 1;
    enqueue(0, 16);
    wait_flight(credits_granted);
    bitmap = '0;
    bitmap[1] = 1;
    bitmap[3] = 1;
    for (int a = 0; a < AGREEMENTS; a++)
      ack(a, a_ws[a], 0, bitmap);
    wait_settled();
    credit_hold = 0;
    wait_quiet();
    for (int a = 0; a < AGREEMENTS; a++)
      ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_quiet();
    $display("agreements: retries of all 64 agreements held back by the credits, then offered and acknowledged");

    // Every silent agreement ages out without a block-ack. Lifetime ops take the quiet agreements in turn, each once
    // in 1024 cycles, so 3000 cycles leave room for two turns.
    begin
      longint start;
      int left;
      for (int a = 0; a < AGREEMENTS; a++)
        enqueue(a, 2);
      wait_sent(0, AGREEMENTS);
      set_time(time_base + 600);
      start = cycle;
      do begin
        wait_cycles(16);
        left = 0;
        for (int a = 0; a < AGREEMENTS; a++)
          left += a_held[a];
      end while (left != 0 && cycle - start < 3000);
      if (left != 0)
        fail($sformatf("%0d expired MPDUs of silent agreements still held after 3000 cycles", left));
      $display("agreements: 64 silent agreements aged out in %0d cycles", cycle - start);
    end

    // A block-ack of agreement 5 waits for a walk context while the release port holds the walks of 2 to 4. The
    // agreement is torn down meanwhile, and its flush, which has waited long enough to go first, overtakes the
    // block-ack.
    for (int a = 2; a < 5; a++)
      enqueue(a, 48);
    enqueue(5, 4);
    wait_quiet();
    rel_mode = 2;
    for (int a = 2; a < 5; a++)
      ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_cycles(100);
    ack(5, a_ws[5], 0, sent_bitmap(5, a_ws[5], 0, 100));
    wait_cycles(20);
    agr_teardown(5);
    wait_cycles(40);
    rel_mode = 0;
    agr_wait_idle(5);
    wait_quiet();
    $display("agreements: tear-down overtaking a block-ack that waited for a walk context");

    // a tear-down finishes while another agreement keeps every credit
    enqueue(62, 3);
    wait_sent(62, 1);
    credit_hold = 1;
    enqueue(1, 16);
    wait_flight(credits_granted);
    agr_teardown(62);
    agr_wait_idle(62);
    credit_hold = 0;
    wait_quiet();
    $display("agreements: tear-down flushed while the credits of another agreement were held");
  endtask

  // 6. MISSES, REFUSALS AND MISPLACED BA_LAST
  static task automatic test_refusals();
    logic [1023:0] bitmap;
    watchdog_cycles = 100000;
    bench_start();
    agr_setup(20, 600, 1, 256, 3, 1023, 100);
    enqueue_miss(999, 9, 5);
    send_ba(999, 9, 0, 1, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    wait_quiet();
    $display("refusals: enqueue and block-ack with no agreement");

    enqueue(20, 256);
    wait_quiet();
    enqueue(20, 3);
    wait_quiet();
    ack(20, 100, 0, sent_bitmap(20, 100, 0, 100, 0, 32));
    wait_quiet();
    enqueue(20, 32);
    wait_quiet();
    if (a_held[20] != 256)
      fail($sformatf("agreement 20 holds %0d, expected 256", a_held[20]));
    $display("refusals: full agreement of 256 refused, and accepted again after its check");

    bitmap = '1;
    send_ba(600, 1, a_ws[20], 1, bitmap, 0, 1);
    send_ba(600, 1, a_ws[20], 2, bitmap, 0, 2, 1);
    send_ba(600, 1, a_ws[20], 3, bitmap, 0, 2, 5);
    send_ba(600, 1, a_ws[20], 1, bitmap, 0, 3);
    send_ba(600, 1, a_ws[20], 0, bitmap, 0, 3);
    send_ba(600, 1, a_ws[20], 3, bitmap, 0, 3);
    ack(20, a_ws[20], 0, sent_bitmap(20, a_ws[20], 0, 100, 0, 16));
    wait_quiet();
    $display("refusals: six block-acks with a misplaced ba_last discarded, the next one applied");

    agr_teardown(20);
    agr_wait_idle(20);
    send_ba(600, 1, 0, 0, '1);
    enqueue_miss(600, 1, 2);
    wait_quiet();
    $display("refusals: block-ack and enqueue for a torn-down agreement");
  endtask

  // 7. RELEASE BACK-PRESSURE AND CREDITS
  static task automatic test_backpressure();
    logic [1023:0] bitmap;
    int enq_low = 0;
    int ba_low = 0;
    watchdog_cycles = 150000;
    bench_start(17);
    credits_compare();
    credit_stray = 1;
    wait_cycles(10);
    $display("backpressure: 17-pulse burst and a stray pulse counted");

    for (int a = 0; a < 3; a++)
      agr_setup(a, 700 + a, 1, 256, 3, 1023, $urandom_range(4095, 0));
    agr_setup(3, 703, 1, 256, 3, 150, 4000);
    for (int a = 0; a < 3; a++)
      enqueue(a, 200);
    wait_quiet();

    rel_mode = 2;
    for (int a = 0; a < 3; a++)
      ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    for (int a = 0; a < 3; a++)
      enqueue(a, 40);
    for (int k = 0; k < 3000; k++) begin
      @(negedge clk_core);
      if (!enq_ready && enq_valid)
        enq_low++;
      if (!ba_ready)
        ba_low++;
      if (k == 1500)
        for (int a = 0; a < 3; a++)
          ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 60));
    end
    rel_mode = 0;
    wait_quiet();
    $display("backpressure: release port held for 3000 cycles (enq_ready low %0d cycles, ba_ready low %0d)", enq_low,
             ba_low);

    rel_mode = 3;
    for (int a = 0; a < 3; a++)
      traffic_mode[a] = 1;
    traffic_start();
    wait_cycles(5000);
    traffic_stop();
    for (int a = 0; a < 3; a++)
      traffic_mode[a] = 0;
    rel_mode = 0;
    wait_quiet();
    $display("backpressure: long random stretches of rel_ready under traffic");

    // acknowledged and expired MPDUs stay until their credits return
    credit_hold = 1;
    enqueue(3, 40);
    wait_flight(credits_granted);
    wait_drivers();
    credits_compare();
    bitmap = '0;
    for (int b = 0; b < 8; b++)
      bitmap[b] = 1;
    ack(3, 4000, 0, bitmap);
    set_time(time_base + 200);
    ack(3, 4000, 0, '0);
    wait_cycles(500);
    credit_hold = 0;
    wait_quiet();
    check_until_empty(3);
    if (a_held[3] != 0)
      fail($sformatf("agreement 3 holds %0d MPDUs after its credits returned", a_held[3]));
    $display("backpressure: acknowledged and expired MPDUs in flight released only after their credits");

    // acknowledged again while the credits of an acknowledged flight return
    begin
      int ws;

      // The random traffic can leave an MPDU at agreement 0's window start that no block-ack covered, with the
      // window spanning 256 SNs, and the enqueues below would then wait for room for good.
      ack(0, a_ws[0], 1, sent_bitmap(0, a_ws[0], 1, 100));
      wait_quiet();

      credit_hold = 1;
      enqueue(0, 16);
      wait_flight(credits_granted);
      wait_drivers();
      ws = a_ws[0];
      bitmap = sent_bitmap(0, ws, 0, 100);
      ack(0, ws, 0, bitmap);
      wait_cycles(60);
      rel_mode = 2;
      credit_hold = 0;
      wait_cycles(40);
      for (int k = 0; k < 3; k++) begin
        ack(0, ws, 0, bitmap);
        wait_cycles(20);
      end
      wait_cycles(100);
      rel_mode = 0;
      wait_quiet();
    end
    $display("backpressure: acknowledgements repeated while late releases leave");
  endtask

  // 8. REGISTER RING
  static task automatic test_ring();
    int ro [5] = '{R_ID, R_RING_STATUS, R_AGR_WINDOW, R_AGR_QUEUE, R_CREDITS};
    int unlisted [10] = '{'h00C, 'h0FC, 'h001, 'h006, 'h102, 'h158, 'h1FC, 'h200, 'h8000, 'hFFFC};
    int tag;
    int tag2;
    int status;
    logic [31:0] value;
    watchdog_cycles = 200000;
    bench_start(16, 1);

    // core held in reset
    reg_expect(R_ID, 32'h4241_0001);
    reg_expect(R_SCRATCH, 0);
    reg_expect(R_RING_STATUS, 1);
    reg_status(0, R_CMD_STATION, 0, ST_RESET);
    reg_status(1, R_CMD_PARAMS, 5, ST_RESET);
    reg_status(0, R_COUNTERS + 4 * REL_FLUSHED, 0, ST_RESET);
    core_release();
    for (int i = 0; i < 10; i++) begin
      reg_read(R_RING_STATUS, value);
      if (value == 0)
        break;
    end
    if (value != 0)
      fail($sformatf("RING_STATUS reads %h with the core running", value));
    $display("ring: core registers answer status 1 while the core is in reset");

    // reset values
    reg_expect(R_CMD_STATION, 0);
    reg_expect(R_CMD_PARAMS, 0);
    reg_expect(R_CMD_SSN, 0);
    reg_expect(R_CMD, 0);
    reg_expect(R_AGR_SELECT, 0);
    reg_expect(R_AGR_WINDOW, 0);
    reg_expect(R_AGR_QUEUE, 0);
    credits_compare();
    for (int c = 0; c < COUNTERS; c++)
      reg_expect(R_COUNTERS + 4 * c, 0);

    // read and write masks
    reg_write(R_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(R_SCRATCH, 32'hFFFF_FFFF);
    reg_write(R_SCRATCH, 32'h1234_5678);
    reg_expect(R_SCRATCH, 32'h1234_5678);
    reg_write(R_CMD_STATION, 32'hFFFF_FFFF);
    reg_expect(R_CMD_STATION, 32'h0000_7FFF);
    reg_write(R_CMD_PARAMS, 32'hFFFF_FFFF);
    reg_expect(R_CMD_PARAMS, 32'h007F_FFFF);
    reg_write(R_CMD_SSN, 32'hFFFF_FFFF);
    reg_expect(R_CMD_SSN, 32'h0000_0FFF);
    reg_write(R_AGR_SELECT, 32'hFFFF_FFFF);
    reg_expect(R_AGR_SELECT, 32'h0000_003F);
    reg_write(R_CMD_STATION, 0);
    reg_write(R_CMD_PARAMS, 0);
    reg_write(R_CMD_SSN, 0);
    shadow_station = 0;
    shadow_params = 0;
    shadow_ssn = 0;
    reg_write(R_CMD, 5 << 8);
    reg_write(R_AGR_SELECT, 5);
    reg_expect(R_AGR_WINDOW, 0);

    // read-only and unlisted addresses
    foreach (ro[i]) begin
      reg_read(ro[i], value);
      reg_status(1, ro[i], ~value, ST_NO_REGISTER);
      reg_expect(ro[i], value);
    end
    for (int c = 0; c < COUNTERS; c++)
      reg_status(1, R_COUNTERS + 4 * c, 32'hFFFF_FFFF, ST_NO_REGISTER);
    foreach (unlisted[i]) begin
      reg_status(0, unlisted[i], 0, ST_NO_REGISTER);
      reg_status(1, unlisted[i], 32'hFFFF_FFFF, ST_NO_REGISTER);
    end
    $display("ring: reset values, masks, %0d read-only and %0d unlisted addresses", 5 + COUNTERS, 10);

    // command results
    agr_setup(5, 700, 1, 256, 3, 1023, 77, 0);
    agr_setup(5, 701, 1, 256, 3, 1023, 77, 1);
    agr_setup(6, 700, 1, 256, 3, 1023, 77, 2);
    agr_setup(6, 702, 1, 0, 3, 1023, 77, 3);
    agr_setup(6, 702, 1, 257, 3, 1023, 77, 3);
    agr_params(6, 100, 3, 1023, 4);
    agr_params(5, 0, 3, 1023, 3);
    agr_params(5, 300, 3, 1023, 3);
    agr_params(5, 256, 4, 1000, 0);
    agr_teardown(7, 4);
    $display("ring: command results 0 to 4");

    // a request while another is answered
    tag = ring_send(0, R_CMD_SSN, 0, 0, 0);
    tag2 = ring_send(1, R_CMD, (9 << 8) | 1, 0, 0);
    ring_wait(tag2, status, value);
    if (status != ST_BUSY)
      fail($sformatf("second request answered with status %0d, expected 3", status));
    ring_wait(tag, status, value);
    reg_write(R_AGR_SELECT, 9);
    reg_read(R_AGR_WINDOW, value);
    if (value[25:24] != 0)
      fail("command refused as busy was executed");
    $display("ring: busy answer in the request's own slot, command not executed");

    // frames for other nodes and responses pass through
    for (int i = 0; i < 40; i++) begin
      ring_tx_t f;
      f.valid = 1;
      f.gap = $urandom_range(2, 0);
      f.data = {$urandom, $urandom};
      f.data[55:54] = f.data[63] ? f.data[55:54] : 2'd0;
      if (!f.data[63] && f.data[61:56] == 0)
        f.data[61:56] = 1;
      ring_q.push_back(f);
    end
    while (ring_q.size() > 0)
      @(negedge clk_ring);
    repeat (4) @(negedge clk_ring);

    // the answer waits for the first empty slot
    tag = ring_send(0, R_COUNTERS, 0, 0, 0);
    for (int i = 0; i < 40; i++) begin
      ring_tx_t f;
      f.valid = 1;
      f.gap = 0;
      f.data = ring_frame($urandom_range(1, 0), 0, $urandom_range(63, 1), 0, $urandom_range(63, 0), 'h444, $urandom);
      ring_q.push_back(f);
    end
    ring_wait(tag, status, value);
    if (ring_answer_cycle[tag] - ring_take_cycle[tag] != 42)
      fail($sformatf("answer %0d cycles after its request, expected in the first empty slot at 42",
                     ring_answer_cycle[tag] - ring_take_cycle[tag]));
    $display("ring: hop counts, pass-through of requests and responses, answer in the first empty slot");

    // window, queue_word, credits and counters after traffic
    enqueue(5, 30);
    wait_quiet();
    ack(5, 77, 0, sent_bitmap(5, 77, 0, 100, 0, 10));
    wait_quiet();
    agr_compare(5);
    credits_compare();
    counters_compare();
    $display("ring: AGR_WINDOW, AGR_QUEUE, CREDITS and counters read back");
  endtask

  // 9. CORE RESET ALONE IN MID-TRAFFIC
  static task automatic test_core_reset();
    int lost = 0;
    logic [31:0] window;
    logic [31:0] queue_word;
    logic [1023:0] bitmap;
    watchdog_cycles = 150000;
    bench_start();
    for (int a = 0; a < 4; a++) begin
      agr_setup(a, 800 + a, 2, 256, 3, 1023, $urandom_range(4095, 0));
      traffic_mode[a] = 1;
    end
    rel_mode = 1;
    rel_percent = 40;
    traffic_start();
    wait_cycles(2000);
    credit_hold = 1;
    wait_cycles(100);
    traffic_on = 0;
    while (traffic_running)
      @(negedge clk_core);

    for (int h = 1; h < HANDLES; h++)
      if (h_state[h] == H_HELD)
        lost++;
    core_reset_assert();
    credit_hold = 0;
    flush_pulses = 1;
    credit_grant = 12;
    enqueue_miss(800, 2, 1);
    bitmap = '1;
    send_ba(801, 2, 0, 0, bitmap);
    reg_status(0, R_COUNTERS + 4 * BA_ACCEPTED, 0, ST_RESET);
    reg_expect(R_RING_STATUS, 1);
    wait_cycles(20);
    flush_pulses = 0;
    core_release();
    wait_drivers();
    wait_quiet();
    credits_compare();
    counters_compare();
    for (int a = 0; a < 4; a++) begin
      agr_read(a, window, queue_word);
      if (window[25:24] != 0)
        fail($sformatf("agreement %0d in state %0d after a core reset", a, window[25:24]));
    end
    $display("core reset: %0d held MPDUs lost, outputs quiet at once, credits granted again, first beats taken", lost);

    for (int a = 0; a < 4; a++) begin
      agr_setup(a, 810 + a, 2, 256, 3, 1023, $urandom_range(4095, 0));
      traffic_mode[a] = 1;
    end
    rel_mode = 0;
    traffic_start();
    wait_cycles(2000);
    traffic_stop();
    $display("core reset: traffic after the reset");

    // A register write that meets a core reset is refused with status 1 or done before the reset, so the register
    // reads its reset value afterwards. The reset comes later at each try, across the crossing of the write.
    traffic_stop();
    begin
      int done [2] = '{0, 0};
      for (int k = 10; k < 46; k++) begin
        int tag;
        int status;
        logic [31:0] value;
        tag = ring_send(1, R_CMD_SSN, 32'h0000_0ABC, 0, 0);
        while (ring_q.size() > 0)
          @(negedge clk_ring);
        repeat (k) @(posedge clk_core);
        core_reset_assert();
        wait_cycles(60);
        core_release();
        ring_wait(tag, status, value);
        if (status != ST_DONE && status != ST_RESET)
          fail($sformatf("write meeting a core reset answered with status %0d", status));
        else
          done[status]++;
        reg_expect(R_CMD_SSN, 0);
      end
      $display("core reset: 36 writes met a core reset, %0d done before it and %0d refused", done[ST_DONE],
               done[ST_RESET]);
    end

    // Every writable core register holds a value other than its reset value when a core reset comes, and CMD holds
    // the index and result of a tear-down of an idle agreement; the register map has the reset return all five to 0.
    begin
      logic [31:0] value;
      agr_teardown(42, 4);
      reg_write(R_CMD_STATION, 32'h0000_5A5A);
      reg_write(R_CMD_PARAMS, 32'h0055_AA55);
      reg_write(R_CMD_SSN, 32'h0000_0A5A);
      reg_write(R_AGR_SELECT, 32'h0000_002A);
      reg_expect(R_CMD_STATION, 32'h0000_5A5A);
      reg_expect(R_CMD_PARAMS, 32'h0055_AA55);
      reg_expect(R_CMD_SSN, 32'h0000_0A5A);
      reg_expect(R_AGR_SELECT, 32'h0000_002A);
      reg_expect(R_CMD, 32'h0004_2A00);
      core_reset_assert();
      wait_cycles(60);
      core_release();
      for (int i = 0; i < 10; i++) begin
        reg_read(R_RING_STATUS, value);
        if (value == 0)
          break;
      end
      if (value != 0)
        fail($sformatf("RING_STATUS reads %h after the core reset", value));
      reg_expect(R_CMD_STATION, 0);
      reg_expect(R_CMD_PARAMS, 0);
      reg_expect(R_CMD_SSN, 0);
      reg_expect(R_AGR_SELECT, 0);
      reg_expect(R_CMD, 0);
      $display("core reset: CMD_STATION, CMD_PARAMS, CMD_SSN, AGR_SELECT and CMD read 0 after a core reset");
    end
  endtask

  // 10. RING RESET ALONE IN MID-TRAFFIC
  static task automatic test_ring_reset();
    int tag;
    int status;
    logic [31:0] value;
    logic [31:0] window;
    logic [31:0] queue_word;
    ring_tx_t f;
    watchdog_cycles = 150000;
    bench_start();
    for (int a = 0; a < 3; a++) begin
      agr_setup(a, 900 + a, 3, 256, 3, 1023, $urandom_range(4095, 0));
      traffic_mode[a] = 1;
    end
    rel_mode = 1;
    rel_percent = 70;
    traffic_start();
    reg_write(R_SCRATCH, 32'hA5A5_0001);

    // a register write crossing to the core when the ring reset comes
    tag = ring_send(1, R_CMD_STATION, 32'h0000_1234, 0, 0);
    repeat (2) @(negedge clk_ring);
    #1 rst_ring_n = 0;
    for (int i = 0; i < 6; i++) begin
      f.valid = 1;
      f.gap = 0;
      f.data = ring_frame(0, 1, 0, 0, 40 + i, R_SCRATCH, 32'hBAD0 + i);
      ring_q.push_back(f);
    end
    repeat (8) @(negedge clk_ring);
    #1;
    for (int i = 0; i < 3; i++) begin
      f.valid = 1;
      f.gap = 0;
      f.data = ring_frame(0, 1, 0, 0, 50 + i, R_SCRATCH, 32'hE1 + i);
      ring_q.push_back(f);
    end
    @(negedge clk_ring);
    #0.5 rst_ring_n = 1;
    repeat (12) @(negedge clk_ring);
    reg_expect(R_SCRATCH, 0);
    reg_read(R_CMD_STATION, value);
    if (value != shadow_station && value != 32'h0000_1234)
      fail($sformatf("CMD_STATION half written across a ring reset: %h", value));
    shadow_station = value;
    $display("ring reset: frames dropped in reset and three cycles after, crossing write whole (%h)", value);

    // a set-up crossing when the ring reset comes, then a frame in the first cycle after the reset ends
    set_registers(909, 9, 256, 3, 1023, 321);
    tag = ring_send(1, R_CMD, (9 << 8) | 1, 0, 0);
    repeat (3) @(negedge clk_ring);
    #1 rst_ring_n = 0;
    repeat (5) @(negedge clk_ring);
    #1;
    tag = ring_send(1, R_SCRATCH, 32'h0000_005A, 0, 3);
    @(negedge clk_ring);
    #0.5 rst_ring_n = 1;
    ring_wait(tag, status, value);
    if (status != ST_DONE)
      fail($sformatf("frame in the first cycle after the ring reset answered with status %0d", status));
    reg_expect(R_SCRATCH, 32'h0000_005A);
    agr_read(9, window, queue_word);
    if (window[25:24] == 1)
      model_setup(9, 909, 9, 256, 3, 1023, 321);
    else if (window[25:24] != 0)
      fail($sformatf("agreement 9 in state %0d after a set-up met a ring reset", window[25:24]));
    $display("ring reset: set-up across the reset %s, first-cycle frame taken", window[25:24] == 1 ? "done" : "dropped");
    wait_cycles(1000);
    traffic_stop();
  endtask

  // 11. WINDOW UPDATE TO THE SELECTOR
  static task automatic test_update();
    int worst = 0;
    int best = 1000;
    string latencies = "";
    watchdog_cycles = 100000;
    credit_delay_min = 1;
    credit_delay_max = 2;
    credit_freeze = 0;
    bench_start();
    for (int a = 0; a < 4; a++)
      agr_setup(a, 1000 + a, 7, 64, 3, 1023, a == 0 ? 4070 : $urandom_range(4095, 0));
    for (int i = 0; i < 12; i++) begin
      int a = i % 4;
      int target;
      int moved = $urandom_range(64, 1);
      longint last_beat;
      longint start;
      logic [1023:0] bitmap = '0;
      top_up(a, 64 + 16 - sn_offset(a_nseq[a], a_ws[a]));
      wait_quiet();
      if (sn_offset(a_ntx[a], a_ws[a]) != 64 || a_ntx[a] == a_nseq[a]) begin
        fail($sformatf("agreement %0d window not full before the update test", a));
        continue;
      end
      target = a_ntx[a];
      // The bitmap ends at the last SN it acknowledges, so that it charges no failure to the rest of the window,
      // whose retries would go first. Its bits below the window start are ignored.
      for (int b = 64 - moved; b < 64; b++)
        bitmap[b] = 1;
      watch_agreement = a;
      watch_sn = target;
      watch_cycle = 0;
      ack(a, a_ws[a] + moved - 64, 0, bitmap);
      start = cycle;
      while (ba_q.size() > 0)
        @(negedge clk_core);
      @(negedge clk_core);
      last_beat = ba_last_cycle[a];
      while (watch_cycle == 0) begin
        @(negedge clk_core);
        if (cycle - start > 500) begin
          fail($sformatf("agreement %0d offered nothing after its window moved", a));
          break;
        end
      end
      watch_agreement = -1;
      if (watch_cycle != 0) begin
        int latency = int'(watch_cycle - last_beat);
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
      end
      wait_quiet();
    end
    $display("update: 12 window moves, first allowed offer %0d to %0d cycles after the last bitmap beat:%s", best, worst,
             latencies);
    $display("FIGURE update_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("window update took %0d cycles to reach an offer, beyond the specification's 16", worst));
  endtask

  // 12. RANDOM MIX
  static task automatic test_random();
    int windows [5] = '{8, 32, 64, 128, 256};
    int count = 8;
    watchdog_cycles = 250000;
    credit_delay_min = $urandom_range(3, 1);
    credit_delay_max = credit_delay_min + $urandom_range(20, 0);
    bench_start($urandom_range(16, 4));
    for (int a = 0; a < count; a++) begin
      agr_setup(a, 1100 + a, a & 15, windows[$urandom_range(4, 0)], $urandom_range(6, 0),
                $urandom_range(1, 0) ? 1023 : $urandom_range(200, 60), $urandom_range(4095, 0));
      traffic_mode[a] = 1;
    end
    rel_mode = 1;
    rel_percent = 75;
    traffic_gap_max = 30;
    traffic_start();
    for (int phase = 0; phase < 10; phase++) begin
      int a = $urandom_range(count - 1, 0);
      wait_cycles($urandom_range(1500, 600));
      case ($urandom_range(4, 0))
        0: begin
          traffic_stop();
          set_time(time_base + $urandom_range(60, 10));
          traffic_start();
        end
        1: begin
          calm(a);
          agr_teardown(a);
          agr_wait_idle(a);
          agr_setup(a, 1200 + phase, a & 15, windows[$urandom_range(4, 0)], $urandom_range(6, 0), 1023,
                    $urandom_range(4095, 0));
          traffic_mode[a] = 1;
        end
        2: agr_params(a, windows[$urandom_range(4, 0)], a_limit[a], a_life[a]);
        3: begin
          credit_hold = 1;
          wait_cycles($urandom_range(400, 50));
          credit_hold = 0;
        end
        default: begin
          rel_mode = 2;
          wait_cycles($urandom_range(600, 50));
          rel_mode = 1;
        end
      endcase
    end
    traffic_stop();
    $display("random: 10 phases over %0d agreements", count);
  endtask


  // 13. HAZARDS AT PPDU EDGES, IN WALKS AND AT THE TIME BASE WRAP
  static task automatic test_hazards(string only = "");
    watchdog_cycles = 400000;
    credit_delay_min = 1;
    credit_delay_max = 6;
    bench_start();
    if (only == "" || only == "tail_loss")
      hazard(1, "tail_loss");
    if (only == "" || only == "taken_retry")
      hazard(4, "taken_retry");
    if (only == "" || only == "busy_failure")
      hazard(3, "busy_failure");
    if (only == "" || only == "retry_race")
      hazard(2, "retry_race");
    if (only == "" || only == "age_wrap")
      hazard(6, "age_wrap");
    if (only == "" || only == "report_window")
      hazard(7, "report_window");
  endtask

  static task automatic hazard(int number, string name);
    int errors_before = errors;
    case (number)
      1: tail_loss();
      2: retry_race();
      3: busy_failure();
      4: taken_retry();
      6: age_wrap();
      default: report_window();
    endcase
    credit_hold = 0;
    rel_mode = 0;
    teardown_all();
    wait_quiet();
    $display("hazards: %s %s with %0d errors", name, errors == errors_before ? "passed" : "failed", errors - errors_before);
  endtask

  // wait for a retry offer of one MPDU
  static task automatic wait_retry(int a, int sn, int offers, int limit, output bit seen);
    longint start = cycle;
    while (m_retry_offers[a][sn & 255] < offers && cycle - start < limit)
      @(negedge clk_core);
    seen = m_retry_offers[a][sn & 255] >= offers;
  endtask

  // wait until every MPDU of an SN range has had a retry offer
  static task automatic wait_retried(int a, int first, int count, int limit, output int retried);
    longint start = cycle;
    do begin
      @(negedge clk_core);
      retried = 0;
      for (int k = 0; k < count; k++)
        if (m_retry_offers[a][(first + k) & 255] > 0)
          retried++;
    end while (retried < count && cycle - start < limit);
  endtask

  static task automatic wait_release(int handle, int limit);
    longint start = cycle;
    while (h_reason[handle] == 0 && cycle - start < limit)
      @(negedge clk_core);
  endtask

  static task automatic wait_rel_valid(int a, int limit, output bit seen);
    longint start = cycle;
    seen = 0;
    while (!seen && cycle - start < limit) begin
      @(negedge clk_core);
      for (int k = 0; k < 8; k++)
        if (rel_valid && rel_data[32 * k + 31] && rel_data[32 * k + 22 +: 6] == a)
          seen = 1;
    end
  endtask

  static function automatic logic [1023:0] bits_from_to(int from, int to, int except = -1);
    logic [1023:0] bitmap = '0;
    for (int b = from; b < to; b++)
      bitmap[b] = b != except;
    return bitmap;
  endfunction

  // A PPDU of 0 to 9 loses its last MPDU, and a block-ack acknowledges 0 to 8: SN 9 must be retried. Then a
  // block-ack with no bit set over a PPDU of ten, and one over a full window of 64.
  static task automatic tail_loss();
    int a = 40;
    int handle;
    bit seen;
    int retried;
    agr_setup(a, 1440, 0, 256, 3, 200, 0);
    enqueue(a, 10);
    wait_quiet();
    handle = m_handle[a][9];
    ack(a, 0, 0, bits_from_to(0, 9));
    wait_retry(a, 9, 1, 600, seen);
    if (seen) begin
      wait_quiet();
      ack(a, 9, 0, bits_from_to(0, 1));
      wait_quiet();
    end else begin
      fail("agreement 40 SN 9, lost at the end of its PPDU, not retried within 600 cycles of the block-ack");
      set_time(time_base + 250);
      wait_release(handle, 3000);
      if (h_reason[handle] == LIFETIME)
        $display("hazards: agreement 40 SN 9 released at its lifetime without a retry");
    end

    enqueue(a, 10);
    wait_quiet();
    begin
      int first = a_ws[a];
      ack(a, first, 0, '0);
      wait_retried(a, first, 10, 800, retried);
      if (retried != 10)
        fail($sformatf("agreement 40: %0d of 10 MPDUs retried after a block-ack with no bit set", retried));
      wait_quiet();
      ack(a, first, 0, bits_from_to(0, 10));
      wait_quiet();
    end

    agr_setup(41, 1441, 0, 64, 3, 1023, 2000);
    enqueue(41, 80);
    wait_quiet();
    ack(41, 2000, 0, '0);
    wait_retried(41, 2000, 64, 1500, retried);
    if (retried != 64)
      fail($sformatf("agreement 41: %0d of a full window of 64 retried after a block-ack with no bit set", retried));
    wait_quiet();
    ack(41, 2000, 0, bits_from_to(0, 64));
    wait_quiet();
    ack(41, a_ws[41], 0, sent_bitmap(41, a_ws[41], 0, 100));
    wait_quiet();

    // Offers built into a PPDU that is not yet reported are not on the air, so a block-ack with no bit set charges
    // only the reported ones. A retry limit of 0 drops each MPDU that it charges.
    agr_setup(39, 1439, 0, 256, 0, 1023, 100);
    sent_manual++;
    for (int round = 0; round < 3; round++) begin
      int first = a_ws[39];
      int reported = 5 + 3 * round;
      int dropped = 0;
      enqueue(39, reported);
      wait_quiet();
      ppdu_send(39);
      enqueue(39, 10);
      wait_quiet();
      ack(39, first, 0, '0);
      wait_quiet();
      for (int k = 0; k < reported + 10; k++) begin
        int s = (first + k) & 255;
        if (!m_held[39][s] || m_sn[39][s] != ((first + k) & 4095))
          dropped++;
      end
      if (dropped != reported)
        fail($sformatf("agreement 39: a block-ack with no bit set dropped %0d MPDUs, of which %0d on the air", dropped,
                       reported));
      ppdu_send(39);
      wait_cycles(8);
      ack(39, a_ws[39], 0, bits_from_to(0, 64));
      wait_quiet();
    end

    sent_manual--;
    $display("hazards: lost tail of a PPDU, block-acks with no bit set, and offers not yet on the air (agreements 39 to 41)");
  endtask

  // PPDU A carries 0 to 63 and PPDU B 64 to 127, each reported on the air before its block-ack. A's block-ack misses
  // 5 and 9, whose retries the builder then takes. B's block-ack, still missing them, must not charge them again,
  // nor may a later one after the report of only the first retry. Once both are reported, the next block-ack charges
  // them. The second round, with a retry limit of 1, misses 5 alone.
  static task automatic taken_retry();
    sent_manual++;
    for (int round = 0; round < 2; round++) begin
      int a = 42 + round;
      int lost [$];
      int handle;
      logic [1023:0] missed;
      bit seen;
      lost.push_back(5);
      if (round == 0)
        lost.push_back(9);
      missed = bits_from_to(0, 128);
      agr_setup(a, 1442 + round, 0, 256, round == 0 ? 7 : 1, 1023, 0);
      enqueue(a, 64);
      wait_quiet();
      ppdu_send(a);
      enqueue(a, 64);
      wait_quiet();
      ppdu_send(a);
      wait_cycles(8);
      foreach (lost[i])
        missed[lost[i]] = 0;
      handle = m_handle[a][5];
      ack(a, 0, 0, missed);
      foreach (lost[i]) begin
        wait_retry(a, lost[i], 1, 600, seen);
        if (!seen)
          fail($sformatf("agreement %0d SN %0d not retried after the block-ack of PPDU A", a, lost[i]));
      end
      wait_quiet();

      // both retries taken and built, none reported
      ack(a, 0, 1, missed);
      wait_quiet();
      if (round == 0) begin
        ppdu_send(a, 1);
        wait_cycles(8);
        ack(a, 0, 1, missed);
        wait_quiet();
      end
      foreach (lost[i])
        if (m_retry_offers[a][lost[i]] > 1)
          fail($sformatf("agreement %0d SN %0d retried again with count %0d before its retry was reported sent", a,
                         lost[i], m_offer_count[a][lost[i]]));
      if (h_reason[handle] != 0)
        fail($sformatf("agreement %0d SN 5 released with reason %0d before its retry was reported sent", a,
                       h_reason[handle]));

      // every retry reported: charged by the next block-ack
      ppdu_send(a);
      wait_cycles(8);
      ack(a, 0, 1, missed);
      if (round == 0) begin
        foreach (lost[i]) begin
          wait_retry(a, lost[i], 2, 600, seen);
          if (!seen)
            fail($sformatf("agreement %0d SN %0d not retried again once its first retry was reported sent", a,
                           lost[i]));
        end
        wait_quiet();
        ppdu_send(a);
        wait_cycles(8);
        ack(a, 0, 0, bits_from_to(0, 64));
      end
      wait_quiet();
      if (round == 1 && h_reason[handle] != RETRY_LIMIT)
        fail($sformatf("agreement %0d SN 5 not released at its retry limit of 1 once its retry was reported sent", a));
    end
    sent_manual--;

    // reports the block ignores and counts: an idle agreement, and more retries than are taken
    sent_beat(32'd60 | (32'd7 << 6));
    sent_beat(32'd42 | (32'd130 << 6) | (32'd1 << 18));
    wait_quiet();
    counters_compare();
    $display("hazards: retries taken before the block-ack of an earlier PPDU, retry limits 7 and 1 (agreements 42, 43)");
  endtask

  // A block-ack misses a slot that the agreement's running walk holds: first a lifetime walk, then the walk of a
  // block-ack, each stalled at the release port. The missed MPDU must be retried.
  static task automatic busy_failure();
    int a = 44;
    int first;
    int start_time = time_base;
    bit seen;
    agr_setup(a, 1444, 0, 128, 3, 150, 0);
    enqueue(a, 10);
    wait_quiet();
    set_time(start_time + 100);
    enqueue(a, 64);
    wait_quiet();
    rel_mode = 2;
    set_time(start_time + 200);
    wait_rel_valid(a, 4000, seen);
    if (!seen)
      fail("agreement 44: no lifetime walk within 4000 cycles");
    ack(a, 10, 0, bits_from_to(1, 64));
    wait_cycles(60);
    rel_mode = 0;
    wait_retry(a, 10, 1, 800, seen);
    if (!seen)
      fail("agreement 44 SN 10, missed by a block-ack during a lifetime walk, not retried");
    wait_quiet();
    ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_quiet();

    enqueue(a, 64);
    wait_quiet();
    first = a_ws[a];
    rel_mode = 2;
    ack(a, first + 1, 0, bits_from_to(0, 63));
    wait_rel_valid(a, 300, seen);
    ack(a, first, 0, bits_from_to(1, 64));
    wait_cycles(60);
    rel_mode = 0;
    wait_retry(a, first, 1, 800, seen);
    if (!seen)
      fail($sformatf("agreement 44 SN %0d, missed by a block-ack during the walk of another, not retried", first));
    wait_quiet();
    ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_quiet();
    $display("hazards: failures met by a lifetime walk and by a block-ack walk of the same agreement (agreement 44)");
  endtask

  // Retry-pending SN 5 waits for a credit while a check of its agreement is queued behind a walk held at the
  // release port. A credit then comes back. The retry must not be offered while the check can still drop it: in
  // round 0 SN 5 is past its lifetime already, in round 1 it passes its lifetime just after the credit.
  static task automatic retry_race();
    int holder = 46;
    int blocker = 47;
    agr_setup(holder, 1446, 0, 256, 3, 1023, 0);
    agr_setup(blocker, 1447, 0, 256, 3, 1023, 0);
    for (int round = 0; round < 2; round++) begin
      int a = round == 0 ? 45 : 48;
      int offered;
      bit seen;
      agr_setup(a, 1445 + 3 * round, 0, 256, 3, 100, 0);
      enqueue(blocker, 256 - a_held[blocker]);
      enqueue(a, 7);
      wait_quiet();
      credit_hold = 1;
      enqueue(holder, 16);
      wait_flight(credits_granted);
      ack(a, 0, 0, bits_from_to(0, 7, 5));
      wait_settled();
      set_time(time_base + (round == 0 ? 150 : 100));
      rel_mode = 2;
      ack(blocker, a_ws[blocker], 1, bits_from_to(0, 256));
      wait_rel_valid(blocker, 300, seen);
      ack(a, 5, 0, '0);
      wait_cycles(40);
      credit_release = 1;
      wait_cycles(40);
      offered = m_retry_offers[a][5];
      if (round == 1)
        time_base = time_base + 1;
      wait_cycles(20);
      rel_mode = 0;
      wait_cycles(300);
      credit_release = 0;
      credit_hold = 0;
      wait_quiet();
      $display("hazards: agreement %0d SN 5 %s while a check of its agreement waited", a,
               offered != 0 ? "offered" : "not offered");
      ack(holder, a_ws[holder], 0, sent_bitmap(holder, a_ws[holder], 0, 100));
      ack(blocker, a_ws[blocker], 1, sent_bitmap(blocker, a_ws[blocker], 1, 100));
      if (a_held[a] != 0)
        ack(a, a_ws[a], 0, sent_bitmap(a, a_ws[a], 0, 100));
      wait_quiet();
    end
    $display("hazards: retry offer against a queued check of the same MPDU (agreements 45 and 48)");
  endtask

  // A report whose SN lies 1024 beyond the window start raises nothing, so the block-ack with no bit set that
  // follows charges none of the MPDUs whose PPDU is not yet reported. Such a report comes from a PPDU of an earlier
  // agreement of the same index.
  static task automatic report_window();
    int a = 38;
    int handle;
    agr_setup(a, 1438, 0, 256, 0, 1023, 500);
    sent_manual++;
    enqueue(a, 1);
    wait_quiet();
    handle = m_handle[a][500 & 255];
    sent_beat(32'(a) | (32'((500 + 1024) & 4095) << 6));
    wait_cycles(8);
    ack(a, 500, 0, '0);
    wait_quiet();
    if (h_reason[handle] != 0)
      fail($sformatf("agreement %0d SN 500 charged after a report of SN 1524, outside its window", a));
    ppdu_send(a);
    sent_manual--;
    $display("hazards: report of an SN outside the window (agreement 38)");
  endtask

  // With a lifetime of 300, MPDUs wait unsent (agreement 49) or in flight (agreement 50) while agreement 51 holds
  // the other credits. The time base moves on by 700 and, a round of checks later, by 500, so that the 10-bit age
  // reads 176. None may be offered, and all six must leave with reason lifetime once the credits come back.
  static task automatic age_wrap();
    int unsent = 49;
    int flying = 50;
    int holder = 51;
    int handles[$];
    int late = 0;
    agr_setup(unsent, 1449, 0, 256, 3, 300, 0);
    agr_setup(flying, 1450, 0, 256, 3, 300, 0);
    agr_setup(holder, 1451, 0, 256, 3, 1023, 0);
    credit_hold = 1;
    enqueue(flying, 2);
    wait_flight(2);
    enqueue(holder, credits_granted - 2);
    wait_flight(credits_granted);
    enqueue(unsent, 4);
    wait_drivers();
    for (int k = 0; k < 4; k++)
      handles.push_back(m_handle[unsent][k]);
    for (int k = 0; k < 2; k++)
      handles.push_back(m_handle[flying][k]);
    set_time(time_base + 700);
    wait_cycles(AGE_WINDOW + 100);
    set_time(time_base + 500);
    credit_hold = 0;
    begin
      longint start = cycle;
      bit held;
      do begin
        @(negedge clk_core);
        held = 0;
        foreach (handles[i])
          if (h_reason[handles[i]] == 0)
            held = 1;
      end while (held && cycle - start < SILENT_WINDOW);
    end
    foreach (handles[i])
      if (h_reason[handles[i]] != LIFETIME)
        late++;
    if (late != 0)
      fail($sformatf("%0d of 6 MPDUs aged 1200 with a lifetime of 300 not released as lifetime within %0d cycles",
                     late, SILENT_WINDOW));
    $display("hazards: unsent and in-flight MPDUs past the 10-bit age wrap (agreements 49 and 50)");
  endtask

  // 14. RESETS AT ANY POINT OF THE CLOCK CYCLE
  // Core and ring resets fall at four points of the cycle in mid-traffic. The monitors check that the outputs change
  // on clock edges only and reach their reset state within three cycles.
  static task automatic test_reset_edges();
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};
    watchdog_cycles = 100000;
    bench_start();
    for (int p = 0; p < 4; p++) begin
      for (int a = 52; a < 54; a++) begin
        agr_setup(a, 1452 + a + 8 * p, 2, 256, 3, 1023, $urandom_range(4095, 0));
        traffic_mode[a] = 1;
      end
      rel_mode = 1;
      rel_percent = 50;
      traffic_start();
      wait_cycles(600);
      credit_hold = 1;
      wait_cycles(60);
      traffic_on = 0;
      while (traffic_running)
        @(negedge clk_core);
      @(posedge clk_core);
      #(core_period_ns * phases[p]);
      rst_core_n = 0;
      flush_drivers();
      credit_hold = 0;
      wait_cycles(12);
      core_release();
      for (int a = 52; a < 54; a++)
        traffic_mode[a] = 0;
      rel_mode = 0;
      wait_quiet();
      if (p == 3)
        counters_compare();

      // frames for other nodes pass through when the ring reset falls
      for (int i = 0; i < 16; i++) begin
        ring_tx_t f;
        f.valid = 1;
        f.gap = 0;
        f.data = ring_frame(0, 0, 3, 0, i, 'h444, $urandom);
        ring_q.push_back(f);
      end
      repeat (6) @(posedge clk_ring);
      #(ring_period_ns * phases[p]);
      rst_ring_n = 0;
      repeat (5) @(negedge clk_ring);
      #0.5 rst_ring_n = 1;
      while (ring_q.size() > 0)
        @(negedge clk_ring);
      repeat (5) @(negedge clk_ring);
      reg_expect(R_SCRATCH, 0);
    end
    $display("reset edges: core and ring resets at four points of the clock cycle, in mid-traffic");
  endtask

  // 15. OFFERS WHILE A CHECK WAITS ON A HELD RELEASE PORT
  // Agreement 1 has 40 MPDUs on the air and 16 in flight, and four more of agreement 1 and four of agreement 2 wait
  // for credits. A block-ack of the 40 is checked while rel_ready is low, so its releases stall. The builder then
  // returns its 16 credits one a cycle, and the eight waiting MPDUs must be offered although rel_ready stays low.
  static task automatic test_stalled_release();
    int delays [6] = '{300, 500, 380, 460, 340, 420};
    int limit = 1500;
    watchdog_cycles = 80000;
    bench_start();
    agr_setup(1, 1501, 3, 256, 7, 1023, 4000);
    agr_setup(2, 1502, 3, 256, 7, 1023, 100);
    foreach (delays[round]) begin
      int first;
      int ntx_before [3];
      int offered [3];
      bit stalled;
      longint start;

      // 40 on the air, 16 in flight, 8 waiting
      enqueue(1, 40);
      wait_quiet();
      first = a_ws[1];
      credit_hold = 1;
      enqueue(1, 16);
      wait_flight(credits_granted);
      enqueue(1, 4);
      enqueue(2, 4);
      wait_drivers();
      ntx_before[1] = a_ntx[1];
      ntx_before[2] = a_ntx[2];

      // block-ack of the 40 against the held port
      rel_mode = 2;
      ack(1, first, 0, bits_from_to(0, 40));
      while (ba_q.size() > 0)
        @(negedge clk_core);
      stalled = 0;
      for (int k = 0; k < delays[round]; k++) begin
        @(negedge clk_core);
        for (int slot = 0; slot < 8; slot++)
          if (rel_valid && rel_data[32 * slot + 31] && rel_data[32 * slot + 22 +: 6] == 1)
            stalled = 1;
      end
      if (!stalled)
        fail($sformatf("stalled_release round %0d: no release beat of agreement 1 waited at the held port", round));

      // credits back one a cycle
      credit_release = credits_granted;
      start = cycle;
      while (credit_release > 0 && cycle - start < 200)
        @(negedge clk_core);
      if (credit_release > 0)
        fail($sformatf("stalled_release round %0d: %0d held credits not returned", round, credit_release));
      start = cycle;
      do begin
        @(negedge clk_core);
        offered[1] = sn_offset(a_ntx[1], ntx_before[1]);
        offered[2] = sn_offset(a_ntx[2], ntx_before[2]);
      end while (offered[1] + offered[2] < 8 && cycle - start < limit);
      if (offered[1] + offered[2] < 8)
        fail($sformatf("stalled_release round %0d: %0d of 8 waiting MPDUs offered (agreement 1 %0d of 4, agreement 2 %0d of 4) within %0d cycles of the last credit, rel_ready low since %0d cycles before it",
                       round, offered[1] + offered[2], offered[1], offered[2], limit, delays[round]));
      else
        $display("stalled_release round %0d: credits back %0d cycles after the block-ack, 8 MPDUs offered within %0d cycles with rel_ready low",
                 round, delays[round], cycle - start);

      // port open, everything acknowledged
      rel_mode = 0;
      credit_release = 0;
      credit_hold = 0;
      wait_quiet();
      for (int a = 1; a < 3; a++)
        ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
      wait_quiet();
    end
  endtask

  // 16. AGE HOLD WITH EVERY AGREEMENT FULL
  // All 64 agreements hold 256 MPDUs with a lifetime of 300 while the builder keeps its 16 credits. The time base
  // then steps once every tick_cycles cycles, within the 722 ticks in 11,000 cycles that a round of checks with held
  // ages allows, first with the credits held and then with them returned. The scoreboard fails every new offer past
  // its lifetime by the unwrapped age, and every MPDU must leave with reason lifetime.
  static task automatic test_held_age(int tick_cycles, int hold_cycles, int release_cycles);
    int total = AGREEMENTS * 256;
    int first_handle;
    int left;
    int other = 0;
    longint offers_before;
    longint start;
    watchdog_cycles = 180000 + hold_cycles + release_cycles;
    bench_start();
    for (int a = 0; a < AGREEMENTS; a++)
      agr_setup(a, 1600 + a, a & 15, 256, 7, 300, $urandom_range(4095, 0));

    // every agreement full, time base still
    credit_hold = 1;
    first_handle = next_handle;
    for (int a = 0; a < AGREEMENTS; a++) begin
      enqueue(a, 256);
      wait_drivers();
    end
    wait_flight(credits_granted);
    $display("age hold: %0d MPDUs held by cycle %0d, %0d offers in flight", total, cycle, flight_q.size());

    // ticks with the credits held
    start = cycle;
    while (cycle - start < hold_cycles) begin
      wait_cycles(tick_cycles);
      time_base = time_base + 1;
    end
    left = 0;
    for (int a = 0; a < AGREEMENTS; a++)
      left += a_held[a];
    $display("age hold: one tick every %0d cycles for %0d cycles, %0d MPDUs still held", tick_cycles, hold_cycles, left);

    // ticks with the credits returned, until every MPDU has left
    offers_before = offers_seen;
    credit_hold = 0;
    start = cycle;
    do begin
      wait_cycles(tick_cycles);
      time_base = time_base + 1;
      left = 0;
      for (int a = 0; a < AGREEMENTS; a++)
        left += a_held[a];
    end while (left != 0 && cycle - start < release_cycles);
    if (left != 0)
      fail($sformatf("%0d of %0d MPDUs still held %0d cycles after the credits returned", left, total,
                     release_cycles));
    for (int h = first_handle; h < first_handle + total; h++)
      if (h_reason[h] != 0 && h_reason[h] != LIFETIME)
        other++;
    if (other != 0)
      fail($sformatf("%0d MPDUs released with a reason other than lifetime", other));
    $display("age hold: %0d MPDUs held %0d cycles after the credits returned, %0d offers in that time", left,
             cycle - start, offers_seen - offers_before);
  endtask

  // 17. RING ACCESS CROSSING A SHORT CORE RESET
  // A core register write or a set-up is taken by the node, and a core reset of 2 to 8 cycles falls 0 to 11 core
  // cycles after the taking edge. The access must be refused with status 1 or done before the reset, and the CMD
  // registers read their reset values afterwards. Wrong cases are printed one by one and failed once per reset
  // length, so that the whole sweep runs within the bench's error limit.
  static task automatic test_reset_crossing();
    int lengths [4] = '{2, 3, 5, 8};
    int done [2] = '{0, 0};
    int index = 0;
    watchdog_cycles = 150000;
    bench_start();
    foreach (lengths[l]) begin
      int wrong [2] = '{0, 0};
      for (int offset = 0; offset < 12; offset++)
        for (int setup = 0; setup < 2; setup++) begin
          int tag;
          int status;
          int waited = 0;
          int address = setup ? R_CMD : R_CMD_SSN;
          logic [31:0] data = setup ? 32'((index << 8) | 1) : 32'h0000_0123;
          logic [31:0] value;
          logic [31:0] window;
          logic [31:0] queue_word;
          longint start;
          string name;
          if (setup) begin
            name = $sformatf("set-up, reset of %0d cycles %0d cycles after the take", lengths[l], offset);
            set_registers(1600 + index, index & 15, 256, 3, 1023, 77);
          end else
            name = $sformatf("CMD_SSN write, reset of %0d cycles %0d cycles after the take", lengths[l], offset);

          // the ring edge that takes the request
          tag = ring_send(1, address, data);
          do begin
            @(posedge clk_ring);
            waited++;
          end while (!(ring_in_valid && ring_in_data == ring_frame(0, 1, 0, 0, tag, address, data)) && waited < 8);
          if (waited >= 8)
            fail($sformatf("%s: request not put on the ring", name));

          repeat (offset) @(posedge clk_core);
          #(core_period_ns * 0.4);
          rst_core_n = 0;
          flush_drivers();
          #(core_period_ns * lengths[l]);
          rst_core_n = 1;
          ring_wait(tag, status, value);
          start = cycle;
          while (burst_state != 2 && cycle - start < 200)
            @(negedge clk_core);
          if (burst_state != 2)
            fail($sformatf("%s: no credit burst after the core reset", name));
          wait_cycles(100);

          if (setup) begin
            reg_read(R_CMD, value);
            agr_read(index, window, queue_word);
            index++;
          end else begin
            reg_read(R_CMD_SSN, value);
            window = 0;
          end
          if (status == ST_DONE || status == ST_RESET)
            done[status]++;
          if ((status != ST_DONE && status != ST_RESET) || value != 0 || window[25:24] != 0) begin
            $display("reset crossing: %s answered with status %0d, then %s reads %h%s", name, status,
                     reg_name(address), value, setup ? $sformatf(", agreement state %0d", window[25:24]) : "");
            wrong[setup]++;
          end
        end
      if (wrong[0] + wrong[1] != 0)
        fail($sformatf("core reset of %0d cycles: %0d of 12 CMD_SSN writes and %0d of 12 set-ups %s",
                       lengths[l], wrong[0], wrong[1], "neither refused nor done before it"));
    end
    $display("reset crossing: 96 accesses met a core reset, %0d answered done and %0d refused", done[ST_DONE],
             done[ST_RESET]);
  endtask

  // 18. RELEASE RATE OF THE RECORD LANES
  // Every expired MPDU of 64 silent agreements must leave within the lifetime check bound, and back-to-back full
  // windows must leave at the rate of the release port, or of the lanes when there are fewer than eight. Both bounds
  // are the interface specification's for the lane count.
  static task automatic test_lane_rate();
    int windows = 23;
    real bound = LANES == 4 ? 65.5 : 32.5;
    int expiry_bound = LANES == 4 ? 5500 : SILENT_WINDOW;
    longint start;
    longint done[$];
    int left;
    watchdog_cycles = 300000;
    credit_delay_min = 1;
    credit_delay_max = 4;
    bench_start();

    // 64 full agreements expire at once
    for (int a = 0; a < AGREEMENTS; a++)
      agr_setup(a, 1700 + a, a & 15, 256, 7, 20, 4000);
    fill_windows(AGREEMENTS);
    wait_cycles(1100);
    set_time(time_base + 21);
    start = step_cycle[step_cycle.size() - 1];
    do begin
      @(negedge clk_core);
      left = 0;
      for (int a = 0; a < AGREEMENTS; a++)
        left += a_held[a];
    end while (left != 0 && cycle - start < 2 * expiry_bound);
    $display("FIGURE expiry_cycles %0d", cycle - start);
    if (left != 0 || cycle - start > expiry_bound)
      fail($sformatf("%0d of %0d expired MPDUs still held %0d cycles after the time step, expected none after %0d",
                     left, AGREEMENTS * 256, cycle - start, expiry_bound));
    wait_quiet();

    // Back-to-back full windows, with no lifetime checks alongside. An empty block-ack first gives each agreement a
    // finished check, so that the scoreboard knows its room again after the lifetime releases. These go at once,
    // because the progress monitor counts an open check from the last release.
    for (int a = 0; a < windows; a++)
      ack(a, a_ws[a], 0, '0);
    wait_quiet();
    for (int a = 0; a < windows; a++)
      agr_params(a, 256, 7, 1023);
    fill_windows(windows);
    start = cycle;
    window_check_id.delete();
    track_windows = 1;
    for (int a = 0; a < windows; a++) begin
      logic [1023:0] bitmap = '0;
      bitmap[255:0] = '1;
      ack(a, a_ws[a], 1, bitmap);
    end
    forever begin
      bit complete = window_check_id.size() == windows;
      if (complete)
        foreach (window_check_id[i])
          if (checks[window_check_id[i]].released != 256)
            complete = 0;
      if (complete)
        break;
      @(negedge clk_core);
      if (cycle - start > 20000) begin
        fail("full windows not released");
        break;
      end
    end
    track_windows = 0;
    foreach (window_check_id[i])
      done.push_back(checks[window_check_id[i]].last_release);
    done.sort();
    if (done.size() == windows) begin
      real rate = real'(done[windows - 1] - done[0]) / (windows - 1);
      $display("FIGURE lane_window_cycles %0.2f", rate);
      if (rate > bound)
        fail($sformatf("%0d full windows left at %0.2f cycles a window, expected at most %0.1f at %0d lanes", windows,
                       rate, bound, LANES));
    end
    $display("lane rate: 16384 expired MPDUs of 64 agreements, %0d back-to-back full windows at %0d lanes", windows,
             LANES);
  endtask

  // 256 MPDUs for each of the first count agreements, all offered and reported sent. The enqueues go in with the
  // credits held, since offers running alongside slow them down. The block takes one every five or six cycles here,
  // so the wait is longer than wait_drivers allows.
  static task automatic fill_windows(int count);
    longint start = cycle;
    credit_hold = 1;
    for (int a = 0; a < count; a++)
      enqueue(a, 256);
    while (enq_q.size() > 0 && cycle - start < 8 * 256 * count)
      @(negedge clk_core);
    if (enq_q.size() > 0)
      fail($sformatf("%0d enqueues not taken in %0d cycles", enq_q.size(), cycle - start));
    credit_hold = 0;
    wait_sent(0, count);
    wait_quiet();
  endtask

  // 19. OFFERS BEHIND LATE RELEASES ON A HELD RELEASE PORT
  // All 16 credits are out on agreement 1 when a block-ack acknowledges the lowest of them with rel_ready low. 200 to
  // 300 cycles later four MPDUs of agreement 1 and four of agreement 2 are enqueued, and the builder then returns its
  // credits one a cycle. The acknowledged MPDUs cannot leave while the port is held, but the eight new ones must still
  // be offered. Every round prints its figures, and a failure is raised once per acknowledged count, so that all twelve
  // rounds run within the bench's error limit.
  static task automatic test_late_release_stall();
    int acknowledged [4] = '{1, 4, 8, 16};
    int delays [3] = '{200, 250, 300};
    int limit = 1500;
    watchdog_cycles = 100000;
    bench_start();
    agr_setup(1, 1511, 5, 256, 7, 1023, 4090);
    agr_setup(2, 1512, 5, 256, 7, 1023, 200);
    foreach (acknowledged[n]) begin
      string figures = "";
      int short_rounds = 0;
      foreach (delays[round]) begin
        int first;
        int ntx_before [3];
        int offered [3];
        int total;
        int last_offer;
        longint start;

        // 16 offers of agreement 1 in flight
        credit_hold = 1;
        enqueue(1, 16);
        wait_flight(credits_granted);
        wait_drivers();
        first = a_ws[1];
        ntx_before[1] = a_ntx[1];
        ntx_before[2] = a_ntx[2];

        // lowest ones acknowledged against the held port
        rel_mode = 2;
        ack(1, first, 1, bits_from_to(0, acknowledged[n]));
        while (ba_q.size() > 0)
          @(negedge clk_core);
        wait_cycles(delays[round]);

        // Eight new MPDUs wait for credits. An accepted enqueue takes about 20 cycles to make its agreement
        // eligible, so the credits wait 50 cycles to find both agreements competing.
        enqueue(1, 4);
        enqueue(2, 4);
        wait_drivers();
        wait_cycles(50);

        // credits back one a cycle
        credit_release = credits_granted;
        start = cycle;
        while (credit_release > 0 && cycle - start < 200)
          @(negedge clk_core);
        if (credit_release > 0)
          fail($sformatf("late_release_stall: %0d held credits not returned", credit_release));

        start = cycle;
        last_offer = 0;
        total = 0;
        do begin
          @(negedge clk_core);
          offered[1] = sn_offset(a_ntx[1], ntx_before[1]);
          offered[2] = sn_offset(a_ntx[2], ntx_before[2]);
          if (offered[1] + offered[2] != total) begin
            total = offered[1] + offered[2];
            last_offer = cycle - start;
          end
        end while (total < 8 && cycle - start < limit);
        $display("late release stall: %2d acknowledged, enqueues %0d cycles after the block-ack, offered %0d of 4 of agreement 1 and %0d of 4 of agreement 2, the last %0d cycles after the last credit",
                 acknowledged[n], delays[round], offered[1], offered[2], last_offer);
        if (total < 8)
          short_rounds++;
        figures = {figures, $sformatf(" %0d+%0d", offered[1], offered[2])};

        // port open, everything acknowledged
        rel_mode = 0;
        credit_release = 0;
        credit_hold = 0;
        wait_quiet();
        for (int a = 1; a < 3; a++)
          ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
        wait_quiet();
      end
      if (short_rounds != 0)
        fail($sformatf("late_release_stall: with %0d of 16 in flight acknowledged, %0d of %0d rounds offered fewer than 8 waiting MPDUs within %0d cycles of the last credit with rel_ready low (agreement 1 + agreement 2, enqueues %0d, %0d and %0d cycles after the block-ack:%s)",
                       acknowledged[n], short_rounds, $size(delays), limit, delays[0], delays[1], delays[2], figures));
    end
  endtask

  // 20. LATE RELEASES OF SEVERAL ROUNDS ON A HELD RELEASE PORT
  // rel_ready stays low for the whole run. In every round all 16 credits are out on agreement 1 when a block-ack
  // acknowledges the 16, and 200 to 300 cycles later four MPDUs of agreement 1 and four of agreement 2 wait while the
  // builder returns its credits one a cycle. Each round leaves 16 more late releases at the port, and the eight must
  // still be offered. The rounds build on each other, so the first short round ends them.
  static task automatic test_late_release_rounds();
    int delays [4] = '{200, 300, 250, 280};
    int limit = 1500;
    int acknowledged[$];
    int wrong = 0;
    int rounds = 0;
    watchdog_cycles = 60000;
    bench_start();
    agr_setup(1, 1521, 6, 256, 7, 1023, 4085);
    agr_setup(2, 1522, 6, 256, 7, 1023, 700);
    rel_mode = 2;
    credit_hold = 1;
    foreach (delays[round]) begin
      int first;
      int ntx_before [3];
      int offered [3];
      int total;
      int last_offer;
      longint start;

      // 16 offers of agreement 1 in flight
      first = a_nseq[1];
      enqueue(1, 16);
      wait_flight(credits_granted);
      wait_drivers();
      for (int k = 0; k < 16; k++)
        acknowledged.push_back(m_handle[1][(first + k) & 255]);
      ntx_before[1] = a_ntx[1];
      ntx_before[2] = a_ntx[2];

      // all 16 acknowledged in flight
      ack(1, first, 1, bits_from_to(0, 16));
      while (ba_q.size() > 0)
        @(negedge clk_core);
      wait_cycles(delays[round]);

      // Eight new MPDUs wait for credits. An accepted enqueue takes about 20 cycles to make its agreement
      // eligible, so the credits wait 50 cycles to find both agreements competing.
      enqueue(1, 4);
      enqueue(2, 4);
      wait_drivers();
      wait_cycles(50);

      // credits back one a cycle
      credit_release = credits_granted;
      start = cycle;
      while (credit_release > 0 && cycle - start < 200)
        @(negedge clk_core);
      if (credit_release > 0)
        fail($sformatf("late_release_rounds round %0d: %0d held credits not returned", round + 1, credit_release));

      start = cycle;
      last_offer = 0;
      total = 0;
      do begin
        @(negedge clk_core);
        offered[1] = sn_offset(a_ntx[1], ntx_before[1]);
        offered[2] = sn_offset(a_ntx[2], ntx_before[2]);
        if (offered[1] + offered[2] != total) begin
          total = offered[1] + offered[2];
          last_offer = cycle - start;
        end
      end while (total < 8 && cycle - start < limit);
      rounds++;
      if (total < 8) begin
        fail($sformatf("late_release_rounds round %0d at %0d lanes: %0d of 8 waiting MPDUs offered within %0d cycles of the last credit (agreement 1 %0d of 4, agreement 2 %0d of 4), rel_ready low with %0d late releases from earlier rounds waiting",
                       round + 1, LANES, total, limit, offered[1], offered[2], 16 * round));
        break;
      end
      $display("late release rounds: round %0d, enqueues %0d cycles after the block-ack, 8 offered, the last %0d cycles after the last credit, %0d late releases waiting",
               round + 1, delays[round], last_offer, 16 * (round + 1));

      // the eight credits back as well
      credit_release = flight_q.size();
      start = cycle;
      while (flight_q.size() > 0 && cycle - start < 200)
        @(negedge clk_core);
      if (flight_q.size() > 0)
        fail($sformatf("late_release_rounds round %0d: %0d credits of the new offers not returned", round + 1,
                       flight_q.size()));
      credit_release = 0;
    end

    // port open: every acknowledged handle leaves once, as acknowledged
    rel_mode = 0;
    credit_release = 0;
    credit_hold = 0;
    wait_quiet();
    foreach (acknowledged[i])
      if (h_state[acknowledged[i]] != H_RELEASED || h_reason[acknowledged[i]] != ACKED)
        wrong++;
    if (wrong != 0)
      fail($sformatf("late_release_rounds: %0d of %0d handles acknowledged in flight not released as acknowledged once the port opened",
                     wrong, acknowledged.size()));
    $display("late release rounds: %0d rounds at %0d lanes, %0d handles acknowledged in flight, %0d left as acknowledged after the port opened",
             rounds, LANES, acknowledged.size(), acknowledged.size() - wrong);
    for (int a = 1; a < 3; a++)
      ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_quiet();
  endtask

  // 21. SKIPPED MPDUS AFTER THE LIFETIME IS RAISED
  // Four new MPDUs of agreement 1 (window 4, lifetime 10) expire while agreement 10 holds every credit, an empty
  // block-ack checks agreement 1, and the selector skips the four once the credits are back. Set parameters then
  // raises the lifetime to 1023. The next check must still release the four as lifetime, and four more MPDUs must
  // then be offered. With no block-ack after the empty one, that check is a lifetime check, due within 1024 cycles
  // plus one round of lifetime checks.
  static task automatic test_skip_raise();
    int ssns [6] = '{4094, 1200, 2600, 3700, 500, 1900};
    int params_delays [6] = '{0, 100, 50, 150, 25, 180};
    int bound = 1024 + (LANES == 4 ? 5500 : SILENT_WINDOW) + 500;
    int grace = 2000;
    int exercised = 0;
    int attempts = 0;
    watchdog_cycles = 3 * (bound + grace + 3000) + 20000;
    bench_start();
    agr_setup(10, 1530, 2, 256, 7, 1023, 3000);
    foreach (ssns[round]) begin
      int s;
      int handles [4];
      int released;
      int other;
      int offered;
      int ntx_offset;
      int early;
      logic [31:0] window;
      logic [31:0] queue_word;
      longint acked_at;
      longint params_done;
      longint done_at;
      longint offers_before;
      string name;
      if (exercised == 3)
        break;
      attempts++;
      s = ssns[round];
      name = $sformatf("skip_raise round %0d at %0d lanes", round + 1, LANES);
      agr_setup(1, 1531, 2, 4, 7, 10, s);

      // every credit out on agreement 10
      credit_hold = 1;
      enqueue(10, 16);
      wait_flight(credits_granted);
      wait_drivers();

      // four of agreement 1 wait and expire, one tick a cycle
      enqueue(1, 4);
      wait_drivers();
      for (int k = 0; k < 4; k++)
        handles[k] = m_handle[1][(s + k) & 255];
      wait_cycles(8);
      repeat (12) begin
        time_base = time_base + 1;
        @(negedge clk_core);
      end

      // empty block-ack, then the credits come back and the selector passes the four
      ack(1, s, 0, '0);
      while (ba_q.size() > 0)
        @(negedge clk_core);
      acked_at = ba_last_cycle[1];
      wait_cycles(60);
      offers_before = offers_seen;
      credit_hold = 0;
      while (flight_q.size() > 0 && cycle - acked_at < 400)
        @(negedge clk_core);
      wait_cycles(40 + params_delays[round]);

      // lifetime raised, then the window read back
      agr_params(1, 4, 7, 1023);
      params_done = cycle;
      early = 0;
      for (int k = 0; k < 4; k++)
        if (h_state[handles[k]] == H_RELEASED)
          early++;
      agr_read(1, window, queue_word);
      if (offers_seen != offers_before || window[23:12] != ((s + 4) & 4095))
        fail($sformatf("%s: with the credits back AGR_WINDOW reads next transmit %0d, expected %0d, and %0d of the four expired MPDUs were offered",
                       name, window[23:12], (s + 4) & 4095, offers_seen - offers_before));

      // The block may give agreement 1 a lifetime check before the raise, sooner than 1024 cycles after the
      // block-ack, and that check releases the four under the old lifetime. Such a round is not counted.
      if (early != 0) begin
        $display("skip raise: round %0d, %0d of the four released before set parameters finished %0d cycles after the block-ack, round not counted",
                 round + 1, early, params_done - acked_at);
      end else begin
        exercised++;
        if (window[11:0] != s && sn_offset(window[11:0], s) != 4)
          fail($sformatf("%s: after set parameters AGR_WINDOW reads window start %0d, expected %0d", name,
                         window[11:0], s));

        // four more, with every credit free
        enqueue(1, 4);
        wait_drivers();
        do begin
          @(negedge clk_core);
          released = 0;
          other = 0;
          for (int k = 0; k < 4; k++)
            if (h_state[handles[k]] == H_RELEASED) begin
              if (h_reason[handles[k]] == LIFETIME)
                released++;
              else
                other++;
            end
          ntx_offset = sn_offset(a_ntx[1], s);
          offered = ntx_offset > 4 && ntx_offset <= 8 ? ntx_offset - 4 : 0;
        end while ((released + other < 4 || offered < 4) && cycle - acked_at < bound + grace);
        done_at = cycle;
        agr_read(1, window, queue_word);
        if (released != 4 || offered != 4 || done_at - acked_at > bound || sn_offset(window[11:0], s) < 4
            || sn_offset(window[11:0], s) > 8)
          fail($sformatf("%s: %0d cycles after the block-ack (bound %0d, set parameters done after %0d) agreement 1 released %0d of the 4 skipped MPDUs (SN %0d to %0d) as lifetime and %0d for another reason, offered %0d of 4 new MPDUs, and AGR_WINDOW reads start %0d next %0d",
                         name, done_at - acked_at, bound, params_done - acked_at, released, s, (s + 3) & 4095,
                         other, offered, window[11:0], window[23:12]));
        else
          $display("skip raise: round %0d, set parameters done %0d cycles after the block-ack, skipped MPDUs released and new ones offered %0d cycles after it",
                   round + 1, params_done - acked_at, done_at - acked_at);
      end

      // agreement 10 acknowledged, agreement 1 flushed
      ack(10, a_ws[10], 1, sent_bitmap(10, a_ws[10], 1, 100));
      agr_teardown(1);
      agr_wait_idle(1);
      wait_quiet();
    end
    if (exercised == 0)
      fail($sformatf("skip_raise at %0d lanes: in none of %0d rounds were the skipped MPDUs still held when set parameters finished",
                     LANES, attempts));
    $display("skip raise: %0d of %0d rounds had the skipped MPDUs held past the raise", exercised, attempts);
  endtask

  // 22. ACKNOWLEDGEMENT OF A NEW MPDU THAT THE SELECTOR SKIPS
  // Agreement 1 has a lifetime of 0. One new MPDU of agreement 1 is enqueued, a 64-bit block-ack acknowledging it
  // alone follows, and one tick of the time base makes it expire before its turn. It must leave once, as
  // acknowledged whenever the block-ack comes after its turn. A block-ack that may have met it still waiting lets it
  // leave as lifetime at a later check instead. Then 16 new MPDUs of agreement 2 must be offered with every credit
  // free. The first sweep keeps 15 offers of agreement 2 in flight ahead of the MPDU, with the block-ack 0 to 24
  // cycles after the enqueue. The others hold no credit, so nothing is ahead of it. The block-ack comes 0 to 40
  // cycles after the enqueue, and then 0 to 24 with a burst of sent reports that keeps the window busy around the
  // turn. A round that stops offering is printed, the core is reset and the sweep goes on, so that every offset is
  // seen. In the last sweep an older MPDU of agreement 1 in flight holds the window start and the in-flight FIFO,
  // while blocks of up to 15 skipped MPDUs behind it are acknowledged. The blocks move on round by round until
  // they have covered every slot, and no acknowledged MPDU may leave again once its skip reaches the window.
  static task automatic test_acked_skip();
    int rounds = 0;
    int failed = 0;
    watchdog_cycles = 400000;
    credit_delay_min = 1;
    credit_delay_max = 1;
    bench_start();
    acked_skip_setup();

    acked_skip_sweep(15, 25, -1, rounds, failed);
    acked_skip_sweep(0, 41, -1, rounds, failed);
    acked_skip_sweep(0, 25, 10, rounds, failed);
    acked_skip_sweep(0, 25, 12, rounds, failed);
    acked_skip_blocks(rounds, failed);
    $display("acked skip: %0d rounds at %0d lanes, %0d failed", rounds, LANES, failed);
  endtask

  // reports from report_at cycles after the enqueue, none when negative
  static task automatic acked_skip_sweep(int held, int headers, int report_at, inout int rounds, inout int failed);
    int turn;
    int latest;
    int count = 0;
    int stalled = 0;
    int wrong = 0;
    int acknowledged = 0;
    string stalled_at = "";
    string wrong_at = "";
    string outcomes = "";
    string sweep = held != 0 ? "" : report_at < 0 ? " with every credit free"
                   : $sformatf(" with every credit free and reports from cycle %0d", report_at);
    string label = held != 0 ? $sformatf(" with %0d credits held", held) : sweep;

    // Enqueue to offer with the time base still gives the turn of a new MPDU. The tick comes nine cycles before the
    // offer at the latest, because the scoreboard takes a choice to be made up to eight cycles before its offer.
    acked_skip_turn(held, turn);
    latest = turn - 9;
    $display("acked skip: a new MPDU of agreement 1 is offered %0d cycles after its enqueue beat at %0d lanes with %0d credits held",
             turn, LANES, held);
    if (latest < 5) begin
      fail($sformatf("acked_skip at %0d lanes%s: enqueue to offer takes %0d cycles, too few to tick between the enqueue time and the turn",
                     LANES, sweep, turn));
      return;
    end

    for (int header = 0; header < headers; header++) begin
      int ticks[$];
      int tick = header + 1;
      if (tick < 5)
        tick = 5;
      if (tick > latest)
        tick = latest;
      ticks.push_back(tick);
      if (tick != 5)
        ticks.push_back(5);
      if (tick != latest)
        ticks.push_back(latest);
      foreach (ticks[k]) begin
        int outcome;
        string offsets;
        string message;
        acked_skip_round(held, header, ticks[k], report_at, turn, sweep, outcome, offsets, message);

        // A lifetime check of agreement 1 between the skip and the block-ack's check releases the MPDU as lifetime,
        // and the bench allows one sooner than 1024 cycles after a block-ack. Such a round is run again with the
        // same offsets, and fails only if the MPDU leaves as lifetime once more.
        if (outcome == 4) begin
          $display("%s; run again", message);
          acked_skip_round(held, header, ticks[k], report_at, turn, sweep, outcome, offsets, message);
          if (outcome == 4)
            outcome = 2;
        end
        count++;
        outcomes = {outcomes, " ", offsets, outcome == 0 ? " L" : outcome == 1 ? " stop"
                    : outcome == 2 ? " wrong" : " A"};

        // the first round of each kind fails in full, the others are printed and summed up below
        if ((outcome == 1 && stalled == 0) || (outcome == 2 && wrong == 0))
          fail(message);
        else if (outcome == 1 || outcome == 2)
          $display("%s", message);
        if (outcome == 1) begin
          stalled++;
          stalled_at = {stalled_at, " ", offsets};
        end else if (outcome == 2) begin
          wrong++;
          wrong_at = {wrong_at, " ", offsets};
        end else if (outcome == 3)
          acknowledged++;
      end
    end
    if (stalled != 0)
      fail($sformatf("acked_skip at %0d lanes%s: offers stopped in %0d of %0d rounds (header/tick cycles after the enqueue:%s)",
                     LANES, sweep, stalled, count, stalled_at));
    if (wrong != 0)
      fail($sformatf("acked_skip at %0d lanes%s: the acknowledged MPDU or agreement 2 left wrongly in %0d of %0d rounds (header/tick:%s)",
                     LANES, sweep, wrong, count, wrong_at));
    $display("acked skip%s: header/tick and outcome (A acknowledged, L lifetime):%s", label, outcomes);
    $display("acked skip: %0d rounds at %0d lanes%s, %0d stopped offering, %0d released wrongly, %0d released the MPDU as acknowledged",
             count, LANES, label, stalled, wrong, acknowledged);
    rounds += count;
    failed += stalled + wrong;
  endtask

  static task automatic acked_skip_setup();
    agr_setup(1, 1541, 7, 256, 7, 0, 4080);
    agr_setup(2, 1542, 7, 256, 7, 1023, 900);

    // a block-ack keeps lifetime checks of agreement 1 away from the first round
    ack(1, a_ws[1], 0, '0);
    wait_quiet();
  endtask

  // offers of agreement 2 in flight with their credits held
  static task automatic acked_skip_fill(int held);
    if (held == 0)
      return;
    credit_hold = 1;
    credit_release = 0;
    enqueue(2, held);
    wait_flight(held);
    wait_drivers();
    wait_cycles(20);
  endtask

  static task automatic acked_skip_turn(int held, output int turn);
    int s = a_nseq[1];
    longint start;
    acked_skip_fill(held);
    enqueue(1, 1);
    wait_drivers();
    start = cycle;
    while (a_ntx[1] == s && cycle - start < 500)
      @(negedge clk_core);
    turn = int'(cycle - enq_last_cycle);
    if (a_ntx[1] == s) begin
      fail($sformatf("acked_skip at %0d lanes: a new MPDU of agreement 1 not offered with a credit free", LANES));
      turn = 0;
    end
    credit_hold = 0;
    wait_quiet();
    for (int a = 1; a < 3; a++)
      ack(a, a_ws[a], 1, sent_bitmap(a, a_ws[a], 1, 100));
    wait_quiet();
  endtask

  // Outcome 0: passed with a lifetime release, 3: passed as acknowledged, 1: offers stopped, 2: wrong release,
  // 4: released as lifetime where acknowledged is required.
  static task automatic acked_skip_round(int held, int header, int tick, int report_at, int turn, string sweep,
                                         output int outcome, output string offsets, output string message);
    int s;
    int handle;
    int ntx_before;
    int offered;
    int header_at;
    int tick_at;
    int unreleased = 0;
    int handles[$];
    bit must_ack;
    longint enqueued;
    longint start;
    string name;
    outcome = 0;
    message = "";
    for (int k = 0; k < held; k++)
      handles.push_back(next_handle + k);
    acked_skip_fill(held);

    // The enqueue beat, the header beat and the tick are placed by cycle from the middle of a cycle, clear of the
    // drivers' own edge.
    s = a_nseq[1];
    handle = next_handle;
    @(negedge clk_core);
    #(core_period_ns * 0.25);
    enqueue(1, 1);
    ack(1, s, 0, bits_from_to(0, 1), header);
    if (report_at >= 0)
      fork
        acked_skip_reports(report_at);
      join_none
    repeat (tick + 1) @(negedge clk_core);
    #(core_period_ns * 0.25);
    time_base = time_base + 1;
    wait_drivers();
    wait_cycles(4);
    enqueued = enq_last_cycle;
    header_at = int'(ba_last_cycle[1] - 1 - enqueued);
    tick_at = int'(step_cycle[step_cycle.size() - 1] - enqueued);
    offsets = $sformatf("%0d/%0d", header_at, tick_at);
    name = $sformatf("acked_skip at %0d lanes%s, header %0d and tick %0d cycles after the enqueue", LANES, sweep,
                     header_at, tick_at);
    if (header_at != header || tick_at != tick)
      $display("acked skip: header %0d and tick %0d cycles after the enqueue, meant %0d and %0d", header_at, tick_at,
               header, tick);
    must_ack = header_at >= turn;

    // the builder returns its held credits one a cycle from cycle 80
    while (cycle - enqueued < 80)
      @(negedge clk_core);
    credit_release = flight_q.size();
    start = cycle;
    while (flight_q.size() > 0 && cycle - start < 200)
      @(negedge clk_core);
    credit_hold = 0;
    credit_release = 0;

    // 16 new MPDUs of agreement 2 with every credit free
    ntx_before = a_ntx[2];
    for (int k = 0; k < 16; k++)
      handles.push_back(next_handle + k);
    enqueue(2, 16);
    start = cycle;
    do begin
      @(negedge clk_core);
      offered = sn_offset(a_ntx[2], ntx_before);
    end while (offered < 16 && cycle - start < 1000);
    if (offered < 16) begin
      message = $sformatf("%s: %0d of 16 new MPDUs of agreement 2 offered within 1000 cycles with every credit free, and SN %0d of agreement 1 %s",
                          name, offered, s, h_state[handle] == H_RELEASED
                          ? $sformatf("released with reason %0d", h_reason[handle]) : "still held");
      outcome = 1;
      acked_skip_recover();
      return;
    end

    // The MPDU leaves with the block-ack's check, or, where that check may have met it still waiting, with the
    // empty block-ack below. That one also keeps lifetime checks of agreement 1 away from the next round.
    start = cycle;
    while (h_state[handle] != H_RELEASED && cycle - start < 300)
      @(negedge clk_core);
    ack(1, s, 0, '0);
    ack(2, a_ws[2], 1, sent_bitmap(2, a_ws[2], 1, 100));
    wait_quiet();
    if (h_repeated[handle]) begin
      message = $sformatf("%s: SN %0d of agreement 1 released twice, first with reason %0d", name, s,
                          h_reason[handle]);
      outcome = 2;
    end else if (h_state[handle] != H_RELEASED
                 || (h_reason[handle] != ACKED && (must_ack || h_reason[handle] != LIFETIME))) begin
      message = $sformatf("%s: SN %0d of agreement 1, acknowledged %s its turn at %0d cycles, %s", name, s,
                          must_ack ? string'("after") : string'("around"), turn,
                          h_state[handle] != H_RELEASED ? "not released"
                          : $sformatf("released with reason %0d", h_reason[handle]));
      outcome = must_ack && h_reason[handle] == LIFETIME ? 4 : 2;
    end else if (h_reason[handle] == ACKED)
      outcome = 3;

    // every handle of agreement 2 gone once, as acknowledged
    foreach (handles[i])
      if (h_state[handles[i]] != H_RELEASED || h_reason[handles[i]] != ACKED || h_repeated[handles[i]])
        unreleased++;
    if (unreleased != 0) begin
      message = {message == "" ? name : message,
                 $sformatf(", and %0d of %0d MPDUs of agreement 2 not released once as acknowledged", unreleased,
                           handles.size())};
      outcome = 2;
    end
  endtask

  // The last sweep. Each block starts one past the older MPDU that follows the block before. Every older MPDU
  // takes a slot that its own round leaves out, so the blocks go round the window twice, and a block ends early
  // where that puts the next older MPDU on a slot already covered.
  static task automatic acked_skip_blocks(inout int rounds, inout int failed);
    bit covered[SLOTS];
    int uncovered = SLOTS;
    int count = 0;
    int wrong = 0;
    int again = 0;
    string wrong_at = "";
    string blocks = "";

    while (uncovered > 0 && count < 40) begin
      int older = a_nseq[1];
      int size = 15;
      int header = 30 + count % 4;
      int outcome;
      string message;
      for (int k = 15; k > 0; k--)
        if (covered[(older + k + 1) % SLOTS]) begin
          size = k;
          break;
        end
      acked_skip_block(size, header, outcome, message);

      // a lifetime check between the skips and the block-ack's check, as in the other sweeps
      if (outcome == 4) begin
        $display("%s; run again", message);
        again++;
        older = a_nseq[1];
        acked_skip_block(size, header, outcome, message);
        if (outcome == 4)
          outcome = 2;
      end
      for (int k = 1; k <= size; k++)
        if (!covered[(older + k) % SLOTS]) begin
          covered[(older + k) % SLOTS] = 1;
          uncovered--;
        end
      count++;
      blocks = {blocks, $sformatf(" %0d+%0d", (older + 1) & 4095, size)};
      if (outcome == 2) begin
        if (wrong == 0)
          fail(message);
        else
          $display("%s", message);
        wrong++;
        wrong_at = {wrong_at, $sformatf(" %0d", (older + 1) & 4095)};
      end
    end

    if (uncovered > 0)
      fail($sformatf("acked_skip at %0d lanes with an older MPDU in flight: %0d slots not covered in %0d rounds",
                     LANES, uncovered, count));
    if (wrong != 0)
      fail($sformatf("acked_skip at %0d lanes with an older MPDU in flight: wrong releases in %0d of %0d rounds (first skipped SN:%s)",
                     LANES, wrong, count, wrong_at));
    $display("acked skip with an older MPDU in flight: first skipped SN and block size:%s", blocks);
    $display("acked skip: %0d rounds at %0d lanes with an older MPDU in flight, %0d run again, %0d released wrongly",
             count, LANES, again, wrong);
    rounds += count;
    failed += wrong;
  endtask

  // Outcome 3: passed, 2: wrong release, 4: a block MPDU released as lifetime and nothing else wrong.
  static task automatic acked_skip_block(int size, int header, output int outcome, output string message);
    int older;
    int older_handle;
    int s;
    int block[$];
    int others[$];
    int missing = 0;
    int lifetime = 0;
    int other = 0;
    int repeated = -1;
    int unreleased = 0;
    longint start;
    string name;
    outcome = 3;
    message = "";

    // 15 offers of agreement 2 ahead of the older MPDU, every credit held
    credit_hold = 1;
    credit_release = 0;
    for (int k = 0; k < 15; k++)
      others.push_back(next_handle + k);
    enqueue(2, 15);
    wait_flight(15);
    older = a_nseq[1];
    older_handle = next_handle;
    enqueue(1, 1);
    wait_flight(16);
    wait_drivers();

    // the block expires before any credit lets the selector reach it
    s = a_nseq[1];
    for (int k = 0; k < size; k++)
      block.push_back(next_handle + k);
    enqueue(1, size);
    wait_drivers();
    wait_cycles(6);
    #(core_period_ns * 0.25);
    time_base = time_base + 1;
    wait_cycles(2);

    // The credits of agreement 2 return, and the selector skips the block. The void entries wait behind the older
    // MPDU's entry, so its skip ops reach the window only after the block-ack's check.
    credit_release = 15;
    start = cycle;
    while (flight_q.size() > 1 && cycle - start < 200)
      @(negedge clk_core);
    ack(1, s, 0, bits_from_to(0, size), header);
    start = cycle;
    while (ba_q.size() > 0 && cycle - start < 200)
      @(negedge clk_core);
    wait_settled();

    // older credit back, then an empty block-ack once the skip ops have landed
    credit_release = 1;
    start = cycle;
    while (flight_q.size() > 0 && cycle - start < 200)
      @(negedge clk_core);
    credit_hold = 0;
    credit_release = 0;
    wait_cycles(40);
    ack(1, s, 0, '0);
    ack(2, a_ws[2], 1, sent_bitmap(2, a_ws[2], 1, 100));
    wait_quiet();

    name = $sformatf("acked_skip at %0d lanes with an older MPDU in flight, SN %0d held, SN %0d to %0d skipped and acknowledged %0d cycles after the credits",
                     LANES, older, s, (s + size - 1) & 4095, header);
    foreach (block[i])
      if (h_state[block[i]] != H_RELEASED)
        missing++;
      else if (h_repeated[block[i]]) begin
        if (repeated < 0)
          repeated = i;
      end else if (h_reason[block[i]] == LIFETIME)
        lifetime++;
      else if (h_reason[block[i]] != ACKED)
        other++;
    foreach (others[i])
      if (h_state[others[i]] != H_RELEASED || h_reason[others[i]] != ACKED || h_repeated[others[i]])
        unreleased++;

    if (repeated >= 0) begin
      message = $sformatf("%s: SN %0d of agreement 1 released twice, first with reason %0d", name,
                          (s + repeated) & 4095, h_reason[block[repeated]]);
      outcome = 2;
    end else if (missing != 0 || lifetime != 0 || other != 0) begin
      message = $sformatf("%s: %0d of %0d not released, %0d released as lifetime and %0d with another reason", name,
                          missing, size, lifetime, other);
      outcome = missing == 0 && other == 0 ? 4 : 2;
    end

    // the older MPDU expired in flight and leaves as lifetime at the empty block-ack
    if (h_state[older_handle] != H_RELEASED || h_repeated[older_handle] || h_reason[older_handle] != LIFETIME) begin
      message = {message == "" ? name : message,
                 $sformatf(", and the older SN %0d %s", older,
                           h_state[older_handle] != H_RELEASED ? "not released"
                           : h_repeated[older_handle] ? "released twice"
                           : $sformatf("released with reason %0d", h_reason[older_handle]))};
      outcome = 2;
    end
    if (unreleased != 0) begin
      message = {message == "" ? name : message,
                 $sformatf(", and %0d of 15 MPDUs of agreement 2 not released once as acknowledged", unreleased)};
      outcome = 2;
    end
  endtask

  // Five sent reports, one every two cycles, go to the idle indexes 3 to 7. Each is ignored and counted in
  // SENT_ERRORS, but still takes a turn of the window, and no two merge since their indexes differ.
  static task automatic acked_skip_reports(int at);
    repeat (at) @(negedge clk_core);
    #(core_period_ns * 0.25);
    for (int k = 0; k < 5; k++)
      sent_beat(32'(3 + k));
  endtask

  // A core reset clears a selector that stopped, and both agreements start again. The ring learns of the core
  // leaving reset some cycles after the credit burst, so the set-ups wait.
  static task automatic acked_skip_recover();
    credit_hold = 0;
    credit_release = 0;
    core_reset_assert();
    wait_cycles(20);
    core_release();
    wait_quiet();
    wait_cycles(100);
    acked_skip_setup();
  endtask

  // 23. LIFETIME CHECKS WHILE THE BUILDER HOLDS ITS CREDITS
  // Four sent MPDUs of agreement 3 expire while the builder holds all 16 credits on agreement 1, whose MPDUs two
  // block-acks acknowledge in flight. No block-ack follows, so the lifetime checks must release the four within
  // 1024 cycles and one round of checks after the last block-ack, although no credit comes back.
  static task automatic test_held_credits();
    int bound = 1024 + (LANES == 4 ? 5500 : SILENT_WINDOW);
    int hold = bound + 3000;
    int s;
    int expiring[$];
    int acknowledged[$];
    int released = 0;
    int by_bound = 0;
    int held_released;
    int wrong = 0;
    longint last_ba;
    longint done_at = 0;
    longint returned_at;
    watchdog_cycles = 2 * hold + 20000;
    credit_delay_min = 1;
    credit_delay_max = 1;
    bench_start();
    agr_setup(3, 1553, 9, 64, 7, 20, 2040);
    agr_setup(1, 1551, 9, 256, 7, 1023, 4088);

    // four of agreement 3 sent, their credits back
    for (int k = 0; k < 4; k++)
      expiring.push_back(next_handle + k);
    enqueue(3, 4);
    wait_sent(3, 1);
    wait_cycles(20);

    // every credit out on agreement 1
    credit_hold = 1;
    s = a_nseq[1];
    for (int k = 0; k < 16; k++)
      acknowledged.push_back(next_handle + k);
    enqueue(1, 16);
    wait_flight(credits_granted);
    wait_drivers();

    // 15 acknowledged, then 100 cycles later all 16
    ack(1, s, 1, bits_from_to(0, 15));
    while (ba_q.size() > 0)
      @(negedge clk_core);
    wait_cycles(100);
    ack(1, s, 1, bits_from_to(0, 16));
    while (ba_q.size() > 0)
      @(negedge clk_core);
    last_ba = ba_last_cycle[1];

    // 30 ticks in 100 cycles put agreement 3 past its lifetime
    for (int k = 0; k < 30; k++) begin
      time_base = time_base + 1;
      wait_cycles(3);
    end
    wait_cycles(10);

    // lifetime releases with the credits still held
    do begin
      @(negedge clk_core);
      released = 0;
      foreach (expiring[i])
        if (h_state[expiring[i]] == H_RELEASED)
          released++;
      if (cycle - last_ba <= bound)
        by_bound = released;
    end while (cycle - last_ba < hold && released < 4);
    done_at = cycle;
    held_released = released;
    if (by_bound < 4)
      fail($sformatf("held_credits at %0d lanes: %0d of 4 expired MPDUs of agreement 3 released within %0d cycles of the last block-ack and %0d within %0d, with the builder holding %0d credits",
                     LANES, by_bound, bound, released, done_at - last_ba, flight_q.size()));
    else
      $display("held credits: the four expired MPDUs released %0d cycles after the last block-ack with %0d credits held",
               done_at - last_ba, flight_q.size());

    // credits back: every handle leaves once with its reason
    credit_hold = 0;
    returned_at = cycle;
    wait_quiet();
    while (released < 4 && cycle - returned_at < bound) begin
      @(negedge clk_core);
      released = 0;
      foreach (expiring[i])
        if (h_state[expiring[i]] == H_RELEASED)
          released++;
    end
    foreach (expiring[i])
      if (h_state[expiring[i]] != H_RELEASED || h_reason[expiring[i]] != LIFETIME)
        wrong++;
    foreach (acknowledged[i])
      if (h_state[acknowledged[i]] != H_RELEASED || h_reason[acknowledged[i]] != ACKED)
        wrong++;
    if (wrong != 0)
      fail($sformatf("held_credits at %0d lanes: %0d of 20 handles not released once with their reason after the credits returned",
                     LANES, wrong));
    $display("held credits: %0d of 4 expired MPDUs released while the credits were held, %0d of 20 handles wrong %0d cycles after they returned",
             held_released, wrong, cycle - returned_at);
  endtask

  // 24. CREDIT POINTER AROUND A FULL IN-FLIGHT FIFO
  // Agreement 1 (lifetime 10) has 60 expired new MPDUs, and agreements 2 and 4 have 40 each, when the builder returns
  // the 16 credits it held on agreement 3. The selector voids every turn of agreement 1 between offers of 2 and 4,
  // and its last 20 turns in a row, while a PPDU report for each of agreements 10 to 29 keeps the window busy. Void
  // entries then wait at the head of a full in-flight FIFO. The builder holds its credits again, and block-acks
  // acknowledge every offer of 2 and 4. No MPDU may leave before its own credit returns, and once the credits return
  // all 80 must be offered.
  static task automatic test_credit_lap();
    int rounds = 8;
    int limit = 2000;
    int first_handle;
    int report_part [8];
    int hold_part [8];
    int early_rounds = 0;
    int short_rounds = 0;
    int unreleased = 0;
    int repeated = 0;
    int reasons [6];
    string early_at = "";
    string short_at = "";
    watchdog_cycles = 300000;
    credit_delay_min = 1;
    credit_delay_max = 1;
    bench_start();
    first_handle = next_handle;
    agr_setup(1, 1561, 10, 256, 7, 10, 4000);
    agr_setup(2, 1562, 10, 256, 7, 1023, 100);
    agr_setup(3, 1563, 10, 256, 7, 1023, 2100);
    agr_setup(4, 1564, 10, 256, 7, 1023, 3050);
    for (int a = 10; a < 30; a++)
      agr_setup(a, 1570 + a, 11, 64, 7, 1023, (150 * a) & 4095);
    sent_manual++;

    // Each round draws its two delays from a different eighth of their ranges, in an order drawn from the seed, so
    // that every run reaches the ends of both ranges.
    shuffle(report_part);
    shuffle(hold_part);

    for (int round = 1; round <= rounds; round++) begin
      int report_delay = part_of_range(20, 62, report_part[round - 1], rounds);
      int hold_delay = part_of_range(0, 20, hold_part[round - 1], rounds);
      int early_before = flight_releases;
      int ntx_before [5];
      int offered [5];
      int in_flight;
      longint start;

      // one MPDU of each of agreements 10 to 29 offered, its credit back and not yet on the air
      for (int a = 10; a < 30; a++)
        enqueue(a, 1);
      wait_sent(10, 20);

      // every credit out on agreement 3
      credit_hold = 1;
      credit_release = 0;
      enqueue(3, 16);
      wait_flight(credits_granted);
      wait_drivers();

      // 60 of agreement 1 and 40 each of agreements 2 and 4 wait, and those of agreement 1 expire
      ntx_before[2] = a_ntx[2];
      ntx_before[4] = a_ntx[4];
      enqueue(1, 60);
      enqueue(2, 40);
      enqueue(4, 40);
      wait_drivers();
      set_time(time_base + 20);

      // credits back, and from now on one cycle after each offer
      credit_hold = 0;
      wait_cycles(report_delay);

      // one PPDU carries the MPDUs of agreements 10 to 29, a report beat every other cycle
      for (int a = 10; a < 30; a++)
        ppdu_send(a);
      start = cycle;
      while (sent_q.size() > 0 && cycle - start < 200)
        @(negedge clk_core);
      wait_cycles(hold_delay);

      // credits held, and 30 cycles later every offer of agreements 2 and 4 acknowledged
      credit_hold = 1;
      wait_cycles(30);
      offered[2] = sn_offset(a_ntx[2], ntx_before[2]);
      offered[4] = sn_offset(a_ntx[4], ntx_before[4]);
      in_flight = flight_q.size();
      ack(2, a_ws[2], 1, sent_bitmap(2, a_ws[2], 1, 100));
      ack(4, a_ws[4], 1, sent_bitmap(4, a_ws[4], 1, 100));
      start = cycle;
      while (ba_q.size() > 0 && cycle - start < 200)
        @(negedge clk_core);
      wait_settled();
      wait_cycles(100);

      // credits back: the acknowledged offers leave and the rest of agreements 2 and 4 follows
      credit_hold = 0;
      start = cycle;
      while ((a_ntx[2] != a_nseq[2] || a_ntx[4] != a_nseq[4] || a_queued[2] != 0 || a_queued[4] != 0)
             && cycle - start < limit)
        @(negedge clk_core);
      offered[2] = sn_offset(a_ntx[2], ntx_before[2]);
      offered[4] = sn_offset(a_ntx[4], ntx_before[4]);
      if (offered[2] != 40 || offered[4] != 40) begin
        short_rounds++;
        short_at = {short_at, $sformatf(" %0d (%0d+%0d)", round, offered[2], offered[4])};
        if (short_rounds == 1)
          fail($sformatf("credit_lap round %0d at %0d lanes: offers stopped, %0d of 40 MPDUs of agreement 2 and %0d of 40 of agreement 4 offered within %0d cycles of the credits' return",
                         round, LANES, offered[2], offered[4], limit));
      end
      wait_quiet();

      // the skipped MPDUs of agreement 1 leave with the next check
      ack(1, a_ws[1], 0, '0);
      wait_quiet();

      if (flight_releases != early_before) begin
        early_rounds++;
        early_at = {early_at, $sformatf(" %0d", round)};
      end
      $display("credit lap: round %0d at %0d lanes, reports %0d cycles after the credits returned, credits held %0d cycles after the last report, %0d in flight and %0d and %0d of agreements 2 and 4 offered at the block-acks, %0d released before their credit returned",
               round, LANES, report_delay, hold_delay, in_flight, offered[2], offered[4],
               flight_releases - early_before);
    end

    // credits all back, every agreement torn down: each handle leaves once
    credit_hold = 0;
    wait_quiet();
    teardown_all();
    wait_quiet();
    built_q.delete();
    sent_manual--;
    for (int r = 0; r < 6; r++)
      reasons[r] = 0;
    for (int h = first_handle; h != next_handle; h = h + 1 == HANDLES ? 1 : h + 1)
      if (h_state[h] != H_RELEASED)
        unreleased++;
      else if (h_repeated[h])
        repeated++;
      else if (h_reason[h] < 6)
        reasons[h_reason[h]]++;
    $display("credit lap: %0d rounds at %0d lanes, %0d handles released: %0d acknowledged, %0d lifetime, %0d flushed, %0d with another reason",
             rounds, LANES, next_handle - first_handle, reasons[ACKED], reasons[LIFETIME], reasons[FLUSHED],
             reasons[RETRY_LIMIT] + reasons[REFUSED]);
    if (early_rounds != 0)
      fail($sformatf("credit_lap at %0d lanes: in %0d of %0d rounds (%s) an MPDU was released while its own credit, counted in offer order, had not returned",
                     LANES, early_rounds, rounds, early_at.substr(1, early_at.len() - 1)));
    if (short_rounds != 0)
      fail($sformatf("credit_lap at %0d lanes: offers stopped in %0d of %0d rounds (round and offers of agreements 2 and 4:%s)",
                     LANES, short_rounds, rounds, short_at));
    if (unreleased != 0 || repeated != 0)
      fail($sformatf("credit_lap at %0d lanes: after the tear-downs %0d handles not released and %0d released more than once",
                     LANES, unreleased, repeated));
  endtask

  // the numbers 0 to 7 in an order drawn from the seed
  static function automatic void shuffle(output int order [8]);
    foreach (order[k])
      order[k] = k;
    for (int k = 7; k > 0; k--) begin
      int other = $urandom_range(k, 0);
      int value = order[k];
      order[k] = order[other];
      order[other] = value;
    end
  endfunction

  // a random value from the given part of parts equal parts of low to high
  static function automatic int part_of_range(int low, int high, int part, int parts);
    int size = high - low + 1;
    return $urandom_range(low + size * (part + 1) / parts - 1, low + size * part / parts);
  endfunction

  // 25. ENQUEUE MEETING THE TEAR-DOWN OF ITS AGREEMENT
  // Agreement 2 has eight MPDUs sent and reported when its tear-down is written, and one more MPDU is enqueued g
  // cycles after the ring node takes the write, for g from 0 to 59. The MPDU must leave flushed, whether or not it
  // was offered first, or its enqueue must be refused. None may leave as lifetime.
  static task automatic test_teardown_skip();
    int sweep = 60;
    int refused = 0;
    int offered_flushed = 0;
    int flushed = 0;
    int lifetime = 0;
    int wrong = 0;
    string outcomes = "";
    string lifetime_at = "";
    string wrong_at = "";
    logic [31:0] lifetime_before;
    logic [31:0] lifetime_count;
    watchdog_cycles = 400000;
    credit_delay_min = 1;
    credit_delay_max = 1;
    bench_start();
    reg_read(R_COUNTERS + 4 * REL_LIFETIME, lifetime_before);

    for (int g = 0; g < sweep; g++) begin
      int handle;
      int edges;
      int after;
      longint offers_before;
      longint take_cycle;
      realtime take_time;
      string outcome;

      // eight MPDUs offered, credits back and on the air
      agr_setup(2, 1572, 3, 256, 7, 1023, (300 + 67 * g) & 4095);
      enqueue(2, 8);
      wait_sent(2, 1);
      wait_quiet();
      offers_before = offers_seen;

      // The node takes the write on the rising ring edge half a ring cycle after its frame appears on ring_in, so
      // the enqueue beat is placed by counting the core edges up to that ring edge.
      fork
        agr_teardown(2);
      join_none
      do
        @(negedge clk_core);
      while (!(ring_in_valid && ring_in_data[63:62] == 2'b01 && ring_in_data[47:32] == R_CMD
               && ring_in_data[7:0] == 3));
      take_time = ring_edge_time + ring_period_ns;
      edges = int'($floor((take_time - core_period_ns / 2.0) / core_period_ns))
              - int'($floor(($realtime - core_period_ns / 2.0) / core_period_ns));
      take_cycle = cycle + edges;
      #(core_period_ns * 0.25);
      handle = next_handle;
      enqueue(2, 1, edges + g - 1);
      wait_drivers();
      after = int'(enq_last_cycle - take_cycle - 1);
      if (after != g)
        $display("teardown skip: enqueue %0d cycles after the node took the tear-down, meant %0d", after, g);
      while (ring_completed < ring_issued)
        @(negedge clk_core);
      agr_wait_idle(2);
      wait_quiet();

      if (h_state[handle] == H_RELEASED && !h_repeated[handle] && h_reason[handle] == REFUSED) begin
        refused++;
        outcome = "R";
      end else if (h_state[handle] == H_RELEASED && !h_repeated[handle] && h_reason[handle] == FLUSHED) begin
        if (offers_seen != offers_before) begin
          offered_flushed++;
          outcome = "OF";
        end else begin
          flushed++;
          outcome = "F";
        end
      end else if (h_reason[handle] == LIFETIME) begin
        lifetime++;
        lifetime_at = {lifetime_at, $sformatf(" %0d", after)};
        outcome = "L";
      end else begin
        wrong++;
        wrong_at = {wrong_at, $sformatf(" %0d", after)};
        outcome = h_state[handle] != H_RELEASED ? "held" : h_repeated[handle] ? "twice"
                  : $sformatf("reason %0d", h_reason[handle]);
      end
      outcomes = {outcomes, $sformatf(" %0d:%s", after, outcome)};
    end

    reg_read(R_COUNTERS + 4 * REL_LIFETIME, lifetime_count);
    lifetime_count -= lifetime_before;
    $display("teardown skip: enqueue cycles after the node took the tear-down and outcome (R refused, OF offered and flushed, F flushed unoffered, L lifetime):%s",
             outcomes);
    $display("teardown skip: %0d enqueues at %0d lanes, %0d refused, %0d offered and flushed, %0d accepted and flushed unoffered, %0d released as lifetime, %0d otherwise",
             sweep, LANES, refused, offered_flushed, flushed, lifetime, wrong);
    if (lifetime != 0 || lifetime_count != 0)
      fail($sformatf("teardown_skip at %0d lanes: %0d of %0d MPDUs enqueued as agreement 2 was torn down released with reason lifetime (enqueue cycles after the node took the tear-down:%s) and REL_LIFETIME rose by %0d, where each must be flushed or refused",
                     LANES, lifetime, sweep, lifetime_at, lifetime_count));
    if (wrong != 0)
      fail($sformatf("teardown_skip at %0d lanes: %0d of %0d MPDUs enqueued as agreement 2 was torn down not released once as flushed or refused (enqueue cycles after the node took the tear-down:%s)",
                     LANES, wrong, sweep, wrong_at));
  endtask

endclass
