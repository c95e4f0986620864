Route-17: the nine mends in one layout
======================================

Route-17 lays out the RTL of commit 73372e3, which adds two mends to the seven of route-16. A block-ack that
acknowledges a new MPDU as the selector skips it now releases the MPDU once as acknowledged, and the offers go on
(``acked_skip``). The checks go on while the builder holds its credits, because a lane group waits only while its
possible flags outnumber the free late-release entries (``held_credits``). The same RTL restructures two paths for
timing without changing the function. The flow is route-16's, except that the final views now come from the ECO
stage (commit adc9742). ``make views THREADS=12`` started at 21:21 on 25 December in a clean work tree of 73372e3,
in the cache of the earlier starts (``/var/cache/baqm-build17``); the synthesis stamp follows the RTL, so every
stage ran again. Times are the stage databases' file times (UTC).

Earlier starts
--------------

Three earlier starts in the same session were stopped, each on a path that the next commit shortens.

.. list-table::
   :header-rows: 1

   * - start
     - RTL
     - stopped in
     - finding
   * - 18:32
     - 1d8f139
     - placement's first setup repair
     - ``repair_design`` inserted 11,992 buffers in 2,659 nets, and the setup repair started from -1,202.8 ps on
       7,465 endpoints, the worst at ``u_walk.act_position[4]`` on the walk's advance. On the synthesized netlist
       (OpenSTA at SS, ideal clocks, no wires) that path ran from the lane stage's entry index through the select
       of gone entries, the count of possible flags and its compare with the free entries, 835 ps in all. Commit
       ceede11 decides the wait a cycle ahead into a flop (799 ps to the same registers, from ``act_ctx``)
   * - 19:39
     - ceede11
     - the hold stage
     - placement ended at WNS -345.2 ps and TNS -993.1 ns on 5,964 endpoints (route-15: -32.9 ps, -0.17 ns). The
       skip op's decision selected the op's slot out of the 256-bit sent range and completed masks and fanned the
       bit back out to all 256 slots of ``w1_completed`` and ``w1_retry``: 854 ps on the synthesized netlist and
       1,532 ps after placement, through two chains of ten buffers. With ``skipped`` and ``write_completed`` that
       is about 770 endpoints, which took the setup repair that works on the worst tenth, so the rest of the design
       stayed near -300 ps (``u_sent`` retries -305.7 ps, the pointer table's window starts -267.7 ps). Commit
       06dd17c decides the mark slot by slot and sets ``skipped`` from W2
   * - 21:14
     - 06dd17c
     - global placement
     - the skip mark's longest path on the synthesized netlist still ran from the state words' bypass select through
       the start and highest-SN compares before its fan-out (825 ps). Commit 73372e3 makes the compares on each of
       the three bypass starts and selects per group of sixteen slots, as the sent range does (817 ps to
       ``w1_completed``, now from ``write_start`` through the compares)

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 21:26
     - 144,364 standard cells, 18,608.9 um2, 23,951 flops, 848 clock gates; LVT 18.0%, RVT 69.0%, SLVT 13.0%
       (route-16: 143,977 cells, 18,624.9 um2, 23,945 flops)
   * - floorplan, macros, pins
     - 21:26
     - S = 340.200 um, die 86,802.0 um2, utilization 51.99% (route-16: 340.740 um, 51.84%)
   * - power grid
     - 21:28
     - both nets pass ``check_power_grid``. ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS
       feed points as route-15's, so ``signoff/power_sources.toml`` stands
   * - scan swap
     - 21:29
     - 23,941 flops swapped, none without a scan twin
   * - global placement
     - 21:32
     - WNS -63,141.0 ps on the unbuffered nets, before any repair (route-16: -34,456.0 ps)
   * - stitching
     - 21:33
     - seven chains of 3,381 or 3,382 flops on ``clk_core`` and 273 on ``clk_ring``; 1,957 flops may be
       synchronizer first stages and end no chain (route-16: 1,951)

Placement
---------

Placement with repair ran from 21:33 to 22:56, 83 minutes, and ended at WNS -64.2 ps and TNS -7.29 ns on the flow's
estimate (route-15: -32.9 ps, -0.17 ns), with 144,141 standard cells and LVT 19.7%, RVT 69.4%, SLVT 10.8%. Its
``repair_design`` inserted 11,285 buffers in 2,503 nets (route-15: 11,000 in 2,332). The first setup repair started
from -1,033.7 ps on 7,586 endpoints, the worst again at ``u_walk.act_position[4]``, and ended at -79.0 ps on 1,472;
the second ended at -58.6 ps on 588. The worst paths after legalization::

     -64.2  u_window.stage_header[82]  ->  u_window.skip_marked
     -42.1  u_window.stage_header[99]  ->  u_window.w1_retry[94]
     -32.3  u_window.w1_ws[5]          ->  u_pointer_table.g_entry[19].ws_q[3]

The first is the OR of the 256 skip marks into the one register that sets the agreement's skipped bit, the second a
slot's mark into W1, and the third the window start's write into the pointer table, which route-15 also had. An
OpenSTA run on the placement database (same estimate) counts the failing endpoints by register group: after those
three (1, 28 and 115 endpoints) come the walk's advance (``ready_count``, ``act_base``, ``act_position``, -23.8 to
-23.0 ps), the pointer table's next sequence numbers (199 at -23.5 ps) and the sent-report entries (-16.4 ps).

