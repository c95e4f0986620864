route-4: route-3's trees with the balance stage, through global routing
=======================================================================

Route-4 takes route-3's reordered clock-tree database (the frozen RTL of commit 0ccfc7b) through the stages that
make now runs after it: the balance stage (commit 8f8c65c, the database that ``make balance`` wrote in route-3's
record), then hold repair and global routing with the flow of commit 6b5cf5e. Each stage ran the command that
flow.mk gives it, at eight threads, into a folder of its own in the build cache, beside route-3's detailed routing at
ten threads. It was started as the next run that make would make; it decides whether the balance stage changes the
timing that the repair stages reach.

Hold stage
----------

Setup repair started from the same worst slack as route-3 (-125.8 ps on ``u_walk.r_meta[36]``, 2,014 failing
endpoints against 2,007) and stopped at the same 2,000-iteration limit::

    2000* |      22 |     587 |      214 |     19 |   100 |    +0.1% |  -38.206 |   -46433.8 |   -24511.4 |   2014 |
    final |      22 |     905 |      214 |     19 |   100 |    +0.1% |  -31.428 |   -45998.1 |   -10974.5 |    970 |

Hold repair then inserted 7,351 buffers (route-3: 7,171). The stage report after legalization::

    wns max -31.9
    tns max -11648.6
    worst slack min 7.5

Route-3 gave -32.0 ps, -11.87 ns and +7.5 ps. The balance stage moves only the port registers' clocks, and the
worst paths run between inner registers, so the repair reaches the same place. The stage took 2 h 35 min beside
the detailed router (route-3's took 1 h 54 min alone).

Global route
------------

Eight overflow iterations left 823 overflows (route-3: 848), again nearly all on M6::

    M2             1518422        592184           39.00%             2 /  0 / 14
    M4             1766186        661680           37.46%             2 /  0 / 33
    M6             2025507        482307           23.81%             6 /  0 / 775
    Total         11549067       3364308           29.13%            11 /  0 / 823

The overflow lies under the M8 straps. A probe script (in the build cache) read the 48 M8 strap bands from the
database and the overflowed gcells from the stage's congestion report: of 763 units of overflow in the report, 641
lie in gcells under an M8 strap, and so do all 478 at capacity 0. The M8 bands cover 77 um of the die's 337.5 um.
Each M8 strap meets every M5 strap (pitch 5.4 um) in a via stack through M6 and M7, so the M6 tracks under an M8
strap are cut every 5.4 um. Over the macros, which block M1 to M4, M6 is the only horizontal signal layer, and the
power grid doubles the M8 straps over the bank bands.

A second probe rebuilt the grid on route-4's hold database (the supply wires removed and the grid stage's commands
run again) and ran the stage's global route on it, without pin access or repair, at four threads. With the grid as
it was, 782 overflows were left (M2 17, M4 28, M5 4, M6 733). With the M5 to M8 connection held to two rows of
cuts (``add_pdn_connect ... -max_rows 2``), 32 were left (M2 4, M4 10, M6 18)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             2069396        497454           24.04%             1 /  0 / 18
    Total         11596926       3338669           28.79%             3 /  0 / 32

M6 gained 43,889 units of resource (2.2 percent), and the wire length fell from 2,260,302 to 2,248,447 um.
``check_power_grid`` found both nets connected. The grid stage now holds the stacks to two rows (commit 6dd58d3).
Fewer cuts in each stack raise the grid's resistance between M5 and M8; the drop has not been measured, and
sign-off's ``ir`` check and the bank-row report will show it. The change reruns the flow from the grid stage.

Repair on the global routes found 71 slew and 5 capacitance violations (141 buffers in 76 nets) and 866 hold
endpoints, which took 409 hold buffers (7,760 in all). On global-routing parasitics::

    wns max -254.2
    tns max -42856.2
    worst slack min 7.0

The worst path is route-3's, ``u_walk.act_ctx[1]`` to ``u_walk.act_position[5]``, now 75 ps worse. Of its 1,363 ps
from clock to data, an estimated 250 ps go to three long nets, read as the stage delays beyond the 30 to 50 ps that
the same cells take elsewhere on the path: into ``_127741_`` (129 ps for a BUFx12f with 9.4 fF of load, after
``wire3103`` drives 40.9 fF), into ``wire13703`` (96 ps) and into ``_128696_`` (154 ps, arriving with a 104 ps
slew). The path crosses the south arm three times. The context register sits at x 110 um; the first long net takes
it east to logic at x 260 to 280 um, the second back west to x 113 um, and two wire buffers carry the result east
again to ``act_position[5]`` at x 256 um, about 420 um of wire in all. The walk's 5,615 named cells spread from
x 13 to 266 um (5th to 95th percentile) along the arm, which is 337.5 um wide. (Positions read from the
database by a probe script in the build cache; the cells of the logic at x 260 to 280 um were not traced to
their unit.) The capture clock of the ungated
register tree passes 14 delay buffers at its root (arrival 569 ps) while the launch behind the walk's clock gate
arrives at 660 ps, so this path also loses 90 ps of skew, the other way round from the paths of route-3's hold
stage. 15 slew violations are left after the incremental route, the worst 434 ps at a scan input against 320.
The stage took 1 h 18 min.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold buffers
     - overflow
   * - hold (tree, placement parasitics)
     - -31.9
     - -11.65
     - +7.5
     - 7,351
     -
   * - global route (global-routing parasitics)
     - -254.2
     - -42.86
     - +7.0
     - 7,760
     - 823

Not run: detailed routing and all that follows. The databases are in the build cache; the grid change of commit
6dd58d3 makes them out of date. Setup at global routing is set by a few long nets of the
walk unit and by the root delay chain of the ungated register tree, which the balance stage does not touch.
