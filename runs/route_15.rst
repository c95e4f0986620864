Route-15: the five mends in one layout
======================================

Route-15 lays out the RTL of commit 8fe6656, which adds the release port's late-release queue (commit 9546460) to
the four mends that route-14 laid out, with route-14's flow and settings unchanged. The synthesis stamp follows the
RTL, so every stage runs again. ``make views THREADS=12`` started from an empty cache (``/var/cache/baqm-build15``)
at 17:08 on 24 December in a clean work tree of 8fe6656. Times are the stage databases' file times (UTC).

A first start at 16:33 on commit 9546460 was stopped in global placement. That commit wrote the queue into an
unpacked array, which synthesis and sign-off's mutant prover read as a memory (``$mem_v2``), and the prover could not
model it. Commit 8fe6656 holds each entry in its own register, with the same function.

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 17:06
     - 138,916 standard cells, 18,058.1 um2, 23,828 flops, 848 clock gates; LVT 19.1%, RVT 67.1%, SLVT 13.8%
       (route-14: 136,787 cells, 17,780.5 um2, 23,394 flops, 833 clock gates)
   * - floorplan, macros, pins
     - 17:07
     - S = 338.580 um, die 85,977.3 um2, utilization 51.84% (route-14: 337.500 um, 51.85%)
   * - power grid
     - 17:12
     - both nets pass ``check_power_grid``. ``flow/bumps.py`` on this database writes 207 VDD and 162 VSS feed
       points, six VDD points more than route-14's at y = 168 um, committed as ``signoff/power_sources.toml``
       (commit 8b74b9a)
   * - scan swap
     - 17:13
     - 23,818 flops swapped, none without a scan twin
   * - global placement
     - 17:19
     - WNS -66,538.1 ps on the unbuffered nets, before any repair (route-14: -45,182.9 ps)
   * - stitching
     - 17:22
     - eight chains of 3,363 to 3,364 and 273 flops; 1,881 flops may be synchronizer first stages and end no chain

The queue adds 448 flops and 16 clock gates, and its cells widen the outline by 1.08 um, since the floorplan holds
the starting utilization at 52%.

Placement
---------

Placement with repair ended at 19:15, 113 minutes, at WNS -32.9 ps and TNS -0.17 ns on the flow's estimate
(route-14: -22.0 ps, -0.18 ns), with 138,660 standard cells and LVT 20.9%, RVT 68.4%, SLVT 10.7%. Its
``repair_design`` inserted 11,000 buffers in 2,332 nets. The first setup repair started from -895.4 ps on 6,663
endpoints (route-14: -808.4 ps, 6,314) and ended at -54.5 ps; the second ended at -29.2 ps on
``u_window.w1_any_code``, the endpoint that bounds route-14's routed layout.

Tree, balance and hold
----------------------

The tree and restitch stages ended at 19:20 (305 leaf buffers moved to their registers, 169 leaf nets split), the
balance stage at 19:32 and the hold stage at 20:16, 44 minutes, with 7,770 hold buffers from 4,588 endpoints
(route-14: 8,576 from 4,848). The hold stage ends at WNS -52.4 ps, TNS -1.03 ns and hold -1.1 ps (route-14: -114.2
ps, -50.72 ns, +2.6 ps). Its worst setup skew is again a record bank's enable against its macro's early clock::

     621.9 source latency u_record_store.bank_ce[10]$_SDFF_PN0_/CLK ^
    -303.2 target latency u_record_store.g_bank[10].u_bank.u_macro/clk ^
      40.0 clock uncertainty
      -8.8 CRPR
     349.9 setup skew

Global routing
--------------

Global routing ran from 20:16 to 21:06, 50 minutes at twelve threads beside route-14's sign-off and a CI trial. It
left no gcell overflow (M2 36.8%, M3 38.5% used), 1,822,897 um of wire, WNS -2.6 ps, TNS -0.01 ns and hold +9.7 ps
after 280 hold buffers from 660 endpoints (route-14: -39.4 ps, -0.49 ns, +9.6 ps after 835). Its design repair
found 33 slew violations before repair, and each tied load got a tie cell of its own (28 TIELO, 3 TIEHI).

Detailed routing and final views
--------------------------------

The first detailed-routing stage started at 21:06 and was ended with the working session at about 21:56, in the
second iteration. The next session started ``make views THREADS=14`` at 23:13 on 24 December in the same work tree, moved to commit
33c1ba5 (documents only since 8fe6656; the stamps of every stage up to global routing held, so global routing was not
run again). The thread count changes only detailed routing and the views; the router's counts after the first
iteration equalled the stopped run's at twelve threads (51,042 and, at 30% of the second, 49,971).

The first stage ended at 00:22 with 14,683 router violations after its two iterations (route-14: 13,869). The second
ran from 00:22 to 01:25 and ended at 0 router violations and 0 antenna violations, with 4,511 macro nets routed again.
Its counts by iteration ran 13,526, 815, 194, 67, 13, 6, 6 and 0. Both stages took 132 minutes at fourteen threads
(route-14: 70 at twelve on the earlier machine), with a peak of 24.9 GB.

