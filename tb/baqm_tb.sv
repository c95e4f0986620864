`timescale 1ns / 1ps

module baqm_tb;

  // CLOCKS AND RESETS
  real core_period_ns = 1.25;
  real ring_period_ns = 10.0;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 1;
  logic rst_ring_n = 1;

  // PORTS
  logic ba_valid = 0;
  logic ba_last = 0;
  logic [127:0] ba_data = '0;
  logic ba_ready;
  logic agg_valid;
  logic [63:0] agg_data;
  logic agg_flush;
  logic agg_credit = 0;
  logic agg_sent_valid = 0;
  logic [31:0] agg_sent_data = '0;
  logic enq_valid = 0;
  logic [63:0] enq_data = '0;
  logic enq_ready;
  logic rel_valid;
  logic [255:0] rel_data;
  logic rel_ready = 1;
  logic [9:0] time_base = '0;
  logic ring_in_valid = 0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // BAQM_LANES builds the bench at another lane count
  baqm `ifdef BAQM_LANES #(.LANES(`BAQM_LANES)) `endif dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ba_valid(ba_valid),
    .ba_last(ba_last),
    .ba_data(ba_data),
    .ba_ready(ba_ready),
    .agg_valid(agg_valid),
    .agg_data(agg_data),
    .agg_flush(agg_flush),
    .agg_credit(agg_credit),
    .agg_sent_valid(agg_sent_valid),
    .agg_sent_data(agg_sent_data),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_ready(enq_ready),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_ready(rel_ready),
    .time_base(time_base),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "baqm_tb_model.svh"
  `include "baqm_tb_agents.svh"
  `include "baqm_tb_ring.svh"
  `include "baqm_tb_tests.svh"

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #3.3;
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // WATCHDOG
  always @(posedge clk_core)
    if (cycle - watchdog_from > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d core cycles", cycle);
      $finish;
    end

  // TEST SELECTION
  initial begin
    automatic string name = "workload";
    automatic int seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_agreement));
    void'($urandom(seed));
    for (int a = 0; a < AGREEMENTS; a++) begin
      a_state[a] = 0;
      a_epoch[a] = 0;
      a_race[a] = 0;
      a_window[a] = 0;
      a_window_wide[a] = 0;
      a_queued[a] = 0;
      traffic_mode[a] = 0;
      ba_last_cycle[a] = 0;
      clear_agreement(a);
    end
    for (int h = 0; h < HANDLES; h++)
      h_state[h] = H_FREE;
    for (int c = 0; c < COUNTERS; c++)
      expect_count[c] = 0;
    for (int i = 0; i < 8; i++) begin
      time_history[i] = 0;
      total_history[i] = 0;
    end
    $display("test %s, seed %0d, core clock %0.3f ns", name, seed, core_period_ns);

    // both resets fall shortly after time zero, before the first clock edge
    #0.1;
    rst_core_n = 0;
    rst_ring_n = 0;
    // a comma-separated list runs its scenarios one after the other, each from idle agreements
    begin
      string names[$];
      int from = 0;
      for (int i = 0; i <= name.len(); i++)
        if (i == name.len() || name[i] == ",") begin
          names.push_back(name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        if (i > 0)
          scenario::between();
        watchdog_from = cycle;
        case (names[i])
          "workload": scenario::test_workload();
          "bitmaps": scenario::test_bitmaps();
          "same_agreement": scenario::test_same_agreement();
          "retries": scenario::test_retries();
          "agreements": scenario::test_agreements();
          "refusals": scenario::test_refusals();
          "backpressure": scenario::test_backpressure();
          "ring": scenario::test_ring();
          "core_reset": scenario::test_core_reset();
          "ring_reset": scenario::test_ring_reset();
          "reset_edges": scenario::test_reset_edges();
          "update": scenario::test_update();
          "random": scenario::test_random();
          "hazards": scenario::test_hazards();
          "stalled_release": scenario::test_stalled_release();
          "late_release_stall": scenario::test_late_release_stall();
          "late_release_rounds": scenario::test_late_release_rounds();
          "skip_raise": scenario::test_skip_raise();
          "acked_skip": scenario::test_acked_skip();
          "held_credits": scenario::test_held_credits();
          "credit_lap": scenario::test_credit_lap();
          "teardown_skip": scenario::test_teardown_skip();
          "held_age": scenario::test_held_age(64, 60000, 90000);
          "held_age_fast": scenario::test_held_age(16, 26000, 60000);
          "reset_crossing": scenario::test_reset_crossing();
          "lane_rate": scenario::test_lane_rate();
          "tail_loss", "taken_retry", "busy_failure", "retry_race", "age_wrap", "report_window":
            scenario::test_hazards(names[i]);
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
      end
    end
    scenario::bench_finish();
  end

endmodule
