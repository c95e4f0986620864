Route-13: the synthesis buffers removed before placement, and the window grid's stacks held to eight rows
========================================================================================================

Route-13 runs the flow of commit b537f43 from the power-grid stage. It has the two fixes that route-12's record calls
for: the window-state grid's M5-M8 stacks held to eight rows of cuts (drc M6.W.2), and ``remove_buffers`` ahead of
global placement (the serial buffer chains from synthesis). It also has the global-routing stage's port buffers. It ran in a
work tree with its own cache (``/var/cache/baqm-build13`` on this machine), whose synthesis to pin stages were copies
of route-11's with equal inputs, so make started at the grid stage. Grid to stitching ran at six threads, the
placement stage at six, and the tree and hold stages at eight.

Placement
---------

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - figures (slow corner, flow estimate)
   * - power grid
     - 23:49
     - both nets pass ``check_power_grid``
   * - scan swap
     - 23:49
     - 23,389 flops swapped, none without a scan twin
   * - global placement
     - 23:53
     - ``remove_buffers``: 11,611 buffers removed (RSZ-0026); WNS -75,994 ps on the unbuffered nets, before any repair
   * - stitching
     - 23:54
     - eight chains, as route-11
   * - placement with repair
     - 01:28
     - WNS -24.7 ps, TNS -6.19 ns, 136,491 standard cells, SLVT 11.1%

Against route-11's placement stage (``runs/route_11.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-13
   * - ``repair_design``
     - 6,304 buffers in 1,751 nets, 1,140 resized, +3.7% area
     - 10,869 buffers in 2,377 nets, 1,439 resized, +6.0% area
   * - first setup repair, start
     - -739.7 ps, 3,740 endpoints
     - -733.6 ps, 5,908 endpoints
   * - first setup repair, end
     - -40.3 ps, 1,252 endpoints
     - -57.2 ps, 1,892 endpoints
   * - stage report
     - WNS -25.9 ps, TNS -36.5 ns
     - WNS -24.7 ps, TNS -6.19 ns
   * - standard cells
     - 143,401
     - 136,491
   * - SLVT share
     - 15.2%
     - 11.1%
   * - stage time
     - 23.1 minutes at eight threads
     - 94 minutes at six threads

So placement ends with about a sixth of the total negative slack, 6,910 fewer cells and less SLVT. The cost is time:
``repair_design`` on the unbuffered nets took about 65 of the stage's 94 minutes. From an empty cache the flow now
needs about an hour more to the end of placement.

Tree and hold stages
--------------------

At eight threads, 01:32 to 02:26:

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-13
   * - after the tree, restitch and balance (setup, hold)
     - -187.0 ps, -122.5 ps
     - -261.3 ps, -101.0 ps
   * - setup pass of the hold stage
     - to -81.1 ps, 1,718 endpoints left
     - to -148.8 ps, 2,006 endpoints left
   * - hold repair
     - 7,300 buffers, +5.1 ps
     - 7,466 buffers from -107.3 ps, +8.9 ps
   * - stage report
     - WNS -82.6 ps, TNS -85.49 ns
     - WNS -149.0 ps, TNS -125.76 ns

The worst path after the tree is no longer the window's fan-out. It runs from ``u_walk.act_position[2]``, on the
ungated register tree behind 13 delay buffers (clock at 588.1 ps), through the walk's next-position logic to the
enable of the walk's own clock gate ``u_walk.u_act_gate`` (ICGx1), whose clock pin the tree reaches 205 ps
earlier::

    588.1 ^ u_walk.act_position[2]$_DFFE_PP_/CLK     after delaybuf_208 to delaybuf_220 and clkbuf_regs_0
   1721.9 v u_walk.u_act_gate.u_cell/ENA
   1633.0 ^ u_walk.u_act_gate.u_cell/CLK             (383.0 ps after the edge)
   -149.0   slack (VIOLATED)

So the spread between the ungated tree and the clock gates' own pins, which the README lists as open, now binds
setup directly at a gate's enable, on top of causing the hold buffers. The placement gain did not survive the tree.
Whether the chains' long wires are gone can only be judged on the extracted routes.

