place-3: placement with repair after the first RTL timing pass
==============================================================

The RTL of commit 3b48978 ran through the flow of commit ad05091 on six threads: synthesis (130,813 cells, 16,693 um2),
floorplan (S = 333.18 um, die 83,257 um2 as the bounding square, 51.9 percent starting utilization over the L),
macros, pins, grid (``check_power_grid`` passes on VDD and VSS), scan swap (21,432 flops to ``SDFHx1``), global
placement (routability-driven, 6 minutes), stitching into eight chains (seven of 3,022 or 3,023 ``clk_core`` flops,
one of 273 ``clk_ring`` flops) and placement with ``repair_design``, ``repair_timing`` on the worst tenth of the
failing endpoints and detailed placement.

From the placement stage's log::

    [INFO RSZ-0034] Found 2158 slew violations.
    [INFO RSZ-0038] Inserted 5624 buffers in 2160 nets.
    [INFO RSZ-0094] Found 3989 endpoints with setup violations.
           0* | ... | -642.310 |  -114147.8 |  -776795.2 |   3989 | u_window.retry_sn_q\[0\]$_DFF_P_/D
    wns max -169.1
    tns max -125252.6
    standard cells 136673 (taps and end caps aside)
    LVT 19.5%  RVT 67.2%  SLVT 13.3%

Failing endpoint groups after placement::

    -169 128 u_ingest.r_bits[]          skid select of 128 bits fanning out into the rotate, 26 cells
    -154  12 u_record_store.rq_slot[]   64:1 next-transmit mux from the selector's pick into the read queue
    -152 110 u_record_store.walk_word[]
    -148   6 u_cam.b_index_q[]          (-145 a_index_q)
    -148   1 enq_ready                  output port, 650 ps budget
    -146 317 u_selector.g_entry[]
    -129 183 u_window.w1_retry[]
    -122 631 u_pointer_table.g_entry[]

The paths are long in logic (26 cells) rather than in wire, so the next step is a second RTL pass on these groups;
the output ports ``enq_ready`` and ``agg_valid`` must come straight from a flop. The SLVT share, 13.3 percent, is
within the specification's 35 percent.

Not checked in this run: hold (no clock tree), routing, and the fast corner.
