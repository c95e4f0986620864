Route-19: the eleven mends with the walk's lane pick by context
================================================================

Route-19 lays out the RTL of commit adf490c with the flow of commit adc9742. The RTL is route-18's (the eleven
mends, and the data enable of the walk's context registers) with one more timing change. Each walk context picks its
lanes' codes and in-flight entries from a position copy of its own, and the walk's context index then selects among
the three lane sets. Route-18's placement had its worst paths through the buffer trees of ``act_ctx`` and
``act_position``, which drove the selects of all three contexts' 512-bit code vectors. ``make views THREADS=12``
started at 06:23 on 27 December in a clean work tree (``/var/cache/baqm-build19``). Times are the stage databases'
file times (UTC).

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 06:30
     - 144,894 standard cells, 18,622.0 um2, 23,994 flops, 847 clock gates; LVT 17.8%, RVT 71.5%, SLVT 10.7%
       (route-18: 145,763 cells, 18,731.3 um2, 23,976 flops)
   * - floorplan, macros, pins
     - 06:30
     - S = 340.740 um, die 87,077.8 um2, utilization 51.84%
   * - power grid
     - 06:33
     - ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS feed points as the committed
       ``signoff/power_sources.toml``
   * - global placement
     - 06:39
     - WNS -63,152.6 ps on the unbuffered nets, before any repair
   * - stitching
     - 06:40
     - seven chains of up to 3,387 flops on ``clk_core`` and 273 on ``clk_ring``; 1,982 flops may be
       synchronizer first stages and end no chain

Placement
---------

Placement with repair ran from 06:40 to 07:55, 75 minutes, and ended at WNS -111.5 ps and TNS -19.65 ns on the
flow's estimate, with 144,881 standard cells and LVT 19.5%, RVT 71.6%, SLVT 8.9%.

.. list-table::
   :header-rows: 1

   * - figure
     - route-19
     - route-18
     - route-17
   * - ``repair_design``
     - 11,444 buffers in 2,519 nets
     - 11,786 in 2,648
     - 11,285 in 2,503
   * - first setup repair
     - -903.6 ps on 8,430 endpoints to -113.9 ps on 3,265
     - -1,394.6 ps on 7,123 to -249.9 ps on 5,514
     - -1,033.7 ps on 7,586 to -79.0 ps on 1,472
   * - second setup repair
     - -129.0 ps on 3,327 to -108.8 ps on 777
     - -253.5 ps on 5,599 to -158.7 ps on 2,802
     - to -58.6 ps on 588
   * - after legalization
     - -111.5 ps, TNS -19.65 ns
     - -167.5 ps, TNS -218.26 ns
     - -64.2 ps, TNS -7.29 ns

``flow/probes/setup_groups.tcl`` on the placement database counts 1,019 failing endpoints in 56 register groups. The
sent-report entries, 1,344 endpoints at -135.6 ps in route-18, no longer fail. The walk's load is still the worst::

     slack  count  group (start of the worst path)
    -111.5     10  u_walk.act_lifetime[]          (u_walk.g_pick[0].position_copy[2])
    -111.0      1  u_window.w1_any_code           (u_window.stage_header[97])
    -103.6     17  u_walk.g_pick[].position_copy[] (u_walk.g_pick[0].position_copy[2])
     -80.9      5  u_walk.act_position[]          (u_walk.g_pick[0].position_copy[2])
     -70.1      3  u_release.late_free[]          (u_selector.head[0])
     -49.5    377  u_pointer_table.g_entry[].nseq_q[]  (u_record_store.g_enqueue[0].enq_q[47])
     -33.8     84  u_pointer_table.g_entry[].ws_q[]    (u_window.w1_ws[7])

The walk's worst path now reaches 283.8 ps through the buffer tree of one context's position copy, which still
selects 16 code bits out of 512, and 583.2 ps after that select. It then takes 715 ps more through the bank conflict
and the load to ``act_lifetime[6]`` (1,298.6 ps against 1,210 ps), 255 ps of it in wire buffers between the code
registers and the walk's sequencer.