Tree, balance and hold
----------------------

The tree and restitch stages ended at 22:57 (377 leaf buffers moved to their registers, 186 leaf nets split) and the
balance stage at 23:02, at setup -214.4 ps and hold -134.3 ps before the hold stage's repairs. The hold stage ended at 23:22, 20 minutes. Its setup repair, which works on the
worst twentieth, took the 3,655 failing endpoints from -214.4 ps to -160.3 ps, and its hold repair inserted 6,305
buffers at 3,053 endpoints (route-15: 7,770 at 4,588). The stage ends at WNS -160.9 ps, TNS -194.2 ns and hold
+6.8 ps (route-15: -52.4 ps, -1.03 ns, -1.1 ps).

The worst path is the walk's own clock-gate enable, from ``u_walk.act_position[1]`` to ``u_walk.u_act_gate``. The
launch register sits on the ungated register tree, which starts behind a chain of twelve delay buffers and clocks
it at 587.7 ps, while the gate is clocked at 350.0 ps, so 1,112 ps of data path meets 237.7 ps less than a cycle::

     587.7  u_walk.act_position[1]/CLK   (register tree, after delaybuf_201 to delaybuf_212)
    1700.0  u_walk.u_act_gate.u_cell/ENA
    1600.0  u_walk.u_act_gate.u_cell/CLK (capture, 350.0 ps after the edge)
    -160.9  slack

An OpenSTA run on the hold database (propagated clocks, placement estimate) counts 3,036 failing endpoints, most of
them wide register groups: the sent-report entries (``high_q`` 768 at -131.9 ps, ``retries_q`` 562 at -126.3 ps),
the pointer table's window starts (290 at -132.5 ps), and the window's W1 and result registers (``w1_retry`` 153,
``w1_blocking`` 149, ``result_retry`` 125, ``result_completed`` 121, ``w1_completed`` 110, from -129.3 ps to -94.6
ps). Route-15's placement ended with far less negative slack (TNS -0.17 ns against -7.29 ns), which is the likely
reason that fewer of its paths failed once the tree's skew was added. That has not been checked path by path.

Global routing started at 23:22 and was stopped at 23:34 so that the working session could land. The stage databases
through the hold stage were left in the cache, and they were gone with the machine that held them when the next
session began on 27 December; the layout of this RTL restarts from synthesis.