The final database, DEF, netlist, abstract LEF and SPEF were written at 01:34, the GDS at 01:42, the Liberty views
for SS, TT and FF by 01:56, the two mode SDCs by 02:09 and the MAC engine pin order at 02:10. ``make
doc/generated/mac_pin_order.csv`` copied the pin order into the hand-off (commit 68b707c).

The final stage's own report on the extracted SPEF, against route-14's:

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-14
   * - worst setup slack, slow corner
     - -82.9 ps
     - -123.0 ps
   * - total negative slack
     - -5.58 ns
     - -24.87 ns
   * - worst hold slack
     - -5.8 ps
     - -24.8 ps
   * - pins over the 320 ps slew limit in the report
     - 977, worst ``_229071_/A`` at 431.4 ps
     - 912 at SS in sign-off

The worst setup path is again ``u_window.w0_hit_result`` to ``u_window.w1_any_code`` (-82.9 ps), and the next ones
run from ``u_window.result_start[2]`` into the W1 stage's registers (``w1_blocking[129]`` -77.2 ps,
``w1_completed[129]`` -72.6 ps). The worst hold path runs from a lane's ``out_outcome`` register to
``u_window.w0_state[0]``. The setup skew that the report names is again a record bank's enable against its macro's
early clock (605.3 ps source, 289.0 ps target latency).

The picture ``runs/route_15.png`` is this final database, drawn by ``make build/flow/final/picture.png``.

Sign-off
--------

``signoff run signoff/baqm.toml -D layout=build/flow/final/baqm.odb -D gds=build/flow/final/baqm.gds --record -j 13
--out build/signoff/full``, the first step of ``make signoff``, started at 01:50 on 25 December in the work tree,
while the last views were written; the views are not among its inputs. The work tree then moved to commit 68b707c,
which changes only the pin order in ``doc/generated``. From about 03:40 the run started one tool at a time (a load of
1 on fifteen cores): the audit of shift SS took from 03:53 to 04:28 and that of func SS followed, with routing tiles,
a macro and the VSS drop waiting. It had not reached its verdict when the working session had to end, and it ends
with the session, so it gives no verdict. At 04:38 it had judged these checks:

.. list-table::
   :header-rows: 1

   * - check
     - result at 04:38
   * - lock, size, design, structure, bench, coverage, equiv, gatesim, mutants, rtl, crossings, placement, grid,
       lvs, drc, power, parasitics, corners
     - pass (18 checks); ``drc`` on 232 of 1,156 windows with 101,518 stock markers not judged; the bench's runs took
       77 s
   * - frozen, rebuilt, antenna
     - not applicable
   * - slack
     - open, 35 of 42 items
   * - electrical
     - open, 11 of 13 items
   * - exceptions, clocks, constrained, sdc, routing, macros, ir, levels, goals, faults, record
     - not yet judged

The open items, against route-14's complete sign-off, are the rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - route-14
     - route-15
   * - setup, func SS
     - -123.0 ps, 825 of 50,408 endpoints, TNS -24.87 ns
     - -82.9 ps, 253 of 51,291 endpoints, TNS -5.58 ns
   * - hold, SS / TT / FF (both modes)
     - -14.0 / -15.7 / -24.8 ps (6, 7 and 40 endpoints)
     - -5.1 / -0.9 / -5.8 ps (1, 1 and 17 endpoints, TNS -0.03 ns at FF)
   * - slew pins over 320 ps, SS / TT / FF
     - 912 / 37 / 57
     - 977 / 0 / 0, worst ``_229071_/A`` at 431 ps