Global routing, detailed routing and the final views
----------------------------------------------------

The run went on in a clean work tree of commit 2a46620 with the same cache. That commit changes only make's default
source of the final views, from the ECO stage to the detailed-routing stage. The stage scripts and their content stamps
were those of b537f43, so make started at global routing. It ran ``make views THREADS=12`` and then ``make signoff
THREADS=12 SIGNOFF_ARGS=--record``. Times are the stage folders' file times (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (the stage's own report)
   * - global routing with repair
     - 03:45 to 05:21, 96 min
     - 0 gcell overflows (route-11: 50); WNS -47.2 ps, TNS -2.72 ns, hold +4.8 ps; three slew misses of 599 ps
   * - detailed routing, first two iterations
     - 05:21 to 06:04, 43 min
     - 13,731 router violations (route-11: 24,853)
   * - detailed routing, the rest, with fill
     - 06:04 to 07:02, 58 min
     - 0 router violations after 20 iterations, 0 antenna violations, 4,511 macro nets routed again
   * - final database, SPEF, GDS, Liberty
     - 07:02 to 07:17
     - WNS -79.0 ps, TNS -7.48 ns, hold -18.6 ps on the extracted SPEF (route-11: -192.3 ps, -36.65 ns, -20.7 ps)

In the global-routing stage, ``buffer_ports`` added 59 input and 375 output buffers, and the stage added 23 more on
the tied outputs. The first setup pass took the worst tenth of 2,303 failing endpoints from -149.3 ps to -51.1 ps,
with 212 buffers, 1,095 resized cells and 44 clones. That left 491 endpoints. The second pass, on all of them,
reached -37.5 ps with 135 endpoints left. Hold repair then added 722 buffers to 675 endpoints, from -26.9 ps to
+10.0 ps. After the incremental route, the report reads -47.2 ps.

The three slew misses are the data inputs of ``u_walk.g_ctx[0..2].air_q[9]``. A probe on the stage's database showed
why: one ``TIELOx1`` drives a net across the die with 28 loads. Those are the 23 port buffers of ``agg_data[41:63]``,
the three flops and two data pins of the window's parameter macro. ``repair_tie_fanout`` on the same database gave
each load a tie cell of its own, and legalization moved none more than 2.7 um. The stage now does this (commit
eca528d), but that fix is not routed.

The router's counts by iteration in the second stage were 15,414, 12,800, 12,734, 1,255, 584, 338, 215, 201, 149, 117,
55, 17, 12, 6, 6, 6, 1, 1, 1 and 0. Both stages took 101 minutes at twelve threads, with a peak of 23.9 GB.

The worst path on the extracted SPEF runs between two clock gates' subtrees in the window unit. The W0 gate's flop
is clocked at 561.4 ps and the W1 gate's flop at 454.1 ps, a difference of 107 ps::

    561.4 ^ u_window.w0_hit_result$_DFF_P_/CLK        behind u_window.u_w0_gate (ICGx1)
   1738.2   data arrival at u_window.w1_any_code$_SDFF_PN0_/D
   1704.1 ^ u_window.w1_any_code$_SDFF_PN0_/CLK       behind u_window.u_w1_gate (ICGx1), 454.1 ps after the edge
    -79.0   slack (VIOLATED)

At global routing, the worst path had also ended behind the W1 gate. It started from the ungated register tree,
clocked at 620.4 ps. So the spread between the gated subtrees, and between them and the ungated tree, now sets the
worst setup paths. Two fixes have not been tried: bring each gate's subtree to a common arrival with delay on the gate's clock input, and
give the gates' enables that time.

The ECO stage's router on route-11's routed database
----------------------------------------------------

Beside the run, three probes on route-11's routed database (``/var/cache/baqm-build`` on this machine) looked for why
the ECO stage's router does not keep the stored wires. In route-8 and in route-12's ECO trial, that router reported
millions of violations early in its first iteration.

