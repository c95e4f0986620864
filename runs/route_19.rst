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

Tree, balance and hold
----------------------

The tree and restitch stages ended at 07:57 (393 leaf buffers moved to their registers, 193 leaf nets split) and the
balance stage at 08:01, at setup -350.4 ps and hold -153.1 ps before the hold stage's repairs, with 4,848 setup
endpoints failing. The worst path, into the enqueue CAM's ``b_hit_q``, had met timing after placement (+32.5 ps on
ideal clocks); after the tree it ran through one inverter at 327.5 ps. That inverter drives the enable of
``u_enqueue.u_lookup_gate``, which the tree builder had cloned, moving the original 36 um west and putting the clone
90 um away at (116.7, 209.1). The net grew from 14.0 to 47.4 fF, and its slew from 216 to 737 ps::

     606.8  u_enqueue.rec_slot[2]/CLK     (behind u_enqueue.u_record_gate)
    1292.5  _135621_/Y
    1620.0  _135622_/Y  INVx1, 15 loads, 47.4 fF, 737 ps slew
    2067.1  u_cam.b_hit_q/D
    -313.5  slack at SS (-350.4 ps for the worst endpoint of the CAM)

``repair_design`` on the balance database in a session of its own found 33 slew violations and one capacitance
violation, inserted 67 buffers in 34 nets and resized 8 cells, and took the worst slack to -281.5 ps (TNS -300.8 to
-296.9 ns). The worst endpoints are then clock-gate enables launched from the ungated register tree, which the tree
builder delays to match the gated branches: the selector's offer gate (-281.5 ps), three ring counter gates of the
core registers (-248.6 to -205.4 ps) and the release port's output gate (-221.9 ps), with ``w1_any_code``
(-256.4 ps) and the walk's load (-200.8 ps) among them. Commit 6c07565 runs that repair at the start of the hold
stage. The first hold stage, on the flow of adc9742, started at 08:01 and was stopped at 08:13 in its setup repair.
``make views`` then went on from the hold stage in the same work tree, moved to commit 6c07565, and the stamps of the
earlier stages held.

The hold stage on 6c07565 ran from 08:13 to 08:33. Its design repair inserted 67 buffers in 34 nets, as in the trial.
Its setup repair on the worst twentieth took the 4,831 failing endpoints from -281.5 ps to -233.1 ps on 3,120, and
its hold repair inserted 7,618 buffers at 3,613 endpoints (route-17: 6,305 at 3,053). The stage ends at WNS -236.0
ps, TNS -127.39 ns and hold +3.2 ps (route-17: -160.9 ps, -194.2 ns, +6.8 ps). The worst paths are the window's
``w1_any_code`` from ``u_window.stage_header[97]`` (-236.0 ps), the selector's offer gate enable (-228.0 ps) and the
pointer table's window starts from ``u_window.w1_ws[6]`` (-155.6 ps).

Of the 4,831 endpoints failing after the design repair, 97 are clock-gate enables. Most of the worst start at the
core reset synchronizer (``u_core_reset.u_stage2``), whose output reaches the enables of the ring counters' gates
in ``u_core_regs`` (down to -248.6 ps), and at ``u_window.stage_valid[3]``, into the 64 pointer-table entries'
``u_nseq_gate`` (down to -92.1 ps).

.. figure:: route_19_hold.png

   Route-19's hold-stage database, drawn by ``flow/picture.py`` (macros grey, flops blue, clock gates orange,
   other logic green, M8 and M9 straps drawn over them).

Global routing
--------------

Global routing ran from 08:33 to 09:50 on the flow of 6c07565 and left no gcell overflow in its first routing
(1,946,004 um of wire, M2 37.5% and M3 39.7% used). Its design repair found 494 slew violations and inserted 806
buffers in 407 nets. The first setup repair took 3,384 failing endpoints from -307.4 ps (the offer gate's enable) to
-166.3 ps on 967, and the second, on all of them, to -157.6 ps on 27 (TNS -0.69 ns). Hold repair inserted 839
buffers at 881 endpoints. The stage ends at WNS -159.8 ps, TNS -1.31 ns and hold +9.7 ps (route-15: -2.6 ps, -0.01 ns,
+9.7 ps), worst on ``w1_any_code`` and the W1 blocking mask from ``u_window.stage_header[98]``::

    -159.8  u_window.stage_header[98]  ->  u_window.w1_any_code
     -57.8  u_window.stage_header[98]  ->  u_window.w1_blocking[169]
     -44.2  u_window.stage_header[98]  ->  u_window.w1_blocking[159]

The run was stopped at 09:56 in the first detailed-routing stage, so that the working session could land. The stage
databases through global routing stay in ``/var/cache/baqm-build19`` with the work tree ``/work/wt-r19`` at commit
6c07565, from which ``make views THREADS=12`` goes on at detailed routing while the RTL and the flow files are
unchanged. Setup at -159.8 ps before detailed routing is 81 ps short of route-13's sign-off figure of -79.0 ps, and
route-15 lost 80 ps between global routing and its final SPEF.
