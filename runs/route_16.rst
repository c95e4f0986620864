Route-16: the seven mends in one layout
=======================================

Route-16 lays out the RTL of commit 3400fb0, which adds two mends to the five of route-15: the late-release
reservations, so that offers go on past any number of late releases waiting for a held port, and the skip marks, so
that a skipped MPDU leaves at its agreement's next check whatever lifetime that check uses. The same commit splits
the fan-out of the W0 bypass selects, which set route-15's worst path, into kept copies. The flow is route-15's
with two changes: synthesis keeps registers named ``*_copy`` apart, and global routing's design repair runs with a
20% slew margin (commit 7123e98, see the ECO trial in ``runs/route_15.rst``). ``make views THREADS=8`` started at
09:27 on 25 December in a clean work tree of 3400fb0. Times are the stage databases' file times (UTC).

Two earlier starts ended early. The first, on commit 99af50a, stopped in synthesis at once: the new ``proc`` line of
``flow/synth.tcl`` called Tcl's own ``proc`` command, and commit 0422692 calls the pass through ``yosys proc``. The
second, on 0422692 from an empty cache at 07:41, was stopped at 09:25 in placement's first design repair, after a
CI trial found ``make xcheck`` failing on that RTL: ``rel_valid`` was unknown for all 800 cycles, because the
reservation count summed the flags of an empty lane stage, which are unknown in the four-state simulation. Commit
3400fb0 gates the count and the wait with the lane stage's valid. That start had synthesized 144,660 cells.

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 09:46
     - 143,977 standard cells, 18,624.9 um2, 23,945 flops, 848 clock gates; LVT 18.1%, RVT 69.1%, SLVT 12.8%
       (route-15: 138,916 cells, 18,058.1 um2, 23,828 flops)
   * - floorplan, macros, pins
     - 09:46
     - S = 340.740 um, die 87,077.8 um2, utilization 51.84% (route-15: 338.580 um, 51.84%)
   * - power grid
     - 09:53
     - both nets pass ``check_power_grid``. ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS
       feed points as route-15's, so ``signoff/power_sources.toml`` stands
   * - scan swap
     - 09:53
     - 23,935 flops swapped, none without a scan twin
   * - global placement
     - 10:00
     - WNS -34,456.0 ps on the unbuffered nets, before any repair (route-15: -66,538.1 ps)
   * - stitching
     - 10:02
     - seven chains of 3,380 to 3,381 flops on ``clk_core`` and 273 on ``clk_ring``; 1,951 flops may be
       synchronizer first stages and end no chain (route-15: 1,881)

Synthesis gives 117 flops and 5,061 cells more than route-15. The new registers are the 34 copies of the bypass
selects, 12 bits of the result register's window start, 64 bits that mark the agreements holding a skipped MPDU,
the reservation counter and two W1 registers for the report's clear; the added cells have not been broken down by
unit.

Placement
---------

Placement with repair started at 10:02. Its ``repair_design`` inserted 11,927 buffers in 2,673 nets (route-15:
11,000 in 2,332) and ended at about 11:40, running on one thread beside a CI trial and two flow trials. The first
setup repair then started from -1,147.5 ps on 7,491 endpoints (route-15: -895.4 ps on 6,663), with its worst
endpoint at ``u_walk.ready_head[1]``, and was running when the working session had to land. That register loads on
the walk's advance, which the reservation's wait now gates through the lanes' flag decisions (``flag_wait`` into
``walk_room``), so that path is the first to read once the stage ends: should it stay critical, the wait can be
decided a cycle earlier from the lane stage's registers. The stage databases up to stitching were left in the cache
for the next session.

The run did not go on. The next session found a new machine with an empty cache, and two faults in the RTL of
3400fb0 that its runs ``acked_skip`` and ``held_credits`` fail, so route-17 lays out the mended RTL from synthesis
(``route_17.rst``).
