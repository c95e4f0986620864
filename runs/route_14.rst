Route-14: the mended RTL with the hand-off views and the bumps' feed
====================================================================

Route-14 lays out the RTL of commit fd80fb2, which carries the four mends of the interface specification's rules
(commits 33e1180, fafab6c, b31d44e and fd80fb2), with the flow of commit 055c2c4: M9 straps at 8.4 um per rail, an
SDC for each mode and the MAC engine pin order written from the final database, and each tied load given its own tie
cell at global routing (commit eca528d, routed here for the first time). The machine had been replaced and the build
cache was empty, so ``make views THREADS=12`` started from synthesis at 23:25 in a clean work tree of fd80fb2 linked
to the cache. Times are the stage databases' file times (UTC).

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 23:31
     - 136,787 standard cells, 17,780.5 um2, 23,394 flops, 833 clock gates; LVT 18.8%, RVT 67.8%, SLVT 13.4%
   * - floorplan, macros, pins
     - 23:31
     - S = 337.500 um, die 85,429.7 um2, utilization 51.85%; 131 pins on the horizontal notch edge and 100 on the
       vertical one
   * - power grid
     - 23:34
     - both nets pass ``check_power_grid``; 40 M9 straps a rail. ``flow/bumps.py`` on this database writes the
       committed ``signoff/power_sources.toml`` unchanged (201 VDD and 162 VSS feed points)
   * - scan swap
     - 23:34
     - 23,384 flops swapped, none without a scan twin; the ring's copy of the core reset stays plain
   * - global placement
     - 23:38
     - WNS -45,182.9 ps on the unbuffered nets, before any repair
   * - stitching
     - 23:39
     - eight chains of 3,301 to 3,302 and 273 flops; 1,867 flops may be synchronizer first stages and end no chain

Sign-off's ``crossings`` and ``structure`` checks on the stitched database pass (9 of 9 and 7 of 7 items,
``signoff run --only crossings,structure -D layout=build/flow/stitch/stitch.odb``), so the entries for the ring's copy
of the core reset and for its view in the core domain hold on the netlist.

Placement, tree and balance
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures (slow corner, flow estimate)
   * - placement with repair
     - 00:47
     - WNS -22.0 ps, TNS -0.18 ns; 136,882 standard cells; LVT 20.9%, RVT 69.1%, SLVT 9.9%
   * - tree, restitch
     - 00:49
     - 349 leaf buffers moved to their registers, 179 leaf nets split; chains reordered by clock leaf
   * - balance
     - 00:54
     - setup -218.1 ps, hold -200.6 ps after the port registers' clocks are brought to their mean

Placement took 68 minutes at twelve threads (route-13: 94 at six). Its ``repair_design`` took about 41 minutes, and
its first setup repair started from -808.4 ps (TNS -1,820.2 ns, 6,314 endpoints), against -733.6 ps and 5,908
endpoints for route-13. It ended at -22.0 ps and TNS -0.18 ns, against -24.7 ps and -6.19 ns for route-13 with the
RTL before the mends.

The hold stage ran from 00:54 to 01:17 and ended at WNS -114.2 ps (TNS -50.72 ns) and hold +2.6 ps, with 8,576
hold buffers from 4,848 endpoints (route-13: -149.0 ps, -125.76 ns and +8.9 ps with 7,466). Its worst setup path runs
from ``u_record_store.bank_ce[13]`` to the clock pin of bank 13, which the tree clocks 405 ps before the flop:

::

     755.0 source latency u_record_store.bank_ce[13]$_SDFF_PN0_/CLK ^
    -349.8 target latency u_record_store.g_bank[13].u_bank.u_macro/clk ^
      40.0 clock uncertainty
     -13.3 CRPR
     431.8 setup skew

Global routing and detailed routing
-----------------------------------

Global routing ran from 01:17 to 02:00, 43 minutes at twelve threads (route-13: 96). It left no gcell overflow, WNS
-39.4 ps, TNS -0.49 ns and hold +9.6 ps, after 835 hold buffers from -65.6 ps on 871 endpoints. Its repair gave each
tied load a tie cell of its own (28 TIELO and 3 TIEHI), the first run to route that.

Its report keeps two slew misses at SS, both on split leaf buffers of the register tree::

    clkbuf_split_174/A                    320.00  342.40  -22.40 (VIOLATED)
    clkbuf_split_3/A                      320.00  340.09  -20.09 (VIOLATED)

A probe on the stage's database (``report_net`` on the global routes' parasitics) shows both on one branch net,
``clknet_4_7_0_clk_core_regs``, which a ``BUFx12f`` at (148, 80) um drives to eight leaf buffers and four split
buffers from x = 121 to 299 um, 59 fF of wire in all. The tree stage moves a split leaf's buffer to the centre of its
registers but leaves it on the branch net, so the branch reaches across the die. These are not register clock pins,
so they fall under sign-off's ``electrical`` slew rather than ``clocks``.

The first detailed-routing stage ran from 02:00 to 02:31 and left 13,869 router violations after its two
iterations (route-13: 13,731). The second ran from 02:31 to 03:10 and ended at 0 router violations and 0 antenna
violations, with 4,509 macro nets routed again. Its counts by iteration ran 15,425, 12,812, 1,080, 407, 234, 95, 54,
50, 45, 35, 35, 11, 11, 1, 1 and 0. Both stages took 70 minutes at twelve threads (route-13: 101), with a peak of
24.8 GB.

Final views
-----------

