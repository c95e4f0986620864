{
  "top": "baqm",
  "files": [
    "rtl/baqm_agreement_cam.sv",
    "rtl/baqm_agreement_ctrl.sv",
    "rtl/baqm_clock_gate.sv",
    "rtl/baqm_core_regs.sv",
    "rtl/baqm_enqueue.sv",
    "rtl/baqm_first_set.sv",
    "rtl/baqm_ingest.sv",
    "rtl/baqm_lane.sv",
    "rtl/baqm_pointer_table.sv",
    "rtl/baqm_record_store.sv",
    "rtl/baqm_regs.sv",
    "rtl/baqm_release.sv",
    "rtl/baqm_reset_stretch.sv",
    "rtl/baqm_reset_sync.sv",
    "rtl/baqm_ring_node.sv",
    "rtl/baqm_selector.sv",
    "rtl/baqm_sent.sv",
    "rtl/baqm_slot_range.sv",
    "rtl/baqm_sram_256x128.sv",
    "rtl/baqm_sram_64x256.sv",
    "rtl/baqm_sram_64x28.sv",
    "rtl/baqm_sync.sv",
    "rtl/baqm_walk.sv",
    "rtl/baqm_window.sv",
    "rtl/baqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baqm_tb",
    "files": [
      "tb/baqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bitmaps",
      "+test=same_agreement",
      "+test=retries",
      "+test=agreements",
      "+test=refusals",
      "+test=backpressure,stalled_release,late_release_stall,late_release_rounds,skip_raise,acked_skip,held_credits,credit_lap,teardown_skip",
      "+test=ring",
      "+test=core_reset,ring_reset,reset_edges",
      "+test=update",
      "+test=hazards",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/baqm_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
