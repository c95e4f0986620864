Route-4g: route-4's hold database on the new power grid, through global and detailed routing
=============================================================================================

Route-4g takes route-4's hold database (route-3's trees with the balance stage, the frozen RTL of commit 0ccfc7b) and
rebuilds its power grid with the grid stage of commit 6dd58d3, whose M5 to M8 via stacks hold two rows of cuts. It
then runs the global-routing, detailed-routing and later stages of flow.mk from that database, in a folder of its
own in the build cache (``make -o HOLD_DB FLOW_DIR=...``). It is a probe, not the flow's own chain: the grid was
rebuilt under placed cells, where make builds it before placement (run route-5). It decides whether the routers
converge faster on the new grid, and takes the later stages through their first run on a routed database.

Grid
----

A script removed the supply wires of route-4's hold database, and the grid stage's script ran on the result
(``INPUT_DB`` set to it). ``check_power_grid`` passed on VDD and VSS.

Global routing
--------------

The global-routing stage (commit 6dd58d3's flow, six threads) took 82 minutes. Eight overflow iterations left 23
overflows, against 823 in route-4 on the old grid::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1518422        591813           38.98%             1 /  0 /  2
    M4             1766186        655376           37.11%             1 /  0 /  6
    M6             2069396        491540           23.75%             1 /  0 / 15
    Total         11596926       3347752           28.87%             3 /  0 / 23

The stage report on the global routes::

    wns max -196.7
    tns max -35489.9
    worst slack min 4.0

Route-4 gave -254.2 ps and TNS -42.86 ns. The worst path now runs from ``u_window.w0_hit_result`` to
``u_window.w1_any_code`` through a fan-out tree of ten BUFx2 to BUFx4 stages with 28 to 36 fF each (the slowest
stage 113 ps) and an OA211 whose input wire adds 185 ps; 22 pins are over the 320 ps slew limit, the worst at
503 ps. The ECO stage repairs slew and capacitance first.

Detailed routing
----------------

The stage ran at ten threads (it was restarted from the start at that count once global routing had ended, beside
route-5's hold stage). Pin access took 16 minutes. The router's violations by iteration, with route-3's on the old
grid::

    iteration   route-4g   minutes   route-3
    0           82,125     47        84,856
    1           24,344     41        26,766

Iteration 0's violations lay on M2 (eolKeepOut 24,153, short 8,371, EOL 4,949) and M3, where the cells' pins are,
not on M6. The overflow under the M8 straps was not what made the first iterations slow.

The run was cut off in iteration 2, when the machine it ran on was shut down; it wrote no database. The build cache
did not survive on the machine that followed, so the probe's databases are gone.
