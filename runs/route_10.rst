Route-10: clock leaves, scan-input hold and the ECO route, from an empty build cache
=====================================================================================

The machine that held route-7's and route-9's databases was replaced, so route-10 is ``make`` from an empty build
cache at eight threads. Synthesis through placement ran on commit 2461449, whose flow up to placement is route-9's
(829b3c3), and the tree, balance and hold stages on commits 2461449 and 164bd3a. Three changes meet it:

- The clock leaves are repaired after the tree is built (``flow/clock_leaves.tcl``), against the clock-slew failure
  that sign-off found on route-7's routed layout (59 register clock pins over 60 ps at TT, worst 159.3 ps).
- From the hold stage on, the scan inputs' hold is timed as in the shift mode, so that the flow's hold repair covers
  ``scan_in`` (sign-off read -55.1 ps at SS in shift mode on route-7).
- The ECO stage's incremental global route runs two overflow iterations, and the stage stops on nets that are left
  with neither wires nor guides, before and after the detailed router.

Repeat of route-9
-----------------

Synthesis to placement took 33 minutes (synthesis six). Every figure equals route-9's, which ran at four threads:
136,872 cells and 17,786.7 um2 after synthesis, global placement at -1,105.9 ps (TNS -3,106.3 ns), placement at
-25.9 ps (TNS -36.5 ns) with 143,401 standard cells, 15.2% SLVT.

Clock leaves
------------

On the first balance database, 78 register clock pins had more than 60 ps of slew at SS on the flow's estimate (22
over 80 ps). The worst were on leaf nets of small gated trees whose buffer stood far from its registers::

    u_ingest.skid_data[7]$_DFF_P_/CLK   122.5  net clknet_4_2__leaf_u_ingest.skid_clock  pins 8  driver BUFx12f
    clknet_4_2__leaf_u_ingest.skid_clock: 7 sinks, bbox x 167.3-178.0 y 165.1-167.0 hpwl 12.6 um,
        driver 271.7,167.3, farthest 104.9 um
    clknet_2_0__leaf_u_ingest.context_clock: 7 sinks, bbox x 120.6-245.3 y 48.2-87.9 hpwl 164.4 um

The tree builder leaves a leaf buffer at the branch point of its H-tree, and under a gate with few registers that
point can lie 100 um away. We now move a leaf buffer that stands more than 20 um from its registers' centre to that
centre, and split a leaf whose registers spread over more than 50 um along its longer side, with a second buffer fed
from the same net, in up to three rounds. Registers on a net that also drives tree buffers get a leaf buffer of
their own. The repair was first tried in the balance stage, on the same tree and restitch databases:

.. list-table::
   :header-rows: 1

   * - balance stage variant
     - setup (ps)
     - hold (ps)
     - other registers, largest change (ps)
     - worst register clock slew at SS (ps)
   * - branch registers moved to nearby leaf nets
     - -312.2
     - -303.5
     - 266.1
     - 122.5
   * - branch registers on a leaf buffer of their own
     - -170.5
     - -105.7
     - 23.0
     - 122.5
   * - as above, leaf buffers moved, one split round
     - -170.5
     - -111.9
     - 38.2
     - 91.6
   * - as above, three split rounds
     - -170.5
     - -111.9
     - 65.2
     - 43.5

Moving the registers piled them on a few leaf nets and delayed the release gate's 256 port registers from a mean of
579.3 ps to 804.2 ps, so that variant was dropped. The stage started from -187.2 ps and -116.5 ps in every case.

The hold stage on the last variant ended at WNS -86.3 ps (TNS -85.20 ns) and hold +7.8 ps, close to route-9's
(-88.9 ps, -84.01 ns, +7.5 ps), but its hold repair started from -124.0 ps on 4,664 endpoints and inserted 7,981
buffers in one pass::

    [INFO RSZ-0046] Found 4664 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -124.041 | -67433.180 | time_now[0]$_DFF_P_/D
    final |       0 |    7981 |            0 |    +1.2% |  10.004 |   0.000 | u_walk.g_ctx[1].g_word[0].outcome_q[3]$_SDFF_PN0_/SI