.. list-table::
   :header-rows: 1

   * - probe
     - what it ran
     - result
   * - ``flow/probes/incremental_guides.tcl``
     - removed the fillers, ran the ECO stage's incremental global route with no change, then the router's first
       iteration, at three threads
     - no net's guides changed (159,930 nets with guides, 38 without, as before); the router had 0 violations at half
       of its first iteration (28 GB) and was stopped there
   * - ``flow/probes/extract_wires.tcl``
     - a signature of every routed net's wire data before and after ``extract_parasitics``
     - all 159,930 wires changed: the extractor rewrites each wire in its own order
   * - the ECO stage of commit b089091, which extracts in a session of its own (``flow/extract.tcl``), at four
       threads
     - repair as in route-12: ``repair_design`` 235 buffers, setup from -192.3 ps (1,295 endpoints), hold from -20.7
       ps to +10.0 ps with 503 buffers, legalization moving at most 21.0 um; then the incremental route and the router
     - the router had 0 violations at a tenth of its first iteration (24.4 GB), where route-12's trial had 2,743,121 at
       a fifth

The ECO stage used to extract the routed database in its own session before the repair. The extractor had rewritten
every wire, and the router kept none of them. The stage now reads a SPEF written by a separate session on the untouched
database, and it writes its own database before extracting again for its report.

The third probe was held (SIGSTOP) while this run's global and detailed routing ran. It resumed when they ended, and
was stopped at 07:28 by its memory watchdog when sign-off and its router together left 4 GB free. So the fix is shown
for the first tenth of the router's first iteration only. The stage has not run to its end on any layout, and
``make views`` does not take its database.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran from 07:17 to 09:32 in the work tree of 2a46620 and ended::

    SIGNOFF FAIL baqm (not signed off): 25 passed; failed: drc, record; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

``record`` failed only on "nothing fails under the pending row baqm:record:run: remove the row"; it wrote 17 figures
to ``runs/signoff.csv``, which is committed, and the row is removed. ``macros`` (7,414 s) and ``routing`` (7,493 s)
pass. The own steps after it pass: scan shift on all eight chains (0 bits wrong), the four-state check on the routed
netlist, own checks (SLVT 11.2%, 16,835 of 150,081 cells) and IR rows. The checks:

.. list-table::
   :header-rows: 1

   * - check
     - result on route-13's layout
   * - ``lock``, ``size``, ``structure``, ``design``, ``bench``, ``coverage``, ``equiv``, ``gatesim``, ``mutants``,
       ``rtl``, ``grid``, ``placement``, ``crossings``, ``parasitics``, ``corners``, ``power``, ``lvs``,
       ``exceptions``, ``constrained``, ``clocks``, ``sdc``
     - pass
   * - ``ir``
     - passes: VDD 2.15%, VSS 1.95% (the run's IR logs), worst at the window macros, whose grid stacks now have eight
       rows of cuts; route-11's layout, with twenty, read 1.64% and 1.56%
   * - ``frozen``, ``rebuilt``, ``antenna``
     - nothing to judge
   * - ``drc``
     - fails only on ``pending/rule/M6.W.2``: "nothing fails under the pending row baqm:drc:rule/M6.W.2: remove the
       row". The eight rows of cuts fixed the window grid's M6 landings in the deck's 232 sampled windows, and the
       row is removed
   * - ``slack``
     - open: setup -79.0 ps at SS in func (456 of 50,418 endpoints, TNS -7.481 ns), TT and shift pass; hold -18.6 ps
       at SS (3 endpoints), -7.7 ps at TT (2), -16.0 ps at FF (9), the same in shift, all on scan inputs
   * - ``electrical``
     - open on slew only: 1,237 pins over 320 ps at SS, 9 at TT, 32 at FF, worst 448 to 459 ps on the tie net;
       capacitance and port buffers pass, where route-12 failed 11 to 12 capacitance pins a corner and 81 ports

``make ir-rows`` on the run's IR maps: even bank row 1.08%, odd bank row 1.16% (target 2.5%), window macros 2.15%
(limit 3%).
