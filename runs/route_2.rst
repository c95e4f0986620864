route-2: the merged RTL with a wider window channel and macros clocked ahead of the gated flops
===============================================================================================

The RTL of commit f2fb72b (the design-review fixes DR-17 to DR-22) ran on eight threads through the flow of commits
25abf1f and 39a0e22. Three probes on the route-1 databases (RTL of 2f58af8) decided its changes; they are described
first, with the tool's own lines.

Probe: where global routing overflowed
--------------------------------------

Global routing of route-1's hold database with the clock nets' spacing rule taken off and two overflow iterations
finished in 2 min 43 s and left 41,292 gcell overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1453831        593897           40.85%             7 /  1 / 5740
    M3             1963492        940528           47.90%             1 / 12 / 2528
    M4             1509988        611833           40.52%             7 /  1 / 10671
    M5             1725676        589315           34.15%             1 /  5 / 2226
    M6             1488812        522458           35.09%            11 /  1 / 18880
    M7             1523414        207570           13.63%             1 /  5 / 1247

Usage is a third of the resources, so the overflow is local. Binned into 20 um squares from the congestion report,
it lay almost all in x 120 to 220 um, y 0 to 190 um, up to 1,973 overflows a square at x 160 to 180, y 120 to 140.
That square is the 20 um channel between the window's two bitmap macros (``u_window.u_completed`` and
``u_window.u_retry``, pins facing each other), which held 1,068 logic cells and 898 hold buffers; the square above
it held 971 hold buffers. The plan (section "Arm widths" of the floorplan plan) had given that channel 36 um.

With a quarter of the tracks kept back on M2, a fifth on M3, 15 percent on M4 and 10 percent on M5 to M7 (no cell pin
lies above M3), the same database left 11,529 overflows (M6 7,819), still in that channel. The router's other engine
(``global_route -use_cugr``) left 157,748 and was not pursued.

Changes: 36 um between the bitmap macros (``flow/plan.py``) and the layer adjustments above
(``flow/global_route.tcl``).

Probe: what hold repair was repairing
-------------------------------------

Hold endpoints at the fast corner on route-1's database after scan reordering, before repair, by kind::

    flop D              2504 endpoints  worst  -85.7 ps  sum  -34.6 ns
    macro, banks        1859            worst -119.4     sum -143.5 ns
    scan SI              827            worst -143.5     sum  -15.5 ns
    macro, window        552            worst  -91.0     sum  -33.9 ns

The macros' inputs took most of the 15,028 hold buffers. Their data come from flops behind clock gates (the arms'
write data, for example ``u_record_store.arm_wdata[11]``, clocked at 310 ps at the fast corner), while the macro
joined to the nearest leaf of the register tree was clocked at 384 to 532 ps; with 50 ps of library hold that
missed by 88 to 160 ps. The same macros had 600 to 909 ps of setup slack on their inputs at the slow corner and
143 to 602 ps on their outputs, so clocking them earlier costs no path that is short of time.

Change (``flow/cts.tcl``): each macro's clock pin is driven through a chain of tree buffers, at most 30 um a stage,
from the tree net whose pin near the macro is estimated to clock it 65 ps ahead of the mean gated flop. Probes of
the choice on route-1's placement, hold endpoints at the fast corner before repair:

.. list-table::
   :header-rows: 1

   * - macro clock fed from
     - macro endpoints
     - macro sum (ns)
     - worst setup (ps)
   * - nearest register-tree leaf (route-1)
     - 2,411
     - -177.4
     - not measured
   * - nearest clock-gate net, one buffer
     - 1,571
     - -88.8
     - -160.6
   * - estimated net, one buffer
     - 196
     - -10.2
     - -151.2

One buffer driving 40 to 215 um left 100 to 526 ps of slew at the macros' clock pins, against sign-off's 60 ps at
the typical corner, so the buffer became a chain; its stage estimate was refitted from the chained probe (20 ps a
stage of about 27 um at the fast corner).

Clock trees
-----------

From the tree stage's report on the merged RTL (``build/flow/cts/report.txt``)::

    clk_core flops outside the ungated register tree: 21229, mean earliest (fast corner) clock arrival 318.1 ps
    u_record_store.g_bank\[0\].u_bank.u_macro  fed from clknet_1_1_0_clk_core  216.0 um, 8 stages
                                               estimate 267.2  arrival 230.5  lead 87.6  slew 60.5
    u_record_store.g_bank\[3\].u_bank.u_macro  fed from delaynet_162_clk_core   17.4 um, 1 stages
                                               estimate 244.0  arrival 232.0  lead 86.1  slew 26.1