Its worst hold paths ended on scan inputs, and the launch and capture clocks of the worst one each passed a new
``clkbuf_leaf`` buffer in front of a clock gate. The branch pass had counted clock gates as registers and buffered
them after the balance stage had set the gates' delays, and the splits and moves came after the restitch stage had
ordered the chains by leaf. Those faults were taken out (below), but the hold stage on the corrected tree still
needed 7,300 buffers, so they do not explain the count. Route-9's own hold repair count was not recorded, so whether
the leaf repair, the scan inputs' hold or neither raised it is not known yet.

The repair now runs in the tree stage, right after ``clock_tree_synthesis`` and before the chains are reordered and
the macros' feeds chosen, and leaves clock gates alone (commit 164bd3a). That tree stage reports::

    registers on branch nets given a leaf buffer: 0 on 0 nets
    leaf buffers moved to their registers' centre: 241; leaf nets split: 116

so the 158 registers on branch nets that the balance-stage variant found had been put there by the balance stage's
own moves, which now go to leaf nets only. The balance stage then reads:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, flow estimate)
     - route-10
   * - core port registers, least, mean and greatest arrival (ps)
     - 582.8, 607.2, 634.1 (522 registers)
   * - ring port registers (ps)
     - 218.7, 226.4, 233.9 (124 registers)
   * - other ``clk_core`` registers, largest change in the stage (ps)
     - 11.5
   * - worst register clock slew (ps)
     - 43.5 (port registers 38.1)
   * - setup and hold slack after the stage (ps)
     - -187.0 and -122.5

The hold stage on this tree ended at WNS -82.6 ps (TNS -85.49 ns) and hold +5.1 ps. Its hold repair started from
-122.5 ps on 4,572 endpoints and inserted 7,300 buffers in one pass, the worst endpoints again on scan inputs::

    [INFO RSZ-0046] Found 4572 endpoints with hold violations.
    final |       0 |    7300 |            0 |    +1.1% |  10.004 |   0.000 | u_walk.g_ctx[0].g_word[31].outcome_q[7]$_SDFF_PN0_/SI

Eleven macro clock pins still read 60.5 to 66.7 ps at SS, at the end of their feed chains. Sign-off's limit applies
at TT, where these pins were not among route-7's failures.

ECO route
---------

Route-8's ECO router reported 3,282,619 violations a third into its first iteration. A probe on the platform's gcd
and on a test design of 27,000 cells (ten multiply-accumulate lanes, written for the probe), each routed by the
platform's flow, ran the ECO stage's sequence with 40 inserted buffers and 40 resized cells:

.. list-table::
   :header-rows: 1

   * - 27,000-cell design
     - iteration 0 violations
     - final
     - router time (s)
     - peak memory (GB)
     - untouched nets with the same wires
   * - full route from no wires
     - 1,786
     - 0
     - 433
     - 4.9
     -
   * - the ECO stage's sequence
     - 75
     - 0
     - 295
     - 5.2
     - 21,591 of 21,598
   * - every wire destroyed, routed from the guides
     - 1,759
     - 0
     - 405
     - 7.2
     - 18,547 of 21,598

The router kept untouched nets' wires there, and its track assignment covers every net even with nothing changed, so
that line in route-8's log did not mean the wires were lost. Pin access and the first two iterations still sweep the
whole die, about 70% of a full route's time. A net with neither wires nor guides was left unrouted with no warning and
0 violations reported. The blow-up in route-8 was not reproduced. Its remaining suspects are the hour of overflow
iterations on the congested global route and the clearing of macro nets, so the stage now runs two overflow
iterations and checks the nets before and after routing. On the balance database, which has no wires or guides,
that check stops with 150,720 nets.

Not done
--------

The global-routing stage of the new tree was running at the end of the session. Detailed routing, the ECO
stage, extraction and sign-off with the new clock leaves, the new grid and the wire model have not run. The clock
slew at TT after routing is therefore still unmeasured, and the ECO stage's two overflow iterations are untested on
this design.
