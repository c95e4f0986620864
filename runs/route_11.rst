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
   * - detailed routing, the rest
     - (running)
     -

By the stage log's progress, sampled each minute, the global-routing stage spent about 10 minutes in pin access, 5
in the router (8 overflow iterations), 4 in ``repair_design``, 9 in the setup pass and 36 in one hold repair call on
the global routes' parasitics (957 endpoints from -41.5 ps, 613 buffers) with the incremental route after it. The first two detailed-routing iterations took 36 minutes, against 68 for route-7's.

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
