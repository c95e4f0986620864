route-3: the frozen RTL through make, with the retry bitmap at the east edge
============================================================================

The RTL of commit 0ccfc7b (RTL freeze) ran through make on eight threads: synthesis, floorplan and placement with the
flow of commit 33e3bda, the clock trees and scan reorder the same, hold repair with the flow of commit effa02d, and
global routing with the overflow iterations capped at eight and no antenna repair (commits 5b2a8a6 and
6b5cf5e). The balance stage of commit 8f8c65c
was written during this run and is not in it. Run by ``make balance`` at eight threads on route-3's reordered
database, it gave the same figures as its probe at four threads (port registers -25/+23 ps about their mean at the
slow corner with the stock clock estimate) in about eight minutes.

Hold stage
----------

Setup repair started from the tree's real latencies on 100 of 2,007 failing endpoints (5 percent) and stopped at
its iteration limit; hold repair then added 7,171 buffers::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -125.839 |   -53624.3 |   -84779.2 |   2007 | u_walk.r_meta\[36\]$_DFF_P_/D
    2000+ |      24 |     596 |      214 |     19 |   101 |    +0.1% |  -38.206 |   -46548.3 |   -24528.0 |   1295 | u_sent.g_entry\[8\].high_q\[9\]$_DFF_P_/D
        0 |       0 |       0 |            0 |    +0.0% | -129.102 | -49523.207 | u_ingest.skid_select[13]$_DFF_P_/SI
    final |       0 |    7171 |            0 |    +1.1% |  10.001 |   0.000 | u_pointer_table.g_entry[12].reclaim_q[7]$_DFF_P_/SI

After legalization the stage reports WNS -32.0 ps, TNS -11.87 ns and hold +7.5 ps (placement parasitics). It took
1 h 54 min, most of it in the setup repair.

The worst setup paths run from the agreement control's flush pointer into the sent-report table, for example
``u_agreement_ctrl.flush_pointer[3]`` to ``u_sent.g_entry[59].retries_q[3]``. The logic takes 1.11 ns, and the clocks
cost 120 ps of it: the launching flop sits on the ungated register tree at 605.7 ps, behind 14 delay buffers that the
tree builder added to that branch, and the capturing flop behind its entry's clock gate at 485.7 ps. The clock
arrivals of route-3's hold database, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ungated flops (``clk_core_regs``)
     - 1,891
     - 577
     - 606
     - 664
   * - flops behind clock gates
     - 21,229
     - 514
     - 588
     - 653
   * - clock gates
     - 828
     - 351
     - 514
     - 557

The builder balances the clock gates' pins as sinks and each gate's subtree on its own, so the gated branches end
140 ps apart. This spread, not the logic, sets the remaining setup misses, and the next run needs a step after the
tree that evens out the gated branches.

Probe: evening out the gated branches
-------------------------------------

A probe script on route-3's reordered database (before hold repair) aimed every clk_core flop at the median arrival
(593.4 ps, slow corner). It removed one of the delay buffers above the ungated register tree, swapped 377 clock
gates whose flops were late to SLVT, and put BUFx2 stages (about 21 ps each) ahead of early gates and leaf buffers,
687 in all. Placement parasitics, no repair:

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - band that holds 90% of the flops, slow / fast (ps)
     - 87.3 / 45.8
     - 34.0 / 26.1
   * - gated flops, slow, min / mean / max (ps)
     - 514 / 588 / 653
     - 560 / 597 / 647
   * - ungated flops, slow, min / mean / max (ps)
     - 577 / 606 / 664
     - 579 / 594 / 642
   * - setup WNS / TNS / failing endpoints
     - -125.8 ps / -84.8 ns / 2,007
     - -108.3 ps / -73.0 ns / 1,897
   * - hold WNS / TNS / failing endpoints
     - -129.1 ps / -49.5 ns / 3,281
     - -94.6 ps / -53.9 ns / 3,162
   * - port registers about their mean, slow (ps)
     - -29.8 / +74.3
     - -15.5 / +27.3

An earlier version of the script (without the delay-buffer removal), followed by the hold stage as it stands, ended
at -42.6 ps, TNS -14.8 ns and 1,166 failing endpoints with 7,779 hold buffers, against route-3's -31.5 ps, -11.2 ns,
986 and 7,171 measured the same way. Setup repair covers only a twentieth of the failing endpoints, so that
comparison is noisy, and the final version was not repaired. The script is therefore not in the flow and not in the
repository. What it shows is that the tree can be evened out with a few hundred buffers at the cost of 4.4 ns of
hold TNS, and that the repair after it must cover more endpoints to show the gain. The tree builder's
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and gave the same arrivals.

Global route
------------