The worst setup path again starts at ``u_window.w0_hit_result``, clocked at 575 ps behind the W0 gate, and ends at
``u_window.w1_any_code``, whose early (derated) capture clock arrives at 482 ps behind the W1 gate (see Clock-gate
subtrees below for what the 93 ps between them is made of). At SS and TT the worst hold path runs from ``u_selector.retry_sn_q[8]`` to
``u_selector.g_retry[43].retry_q[8]``; at FF it is the scan link from ``u_walk.g_lane[7].u_lane.out_outcome[1]``
(clocked at 297 ps behind lane 7's slot gate) to ``u_window.w0_state[0]/SI`` (371 ps behind the W0 gate).

The project's own steps of ``make signoff`` that need no sign-off report ran by hand with the same make targets,
niced, from 02:12 to 02:42 (the scan shift into ``build/signoff/own17/scan``), and pass: ``check-handoff`` (207 VDD
and 162 VSS feed points equal to ``signoff/power_sources.toml``; the pin order equal to the final folder's),
``own-checks`` (SLVT 10.6% of 152,392 standard cells, utilization 51.84%, port-register skew at most 37.2 ps in a
group of ``clk_core`` and 13.8 ps on ``clk_ring``), ``xcheck`` on the RTL and on the final netlist, and the scan shift
simulation of all eight chains (3,363 to 3,364 flops and 273 on ``clk_ring``, 0 bits wrong). ``ir-rows`` needs
sign-off's drop maps of both rails and has not run.

The complete sign-off of this layout did not run. Route-16 lays out two further mends, so its layout, not this one,
is the one to sign off.

ECO trial
---------

``make eco THREADS=8`` ran on a copy of this cache (the copy's file times restored from the original, so that make
ran only the ECO stage). The first run, with ``flow/eco.tcl`` as it stood, held 9.3 GB before routing, against 3.5 GB
in the detailed-routing stage at the same point (the SPEF of both corners took it from 3.0 to 7.3 GB, the resizer
and the incremental global route 1.8 GB more), and its router passed 29 GB in the first iteration, where it was
stopped. With the repair in a session of its own that writes the repaired database with its guides (commit
7123e98), the second run peaked at 8.1 GB in the repair session and 24.6 GB in the router. It ran from 08:04 to
09:40 on 25 December, beside route-16's placement.

.. list-table::
   :header-rows: 1

   * - figure
     - final stage
     - ECO, after repair and before the reroute
     - ECO, after the reroute (extracted)
   * - worst setup slack, SS
     - -82.9 ps
     - -36.4 ps (the resizer's own figure)
     - -71.6 ps
   * - total negative slack
     - -5.58 ns
     - -0.16 ns
     - -0.69 ns
   * - worst hold slack
     - -5.8 ps
     - +10.0 ps after 477 hold buffers
     - +8.6 ps
   * - slew pins over 320 ps in the stage's report
     - 977 at SS
     - 191 buffers in the 104 nets, 7 cells resized
     - 2, at most 321.2 ps (``_189566_/B``)
   * - router violations
     - 0
     -
     - 0, with 1,887 nets and 4,493 macro nets routed again

The repair changed or added 878 of 163,491 instances (0.54%) and moved no other cell. The worst setup path is still
``u_window.w0_hit_result`` to ``u_window.w1_any_code``, and the next one runs from ``u_window.result_start[7]`` to ``u_window.retry_sn_q[0]`` (-48.6 ps).
The resizer times the nets it creates without wire (EST-0027), which is why its figure before the reroute is better
than the extracted one.

The 977 slew pins of the final stage are 104 nets, 93% of their pins on the window's mask lines into ``w1_blocking``,
``w1_retry``, ``w1_completed``, ``write_completed``, ``write_retry`` and ``w1_codes``, each driven by a one-finger gate
(AND3x1, AND2x2, NOR2x1, AO21x1, INVx1) into 16 to 48 mux inputs over at most 150 um. On the global routes' estimate
all of them read under 320 ps (median 296 ps, at most 319.4 ps), and extraction raised them by a median of 14.5%.
The global-routing stage's ``repair_design`` therefore runs with a 20% slew margin from commit 7123e98: on this
design's global-routing database it buffered 284 nets with 570 buffers (+0.2% of area), after which none of the 977
pins read above 256 ps on the estimate. That test did not run the stage's setup and hold passes after it (WNS -34.2
ps and hold -20.1 ps on the estimate before them).

Clock-gate subtrees
-------------------

``flow/probes/gate_trees.tcl`` measured every ``clk_core`` clock gate's flops on this layout. The 93 ps between the
launch at 575.2 ps and the capture at 482 ps on the worst path is not a skew between the W0 and W1 subtrees: late at
SS the capture flop is clocked at 564.9 ps, so the two differ by 10 ps, and W1's subtree is on average 19 ps later
than W0's (561.8 against 542.8 ps on the SPEF). The rest is the 5% derate on two long clock paths that part at the
root buffer (``clkbuf_0_clk_core``, 147 ps), although the three window gates stand 16 to 23 um apart: the capture
path's late and early arrivals differ by 82.8 ps, and the shared part returns only 20.4 ps of pessimism. The launch
flop also sits 32 ps above W0's mean, behind a branch buffer that drives 15 loads (75 ps slew) and a 78 ps leaf.

Across the 842 gates the late means at the tree stage run from 532.0 to 653.9 ps (sigma 20.3 ps) against 607.9 ps for
the ungated tree. The builder's own balancing pads the clock pins of the gates with two buffer levels below them
(816 gates, mean 581 ps) but leaves the deep subtrees early (four levels, W0 and W1 among them, 546 ps). A trial on
this design's placement that put a chain of tree buffers at each early gate's clock pin narrowed the spread to
588.9 to 647.7 ps (sigma 9.9 ps, 540 buffers on 359 gates), but took the W0 to W1 path from -75.3 to -97.7 ps and the
FF hold endpoints from 7,272 to 7,637, so it was not taken into the flow. Of the endpoints under the hold margin
before restitching, 11,226 of 14,333 are scan links between leaves, and the 4,638 left after restitching match the
hold stage's count, so the gates' spread is not what drives most hold buffers. Splitting the loaded W0 branch and a
longer shared clock path for the window's gates were not tried. ``flow/probes/tree_timing.tcl`` prints the timing
figures of a tree stage database.