All 20 macros lead the mean by 69 to 117 ps, with 26 to 65 ps of slew at the slow corner.

The own clock check (``make own-checks`` on the tree stage's database, placement parasitics, slow corner) now finds
every port group within 42 ps of the mean of all port registers (658.8 ps); route-1 had ``u_enqueue.ready_q``
165 ps after its group's mean::

    clock     group  registers    min ps   mean ps    max ps   skew ps
    clk_core  ba_          132     625.4     631.4     679.4      54.0
    clk_core  agg_          72     627.8     666.5     681.5      53.7
    clk_core  enq_          36     638.8     665.0     679.4      40.6
    clk_core  rel_         275     646.3     668.7     679.4      33.1
    clk_core  time_         10     636.6     672.7     700.5      64.0
    clk_ring  ring_        124     204.8     218.0     229.2      24.3

Placement
---------

Placement (two repairs) on the merged RTL with the wider channel: WNS -3.6 ps, TNS -9.9 ps at the slow corner,
142,228 standard cells (LVT 19.0, RVT 66.8, SLVT 14.2 percent). The first repair started from -469.9 ps on
``u_window.w1_codes[413]``.

Setup and hold after the tree
-----------------------------

The hold stage first repaired setup on the worst twentieth of the failing endpoints, then hold, with placement
parasitics. From its log::

       0* | ... |  -144.219 |   -51159.1 |  -127670.0 |   2353 | u_walk.r_meta\[9\]$_SDFF_PP1_/D
    final | ... |   -47.058 |   -44046.1 |    -1904.4 |    197 | u_walk.u_act_gate.u_cell/ENA
    [INFO RSZ-0046] Found 3777 endpoints with hold violations.
            0 | ... | -149.556 | -36510.914 | u_walk.g_ctx[2].g_word[24].outcome_q[4]$_SDFF_PN0_/SI
        final | ... |   10.004 |      0.000 | u_window.result_ntx[4]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 6802 hold buffers.

The setup repair took 55 minutes on one thread. Hold repair needed 6,802 buffers against route-1's 15,028, for
3,777 failing endpoints against 7,294. The worst setup path is still the walk's position counter, now into the
clock-gating check of the clock gate that it enables (``u_walk.act_position[1]`` to ``u_walk.u_act_gate.u_cell``,
-47.0 ps; to ``u_walk.r_meta[37]``, -38.4 ps). A clock gate is clocked at the tree level above its flops, about
90 ps before them at the slow corner, so its enable has that much less time than a flop's data.

Global routing
--------------

Global routing of the hold stage's database (``flow/global_route.tcl`` by its own command on fourteen threads, since the
RTL change of commit 0ccfc7b made make's stamps ask for a new synthesis) ran its overflow iterations at about two
minutes each. A probe of the same database with two iterations left 19,573 overflows::

    M2             1510713        587837           38.91%             5 /  0 / 3089
    M4             1757017        642365           36.56%             5 /  1 / 4522
    M6             2018815        558238           27.65%            11 /  1 / 11606
    Total         11497541       3473476           30.21%            23 / 14 / 19573

The 36 um channel had cleared the window unit; the overflow now lay over the retry bitmap (x 180 to 220 um, y 100
to 180 um, up to 3,233 a 20 um square) and over the odd banks west of it. A macro blocks M1 to M4, so M6 is the
only horizontal layer over it, and the wiring between the window unit and ingest in the east of the south arm crossed
the retry bitmap there.

Change (``flow/macros.py``): the retry bitmap stands flush with the east edge of the south arm, pins facing west. It
was judged by the same two-iteration probe on global placement, before any repair, on the floorplan of route-2 and
on the changed one:

.. list-table::
   :header-rows: 1

   * - floorplan
     - M2
     - M4
     - M6
     - total overflow
   * - route-2 (retry bitmap facing the completed bitmap across 36 um)
     - 2,142
     - 2,735
     - 8,811
     - 14,252
   * - retry bitmap at the east edge
     - 448
     - 178
     - 2,074
     - 2,989

What overflow is left lies over the odd banks (x 160 to 260 um, y 0 to 60 um) and at the notch's inner corner. The
worst slack at global placement, ideal clocks and no repair, went from -814.6 to -879.0 ps. The floorplan check
passes on the changed floorplan's stitched database.

Scan shift
----------

``make scan-shift`` with ``SCAN_DB`` and ``SCAN_CHAINS`` set to route-2's hold database and its reordered chain
table::

    chain 0: 3303 flops, 3304 inversions, 0 links differ from the chain table
    chain 0: length 3303, polarity true, 0 of 3335 bits wrong, 0 links off the table, PASS
    chain 7: length 273, polarity true, 0 of 6365 bits wrong, 0 links off the table, PASS
    SCAN SHIFT PASS

Four-state check on the netlist
-------------------------------

``make xcheck NETLIST=...`` on the netlist that the scan shift simulation wrote from route-2's hold database, the
first run of the check on a netlist::

    XCHECK PASS rtl: 6 control outputs known in all 800 core cycles after both resets
    rel_valid unknown in 787 of 800 cycles, first 13 cycles after both resets
    XCHECK FAIL netlist build/scan-route2/baqm.v: 1 of 6 control outputs unknown in 800 core cycles after both resets

A dump of the same simulation, traced back through the netlist's cells: ``rel_valid`` comes from
``u_release.out_valid``, whose next state depends on ``u_walk.x_valid``, ``u_walk.o_valid``, ``u_walk.l_valid`` and
``u_walk.g_rotate.tail_pending``, all flops with a reset that are unknown by cycle 13. Of the flops with a reset,
2,251 become unknown after the resets; the first (at the first core edge after the check starts) include
``u_window.stage_valid[0]``, ``u_window.config_wait[0]``, ``u_walk.ctx_state[6]``, ``u_core_regs.command_result`` and
``u_agreement_ctrl.flush_pointer[0]``. The cone of ``u_window.stage_valid[0]`` at that edge holds the unknown
``u_agreement_ctrl.index`` bits, a register loaded from a command's index without a reset. The RTL run with the
same inputs stays known, and sign-off's ``rtl`` and ``equiv`` checks prove the netlist's next-state functions equal
to the RTL's. Whether the gate models' pessimism (an unknown that a mux in the RTL masks, spread through logic that
synthesis rebuilt) explains it, or a real dependence on that register after reset, is not decided; sign-off's
``gatesim`` check, which runs the bench on the netlist from random two-state starts, passed on the same database::

    PASS  gatesim      24 of 24 items passed, 775 s

So every bench run behaves on the netlist as on the RTL from random register states, which points to the gate
models' pessimism.

The cause was found later by comparing the run with two runs in which the ring's request was held at 0 and at 1. The
first net that is unknown in the plain run and known with the same value in both held runs is
``u_core_regs.capture``, an ``AND3x1_ASAP7_75t_R`` of ``armed``, the core's reset and the synchronized request. The
ring's request flop is unknown until the ring reset reaches it, at the fourth ring edge of the check, while the core
leaves reset before that. ``armed`` holds the inverse of the request that the core saw, so ``capture`` is 0 for
either value of the request, but a four-state simulation cannot see the correlation. Python copies of the Liberty
functions agreed with the simulation on all 387,288 cell outputs up to 52.9 ns, and no cell gave an unknown where
every value of its unknown inputs gave the same output, so the cell models are exact. The RTL run passes because its
binary ``step`` register stays within idle and look, while synthesis recoded it into five one-hot flops that all go
unknown.

The check now runs twice, with the request net ``u_core_regs.u_request_sync.d`` held at 0 and at 1 from the ring
edge where the ring enters reset to the edge where the request flop clears; a flop keeps one value between two edges
of its clock. Both runs must pass::

    XCHECK PASS rtl: 6 control outputs known in all 800 core cycles after both resets, ring request 0 and 1
    XCHECK PASS netlist build/scan-route2/baqm.v: 6 control outputs known in all 800 core cycles after both resets, ring request 0 and 1

``make test-xcheck`` still fails on its lost reset. The check now depends on that net's name, and a netlist that
loses it fails to build. It relies on the power-up rule of the integration notes (both resets held until both clocks
run); a core released more than a ring edge before the ring's reset reaches the ring side is not simulated.

Check on route-3
----------------

Route-3 (the frozen RTL through make, with the retry bitmap at the east edge) was placed and its tree built by the
end of the session. The same two-iteration global-routing probe on its database after the tree and scan reorder,
before hold repair, left 1,989 overflows (M6 1,936, M4 39, M2 14), against 19,573 on route-2's hold database. What
is left lies over the odd banks (x 180 to 260 um, y 0 to 60 um, up to 183 a 20 um square) and in the even banks'
channels.

Its tree clocks the macros 57 to 117 ps ahead of the mean gated flop with 27 to 66 ps of slew at the slow corner.
The own clock check on its tree database finds the port registers wider apart than route-2's: 591.4 to 723.5 ps
about a mean of 639.6 ps (``agg_`` up to +84 ps, ``rel_`` down to -48 ps), beyond the 62.5 ps that 5 percent of the
period allows. The tree builder's placement of the port registers' leaves is not controlled by the flow, so this
needs a step of its own after the tree.
