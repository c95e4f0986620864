Route-6: the frozen RTL through make from an empty build cache
==============================================================

The machine that ran route-5 was replaced, and its build cache with it. Route-6 is ``make global_route`` at eight
threads from an empty cache on commit fafb2c0 (the frozen RTL of commit 0ccfc7b, the flow of commit 27d513d through
global routing), followed by the first detailed-routing stage. It shows how long the flow takes from nothing and
whether a run at a fixed thread count repeats.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 10
     - 136,872 cells, 17,786.7 um2, 23,397 flops
   * - floorplan to grid, scan swap
     - 4
     - S = 337.50 um, 51.86 percent
   * - global placement and stitching
     - 10
     -
   * - placement with repair
     - 39
     - WNS -12.5 ps, TNS -1.03 ns, 142,443 cells, 14.7 percent SLVT
   * - clock trees, reorder, balance stage
     - 14
     - port registers -33.9/+19.7 ps about their mean (slow corner, M5 clock wires)
   * - hold stage
     - 64
     - WNS -48.6 ps, TNS -21.30 ns, hold -18.4 ps
   * - global routing with repair
     - 83
     - 15 overflows, WNS -171.3 ps, TNS -57.39 ns, hold +5.5 ps, 157,110 cells
   * - first detailed-routing stage (``route_wires``), fourteen threads
     - 68
     - 24,274 router violations after iteration 1

Every figure that route-5 also measured came out the same, to the last digit: placement (-12.5 ps, TNS -1,026.0 ps,
142,443 cells), the setup repair after the tree (from -139.5 ps on 2,757 endpoints to -47.968 ps), the hold passes
(-50.3, -18.4 and -18.4 ps, with 1,093 and 60 buffers) and the stage report. Runs at a fixed thread count repeat
exactly, so route-5's records stand for this run up to the hold stage.

Global routing
--------------

Pin access took about 16 minutes and the global route 7 min 43 s. Eight overflow iterations left 15 overflows (route-3
on the old grid: 848)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1518289        588916           38.79%             0 /  0 /  0
    M3             2111475        945147           44.76%             0 /  0 /  0
    M4             1766186        650930           36.86%             1 /  0 /  9
    M5             2057835        541988           26.34%             1 /  0 /  1
    M6             2069396        496645           24.00%             1 /  0 /  5
    Total         11596793       3339108           28.79%             3 /  0 / 15

On the global routes ``repair_design`` found 69 slew and 9 capacitance violations and inserted 140 buffers. The hold
repair then started from -34.9 ps on 1,230 endpoints and reached +10.0 ps with 799 buffers in one call, in about
50 minutes. That call set the stage's length. The stage report, after the incremental route of the moved cells::

    wns max -171.3
    tns max -57389.8
    worst slack min 5.5

The worst path runs from ``u_window.w0_hit_write`` to ``u_window.w1_any_code``, as in route-4g. Its data passes a
fan-out tree of thirteen buffers built at placement, whose last four are BUFx2 stages driving 21 to 29 fF each at 120 to
165 ps of slew, 365 ps for the four. The launch clock comes from the W0 gate at 622 ps and the capture from the W1 gate
at 539 ps (less the period), behind the same leaf of the root tree. The report lists 33 pins over the 320 ps slew
limit, the worst at 482.7 ps on ``u_window.write_retry[232]``, which the hold buffers and the incremental route left
after ``repair_design``. The ECO stage repairs slew and capacitance first and then setup on a fifth of the failing
endpoints. A setup repair in this stage (20 to 25 minutes a pass) would give the router better nets; it is not in
the flow.

The picture ``route_6.png`` is this database, drawn by ``flow/picture.py`` with the flow's picture rule.

First detailed-routing stage
----------------------------

The ``route_wires`` stage (commit 8341795) ran the router's first two iterations at fourteen threads, with nothing else
on the machine. Pin access took 7 min 32 s. The iterations, with route-4g's at ten threads beside other runs::

    iteration   route-6   minutes   route-4g   minutes
    0           79,899    26        82,125     47
    1           24,274    29        24,344     41

Peak memory was 27.0 GB. After iteration 1 the violations lie on M2 to M4, where the cells' pins are (eolKeepOut
6,141 on M2, 2,037 on M3 and 2,683 on M4, shorts 1,514, 1,088 and 891). The stage's report counts 22,902 entries in
the router's violation report. The stage wrote its database, so the detailed-routing stage starts from these wires.

The detailed-routing stage (commit 8341795) was then started on that database at fourteen threads and stopped in its
second iteration at the end of the session, without a database. Pin access took 10 min 14 s again. The router took
the stored wires: its first iteration ended at 23,265 violations after 11 min 31 s, where the single run of route-3
had gone from 26,766 to 25,255 in a third iteration of 34 minutes. How quickly it converges from there is still to be
seen. Since a stage reruns whole, the next run of the detailed-routing stage starts again from the first stage's
wires.