Route-3's first global route with the default 50 overflow iterations was still in iteration 15 after 31 minutes, at
about two minutes an iteration, and was stopped. A probe of the hold database with six iterations (without the
stage's pin access step) left 397 overflows, 330 of them on M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1518423        590031           38.86%             2 /  0 / 18
    M4             1766186        661402           37.45%             2 /  0 / 46
    M6             2025507        480651           23.73%             3 /  0 / 330
    Total         11549068       3354746           29.05%             9 /  0 / 397

Binned by 20 um squares, they lie at x 180 to 220 um, from y 0 up to 160 um, along the odd banks' column. The flow
now caps the iterations at eight and leaves the rest to the detailed router. The stage's own route left 848
overflows (M6 787)::

    M2             1518423        591206           38.94%             2 /  0 / 18
    M4             1766186        662374           37.50%             2 /  0 / 39
    M5             2057835        555002           26.97%             1 /  0 /  4
    M6             2025507        482353           23.81%             5 /  0 / 787
    Total         11549068       3363007           29.12%            10 /  0 / 848

Repair on the global routes found 64 slew and 3 capacitance violations (125 buffers) and 833 hold endpoints
(worst -24.5 ps), which took 481 hold buffers. The stage then stopped in ``repair_antennas``::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The kit has no antenna rules and no diode cell, so the stage no longer runs antenna repair (commit 6b5cf5e), and
it was run again from the hold database with the same result up to that point. Its report, on global-routing
parasitics::

    wns max -178.7
    tns max -36567.5
    worst slack min 6.7

The worst path, ``u_walk.act_ctx[1]`` to ``u_walk.act_position[5]``, loses 209 ps in one BUFx12f (``_127741_``)
whose input slew is 437 ps against the limit of 320. That is the worst of 21 slew violations left after the
incremental route. The ECO stage now repairs slew and capacitance before setup. Setup at global routing is
therefore dominated by a few nets, on top of the skew above.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold buffers
     - overflow
   * - placement
     - -15.5
     - -0.15
     -
     -
     -
   * - hold (tree, placement parasitics)
     - -32.0
     - -11.87
     - +7.5
     - 7,171
     -
   * - global route (global-routing parasitics)
     - -178.7
     - -36.57
     - +6.7
     - 7,652
     - 848

Detailed route
--------------

The detailed router ran on the global-routing database with the flow of commit 26755da at ten threads, beside
route-4's hold and global-routing stages. Its first start stopped at once, since this OpenROAD no longer takes the
router's own layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage (and the ECO stage) now take the layers from ``set_routing_layers`` in ``flow/load.tcl``. Pin access
found an access point for every pin (``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``) in 12 minutes. The iterations
(elapsed time, peak memory 25.6 GB)::

    iteration    violations   elapsed
    0            84,856       50 min
    1            26,766       50 min
    2            25,255       34 min
    3             4,243       20 min
    4             1,775        9 min
    5 to 8          252       17 min for the four
    9 to 12          80       32 min for the four
    13               69       14 min
    14               47       14 min
    15               44       11 min
    16               44       10 min
    17               44       10 min
    18 to 21          25        6 min for the four
    22               10       13 min ("stubborn tiles", 89 min of CPU)
    23 to 27          10       10 min for the five
    28 and 29                 skipped by the router
    30 and 31         10        4 min for the two
    32                 5        5 min ("stubborn tiles")
    33 and 34          5        2 min for the two
    35                 2        3 min ("stubborn tiles"; both are M2 shorts)
    36 to 42           2        7 min for the seven

From iteration 12 to 16, the router's CPU time is about its elapsed time: one worker, on one region, sets the
pace. Iterations 15 to 17 each left 44 violations with the same breakdown by layer and type; the 10 left
after iteration 22 were::

    Viol/Layer          M2     M3     M4     M6
    EOL                  1      0      0      0
    Metal Spacing        0      1      0      1
    Short                1      2      1      0
    eolKeepOut           3      0      0      0

The stage allowed 64 iterations. The run was stopped in iteration 43 to end the session, so it wrote no database
and no violation report, and where the last two shorts on M2 lie is not known. The stage now stops after its 40th
iteration, writes what is left to its report, and writes every fourth iteration's violations while it runs (commits
66fe531 to ff36ad3); the ECO stage's router stops after 40 as well. Most of the time went to the first three iterations
(2 h 14 min), while the global route's 848 overflows were being resolved; ``route_4.rst`` finds their cause in the
power grid.

Not run: the ECO stage, the final views, GDS, sign-off and the own checks on the routed design. Sign-off's function
and logic checks ran on the global-routing database (``-D layout=``, 1.6d): ``size``, ``structure``, ``equiv``,
``rtl`` and ``crossings`` passed in 40 minutes at two jobs, and ``gatesim`` passed 24 of 24 items in 44 minutes at
one. The hold and global-routing databases are kept in the build cache under ``build/route3``. Since the power
grid changed after this run (commit 6dd58d3, ``route_4.rst``), make reruns from the grid stage.
