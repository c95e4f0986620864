Route-8: sign-off verdict on route-7's routed layout, the wire model, and the ECO stage's first runs
======================================================================================================

Route-8 works on route-7's databases from the build cache (commit fafb2c0 through global routing, detailed routing
on 5fb18ce). It runs sign-off on the routed layout to its verdict, measures the flow's wire estimates against the
extraction, and runs the ECO stage for the first time.

Sign-off verdict on the routed layout
-------------------------------------

``make -j 2 signoff THREADS=5 FINAL_SOURCE=build/flow/detail_route/detail_route.odb
FINAL_DIR=build/flow/final_routed SIGNOFF_DIR=build/signoff/routed2 SIGNOFF_ARGS=--record`` ran from a clean work tree
at commit cb0a6a1 (the final views, GDS and Liberty of route-7, unchanged since commit 11ea7be), beside the ECO stage.

It did not reach a verdict. At 04:20, 2 h 52 min into the run, the ECO stage's detailed router (below) had taken
36.6 GB, and the memory watchdog stopped the sign-off run at 1 GB left. By then 25 checks had ended::

    PASS  lock, size, structure, design, bench, coverage, equiv, gatesim (24/24), lvs (7/7), rtl, placement, grid,
          mutants, crossings, drc, parasitics, corners, power, exceptions, constrained, sdc
    N/A   frozen, rebuilt, antenna
    OPEN  slack        setup/func/SS -334.1 ps (2,994 endpoints, TNS -209.2 ns), setup/func/TT -18.9 ps;
                       hold/func -27.0 (SS), -12.7 (TT), -10.9 ps (FF, 55 endpoints);
                       hold/shift -55.1 (SS), -37.5 (TT), -32.5 ps (FF, 58 endpoints), all from scan_in[0]
    OPEN  electrical   slew: 1,143 pins at SS (worst 539.8 ps), 23 at TT, 11 at FF; capacitance: 15 to 16 pins a corner
    FAIL  clocks       slew/func/TT and slew/shift/TT: 159.3 ps (at most 60) at u_record_store.walk_word[28], 59 pins

and the routing, IR, macros, levels, goals and faults checks were still running. The routing check runs the router's checker on strips of the die; its three runs so far took two to three
minutes each but started about an hour apart, at five cores beside the other checks. Of the checks that ended, only ``clocks`` fails
without a row in ``signoff/pending``; the row now stands there. The worst clock pin hangs on a branch net of the
walk-word gate's tree (``clknet_1_1_0_u_record_store.u_walk_word_gate.gated_clk``), which drives leaf buffers and
flops together.

A second run on the same layout (``SIGNOFF_DIR=build/signoff/routed3``, eight cores) started at 04:48. By 06:18 it had passed 17 of the same checks
and found slack and electrical open on the same items. It was stopped at 06:45 for the session's end, with clocks,
routing, IR, power and the rest still running, so neither run gave a verdict.

Wire model
----------

Every 37th signal net with two or more pins (4,324 nets) of route-7's global-routing database was estimated by the
flow's placement and global-routing models with the kit's layer values, and compared with the same nets in the ECO
stage's extraction of the routed database::

    placement estimate        8.521 pF   extracted 10.224 pF   ratio 1.200
    global-routing estimate   9.620 pF   extracted 10.224 pF   ratio 1.063

The placement estimate, which every repair up to the hold stage uses, is 20% light; the global-routing estimate is 6%
light. The next run scales the signal wire value by 1.20 and the layer values by 1.06 in every stage (``flow/load.tcl``).

ECO stage
---------

The stage extracts the routed database, repairs slew, capacitance, setup (the worst fifth of the failing endpoints)
and hold, legalizes, routes the touched nets again and fills. Its first run (commit cb0a6a1, ten threads) repaired::

    repair_design     322 slew and 26 capacitance violations; 432 buffers in 346 nets, 53 cells resized
    repair_timing     2,978 failing endpoints, 595 repaired; WNS -334.1 -> -59.8 ps, 2,778 cells resized
                      (1,834 to a faster flavor), 37 cloned, 200 pin swaps
    repair_hold       708 endpoints, -55.1 -> +10.0 ps (scan_in[0] the worst) with 825 buffers

and then stopped at legalization::

    [WARNING DPL-0005] Overlap check failed (298).
     hold10359 (BUFx2_ASAP7_75t_R) overlaps _127856_ (BUFx3_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

The stage locked every cell that had been placed before the repair, resized cells too, so a cell that grew could not
move off its locked neighbours. It now locks only cells that kept their master (commit c1a2c36). The resizer printed
``EST-0027 no estimated parasitics. Using wire load models`` for the nets it touched, since the extracted parasitics
are not an estimate it can update: the WNS above counts the 37 clones' and the new buffers' nets without wire. The
capacitance scaling that the stage had applied for those nets was therefore dropped again.

The second run (commit c1a2c36) repeated the repair figure for figure and legalized 3,341 cells (1,375 um in all, 20.9
um at most). Timed before legalization with route-7's extraction on
every net (stale where repair split a net, and no wire on the new nets), the repaired database read WNS -90.3 ps,
TNS -3.54 ns, hold +10.0 ps, and 315 pins over the slew limit and 16 over the capacitance limit, most of them on the
inputs of buffers that ``repair_design`` inserted. The incremental global route of the touched nets then took about an hour with the
default 50 congestion iterations, against eight in the global-routing stage. The detailed router assigned tracks to
every net (839,627 vertical wires) and its first iteration reported 3,282,619 violations at 30%, at 36.6 GB of memory
with 7 GB left on the machine, against 27,044 at the end of route-7's first iteration from the routing stage's wires.
It was stopped there. The router routed the whole design again instead of the touched nets; why the stored wires did
not hold it is not known yet. Until that is found the stage cannot finish, so no ECO database, views or sign-off
exist for route-7.

Not done
--------

The ECO stage did not finish, so setup, hold, slew and capacitance on the routed layout stand as route-7 left them.
The next run (route-9, ``runs/index.rst``) starts from the grid stage with the new wire model, the window macros' grid
(``runs/grid_window.rst``) and a setup pass at global routing.