The final database, DEF, netlist, abstract LEF and SPEF were written at 03:12, the GDS at 03:16, and the Liberty
views, the two mode SDCs and the MAC engine pin order by 03:27. From an empty cache to the views took 4 h 2 min.
``make check-handoff`` passes: ``signoff/power_sources.toml`` equals the feed points found on the final database, and
the pin order copied into ``doc/generated/mac_pin_order.csv`` by its make rule equals the final folder's. Neither SDC
has a ``source`` line, and the port budgets refer to a register's clock pin (``u_release.late_held_slot[19]`` for
``clk_core`` in func).

The final stage's own report on the extracted SPEF, against route-13's:

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - WNS at SS
     - -79.0 ps
     - -123.0 ps
   * - TNS at SS
     - -7.48 ns
     - -24.87 ns
   * - worst hold
     - -18.6 ps
     - -24.8 ps

The worst setup path is the one that bound route-13, from ``u_window.w0_hit_result`` behind the W0 clock gate to
``u_window.w1_any_code`` behind the W1 gate. The worst slew is 429.8 ps at ``clone10966/A`` against 320. The
complete sign-off of this layout has not run.

Rebuild on a replaced machine
-----------------------------

The machine was replaced again before the sign-off could run, and the build cache was empty. ``make views
THREADS=12`` started from synthesis at 05:55 on 24 December in a clean work tree of commit c136203, whose RTL, flow,
constraints and settings are those of this run (later commits change only docs, records, the pending file and the
testbench's own files), linked to a new cache. Each stage's figures so far equal route-14's to the printed digit:

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 06:06
     - 136,787 standard cells, 17,780.5 um2, 23,394 flops, 833 clock gates; utilization 51.85%
   * - stitching
     - 06:21
     - 1,867 flops may be synchronizer first stages and end no chain
   * - placement with repair
     - 08:12
     - WNS -22.0 ps, TNS -0.18 ns, 136,882 standard cells, SLVT 9.9%
   * - tree, restitch, balance
     - 08:23
     -
   * - hold stage
     - 09:01
     - WNS -114.2 ps, TNS -50.72 ns, hold +2.6 ps
   * - global routing
     - 10:23
     - WNS -39.4 ps, TNS -0.49 ns, hold +9.6 ps; the same two slew misses on ``clkbuf_split_174/A`` and
       ``clkbuf_split_3/A``

This machine is slower: placement took 111 minutes (68 before), the hold stage 38 (23) and global routing 82 (43),
the last two alone on the machine. Placement shared it with ``make function`` at three threads and, from 06:39 to
07:43, with a niced ``.ci/run`` from a clean clone of c136203 with an empty HOME, which passed in 64 minutes. Both
repair steps run mostly on one thread, so those runs lengthened placement. Detailed routing ended at 12:53 with 0 router violations (4,509 macro nets routed again), and the final views were
written by 13:20, each figure again equal to route-14's: on the SPEF WNS -123.0 ps, TNS -24.87 ns and hold -24.8 ps.

Sign-off
--------

The complete sign-off ran on this machine in a work tree of commit db41ec9 linked to the rebuilt cache (``make
signoff THREADS=14 SIGNOFF_ARGS=--record``), from 16:00 to 20:41, niced after 16:33 beside route-15's flow. The views
were written again first, since the work tree's files were new, and ``signoff run`` took 14,174 s; ``routing`` came
last. Its verdict::

    SIGNOFF OPEN baqm (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``record`` wrote its 17 figures to ``runs/signoff.csv`` and compared none. The open items, each now a row of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - route-13
     - route-14
   * - setup, func SS
     - -79.0 ps, 456 endpoints, TNS -7.48 ns
     - -123.0 ps, 825 of 50,408 endpoints, TNS -24.87 ns
   * - hold, SS / TT / FF (both modes)
     - -18.6 / -7.7 / -16.0 ps, on scan inputs
     - -14.0 / -15.7 / -24.8 ps (6, 7 and 40 endpoints), on functional inputs
   * - slew pins over 320 ps, SS / TT / FF
     - 1,237 / 9 / 32
     - 912 / 37 / 57, worst ``clone10966/A`` (401 ps at SS, 430 ps at FF)

TT and FF setup pass in func (+108.6 and +213.1 ps), and shift passes setup at every corner (+85.2 ps at SS). The
worst setup path starts at ``u_window.w0_hit_result`` at 587 ps of clock and ends at ``u_window.w1_any_code``, whose
clock arrives at 480 ps, so 107 ps of the 123 ps come from the two gates' subtrees. The worst hold path at FF runs
from ``u_record_store.walk_word[139]``, clocked at 289 ps behind the walk word gate, to
``u_walk.g_lane[4].u_lane.out_slot[11]``, clocked at 396 ps behind lane 4's slot gate. The tie-low net of route-13's
worst slews is gone: the worst slew pins are now clones and window inputs (``u_window.write_retry``, ``w1_codes``)
that the design repair met on the global routes' estimate.

The other checks pass, among them ``drc`` (0 violations, 97,709 stock markers not judged), ``lvs``, ``routing``,
``macros``, ``crossings``, ``equiv``, ``gatesim``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``; ``ir``
reads 2.60% (18.2 mV) at the 201 VDD and 162 VSS bump points, and ``power`` 117.4 mW, of which 98.7 mW is the macros'
estimate. The project's own steps of ``make signoff`` pass: the scan shift simulation of all eight chains, ``xcheck``
on the RTL and on the final netlist, ``own-checks`` (SLVT 10.6%, port-register skew at most 38.4 ps in a group),
``ir-rows`` (even bank row 1.61%, odd 2.27%, window macros 2.60%) and ``check-handoff``.
