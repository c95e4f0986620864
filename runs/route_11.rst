Route-11: the repaired clock leaves through routing, where the hold misses come from, and the stage times
=======================================================================================================

The machine was replaced again and the build cache was empty, so route-11 is ``make`` from nothing on commit 2fc2ce2
(flow of 164bd3a, the frozen RTL of 0ccfc7b): placement and the hold stage at eight threads, global routing at
eight, both detailed-routing stages at fourteen. ``.ci/run`` passed from a clean clone with an empty HOME on the
same commit, on this machine, in 29 minutes beside the global-routing stage.

Stage times and figures
-----------------------

Times are from the stage databases' file times; every figure before global routing equals route-10's.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures (slow corner, flow estimate)
   * - synthesis
     - 5.4
     - 136,872 cells, 17,786.7 um2
   * - floorplan, macros, pins, grid, scan swap
     - 2.3
     -
   * - global placement
     - 4.3
     - WNS -1,105.9 ps, TNS -3,106.3 ns
   * - stitching
     - 1.3
     - eight chains
   * - placement with repair
     - 23.1
     - WNS -25.9 ps, TNS -36.5 ns, 143,401 cells, SLVT 15.2%
   * - tree, restitch, balance
     - 6.6
     - 241 leaf buffers moved, 116 leaves split; setup -187.0 ps, hold -122.5 ps
   * - hold stage
     - 28.5
     - WNS -82.6 ps, TNS -85.49 ns, hold +5.1 ps after 7,300 hold buffers
   * - global routing with repair
     - 66.0
     - 50 gcell overflows (M6 29, M4 13); WNS -53.3 ps, TNS -0.77 ns, hold +3.3 ps; six slew misses (worst 368.9
       ps against 320)
   * - detailed routing, first two iterations
     - 36
     - 24,853 router violations
   * - detailed routing, the rest, with fill
     - 41
     - 0 router violations, 0 antenna violations
   * - final database, SPEF, GDS, Liberty (``make views``, the routing stage's database, no ECO stage)
     - 9
     - WNS -192.3 ps, TNS -36.65 ns, hold -20.7 ps on the extracted SPEF (the stage's own report)

By the stage log's progress, sampled each minute, the global-routing stage spent about 10 minutes in pin access, 5
in the router (8 overflow iterations), 4 in ``repair_design``, 9 in the setup pass and 36 in one hold repair call on
the global routes' parasitics (957 endpoints from -41.5 ps, 613 buffers) with the incremental route after it. Both detailed-routing stages took 77 minutes in all at fourteen threads (12.3 hours of CPU, peak about 25 GB), against 2 h 21 min for route-7's,
which ended at two violations. The router's counts by iteration after the first two were 26,676, 3,137, 1,298, 643,
391, 120, 87, 58, 21, 16, 16 and 0. From an empty cache to the final views took 3 h 50 min of wall time.

Setup at global routing
-----------------------

The setup pass on the worst tenth of the 1,696 failing endpoints took the worst slack from -149.3 ps to -53.2 ps and
left 94 endpoints (route-9, on the tree before the leaf repair: -127.3 to -5.9 ps). The worst path runs from the
ungated register tree to a register behind the window's W1 clock gate::

    626.0 ^ u_window.stage_header[96]$_DFF_P_/CLK      after 14 delay buffers at the root of clk_core_regs
    ...
   1755.9 v u_window.w1_any_code$_SDFF_PN0_/D
   1763.1 ^ u_window.w1_any_code$_SDFF_PN0_/CLK        (513.1 ps after the edge, behind u_window.u_w1_gate)
    -53.3   slack (VIOLATED)

A second setup pass on all failing endpoints, run as a probe on the stage's finished database (``repair_timing
-setup -repair_tns 100``, one thread), took them from -53.3 ps (95 endpoints, TNS -0.77 ns) to one endpoint at -1.9
ps in nine minutes, with 262 cells resized, 33 buffers inserted and 12 removed; hold fell from +3.3 to -3.2 ps, which
the stage's hold repair, run after it, covers. The stage now runs that second pass (flow/global_route.tcl); the
layout routed here does not have it.

Where the hold misses come from
-------------------------------

``flow/probes/hold_kinds.tcl`` counts the endpoints under the hold repair's 10 ps margin by kind. On the balance
database, which the hold stage starts from:

.. list-table::
   :header-rows: 1

   * - kind
     - endpoints
     - worst (ps)
   * - data input fed from a register
     - 2,829
     - -72.4
   * - scan input fed from a register on another clock leaf
     - 1,460
     - -122.5
   * - scan input fed from a register on the same leaf
     - 0
     -
   * - fed from an input port
     - 262
     - -116.9
   * - scan input fed from a port
     - 2
     - -50.0
   * - macro and clock-gate inputs
     - 18
     - +5.7

The worst hold paths are at the slow corner. Register clock arrivals there spread from 477.2 to 640.9 ps
(``flow/probes/clock_groups.tcl`` on the hold database: 21,235 registers behind clock gates with a mean of 554.8 ps,
1,885 on the ungated tree with a mean of 578.7 ps), and the 5% derates add about 30 ps on each side of that latency.
A path between two leaves whose arrivals differ by more than the launch register's clock-to-output misses hold.

- Scan inputs: the chains take 3,262 steps from one clock leaf to the next (restitch report: 30 to 665 leaves a
  chain), and 1,460 of them, about half, go to a leaf whose clock arrives later. No scan path within one leaf misses.
  Ordering each chain's leaves so that arrival falls along the chain, within the serpentine, would remove most of
  them.
- Input ports: their minimum input delay is 0 against the register at the mean arrival, and the port registers sit
  at up to 634 ps (balance report), against a reference register whose early arrival is 508 ps.
- Data inputs: short paths between leaves of different gated subtrees.

So the 7,300 hold buffers come from the spread of the tree's arrivals, not from a fault in the scan order or in the
leaf repair. The spread itself stays open.

Probes
------

Both probes stop with an error on a database without a clock tree (tried on the placement database).

Sign-off on the routed layout
-----------------------------

The final views were made from the detailed-routing stage's database in a work tree at commit 2fc2ce2, whose
global-routing script the routed layout was built with (``make views FINAL_SOURCE=build/flow/detail_route/detail_route.odb
FINAL_DIR=build/flow/final_routed``). Sign-off ran two groups on them, at eight and three cores side by side:
``--only timing`` and ``--only ir``. The other checks were not run on this layout, so there is no verdict.

``ir`` (16 minutes)::

    drop/VDD   1.6393 % (at most 3), 11.5 mV at u_window.u_param.u_macro
    drop/VSS   1.5609 % (at most 3), 10.9 mV at u_window.u_start.u_macro
    pending/*  nothing fails under the pending row baqm:ir:*: remove the row

The window macros' grid, first measured on route-7's database (grid-window), holds on its own routed layout, and the
row was removed. ``make ir-rows`` on these maps passes: even bank row 1.08%, odd bank row 1.00%, window macros 1.64%.

``timing``::

    OPEN  electrical   2 of 13 items passed
          slew/func/SS: 664 pins over; worst _163743_/A2 0.4429 ns (at most 0.32); slew/func/TT: 10 pins over
          capacitance/func/SS, TT, FF: 11 to 12 pins over; worst _167742_/Y 26.66 fF (at most 23.04)
          port_buffers: 81 ports meet logic with no buffer or pad between: scan_out[0] ... and 76 more
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        31 of 36 items passed
          setup/func/SS: -0.19229 ns, u_window.w0_hit_write$_DFF_P_/QN to u_window.w1_any_code$_SDFF_PN0_/D;
                         1324 of 50419 endpoints miss, by 36.65 ns in all
          hold/func/SS:  -0.001254 ns, 1 of 50371 endpoints; hold/func/FF: -0.006162 ns, 54 endpoints
          hold/shift/SS and FF: the same paths
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       16 of 17 items passed
          pending/slew/*: nothing fails under the pending row baqm:clocks:slew/*: remove the row
    PASS  sdc          23 of 23 items passed

The group took 71 minutes; most of the last 40 went to single-threaded audits of the constraints, one mode and
corner at a time. Every item of ``clocks`` passes, so the clock leaves repaired in the tree stage meet the 60 ps clock
slew at TT that route-7's layout failed on 59 pins, and that pending row was removed.

Against route-7's layout (route-8): setup at SS -334.1 to -192.3 ps (2,994 to 1,324 endpoints), setup at TT now
passes, hold at FF -10.9 to -6.2 ps, and the shift mode's ``scan_in[0]`` miss (-55.1 ps at SS) is gone; slew pins at
SS 1,143 to 664.

The worst setup path is route-7's again: ``u_window.w0_hit_write`` fans out through a tree of BUFx4f, BUFx10 and
BUFx12f stages with ten loads each. On the extracted SPEF four of those stages take 90 to 162 ps each (for example
``_161474_`` BUFx12f, 37.4 fF, 162.2 ps), where the same kind of stage took about 40 ps on the global routes'
estimate. The wire model scales capacitance only, so the resistance of the tree's long wires is the next suspect.

The 81 ports of ``port_buffers`` are ``scan_out[0:7]`` (on AND2 gates), ``agg_data[0:40]`` (on inverters),
``agg_data[41:63]`` (on the tie net, with flops and a macro pin) and ``agg_credit``. The flow runs no
``buffer_ports``.
