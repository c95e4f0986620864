Route-16: the seven mends in one layout
=======================================

Route-16 lays out the RTL of commit 0422692, which adds two mends to the five of route-15: the late-release
reservations, so that offers go on past any number of late releases waiting for a held port, and the skip marks, so
that a skipped MPDU leaves at its agreement's next check whatever lifetime that check uses. The same commit splits
the fan-out of the W0 bypass selects, which set route-15's worst path, into kept copies. The flow is route-15's
with one synthesis change (registers named ``*_copy`` are kept apart). ``make views THREADS=8`` started from an
empty cache (``/var/cache/baqm-build16``) at 07:41 on 25 December in a clean work tree of 0422692. Times are the
stage databases' file times (UTC).

A first start on commit 99af50a stopped in synthesis at once: the new ``proc`` line of ``flow/synth.tcl`` called
Tcl's own ``proc`` command, and commit 0422692 calls the pass through ``yosys proc``.

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 07:52
     - 144,660 standard cells, 18,636.3 um2, 23,945 flops, 848 clock gates; LVT 17.9%, RVT 70.3%, SLVT 11.8%
       (route-15: 138,916 cells, 18,058.1 um2, 23,828 flops)
   * - floorplan, macros, pins
     - 07:52
     - S = 340.740 um, die 87,077.8 um2, utilization 51.86% (route-15: 338.580 um, 51.84%)
   * - power grid
     - 07:57
     - both nets pass ``check_power_grid``. ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS
       feed points as route-15's, so ``signoff/power_sources.toml`` stands
   * - scan swap
     - 07:57
     - 23,935 flops swapped, none without a scan twin
   * - global placement
     - 08:04
     - WNS -59,233.8 ps on the unbuffered nets, before any repair (route-15: -66,538.1 ps)
   * - stitching
     - 08:06
     - eight chains of up to 3,380 flops and 273 on ``clk_ring``; 1,951 flops may be synchronizer first stages
       and end no chain (route-15: 1,881)

Synthesis gives 117 flops and 5,744 cells more than route-15. The new registers are the 34 copies of the bypass
selects, 12 bits of the result register's window start, 64 bits that mark the agreements holding a skipped MPDU,
the reservation counter and two W1 registers for the report's clear; the added cells have not been broken down by
unit.
