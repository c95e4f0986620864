Route-17: the nine mends in one layout
======================================

Route-17 lays out the RTL of commit ceede11, which adds two mends to the seven of route-16. A block-ack that
acknowledges a new MPDU as the selector skips it now releases the MPDU once as acknowledged, and the offers go on
(``acked_skip``). The checks go on while the builder holds its credits, because a lane group waits only while its
possible flags outnumber the free late-release entries (``held_credits``). The flow is route-16's, except that the
final views now come from the ECO stage (commit adc9742). ``make views THREADS=12`` started at 19:39 on 25 December
from an empty cache (``/var/cache/baqm-build17``) in a clean work tree of ceede11. Times are the stage databases'
file times (UTC).

A first start on commit 1d8f139 at 18:32 was stopped in placement. Its ``repair_design`` inserted 11,992 buffers in
2,659 nets, and the first setup repair started from -1,202.8 ps on 7,465 endpoints with the worst at
``u_walk.act_position[4]``, on the walk's advance. On that synthesized netlist (OpenSTA at SS, ideal clocks and no
wires) the longest path to the walk's advance ran from the lane stage's entry index through the select of gone
entries, the count of possible flags and its compare with the free entries, 835 ps in all. Commit ceede11 decides
the wait a cycle ahead into a flop. On its netlist the longest path to the same registers starts at ``act_ctx`` and
takes 799 ps, and the path into the new flop takes 859 ps with 343 ps of slack.

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 19:44
     - 144,572 standard cells, 18,637.3 um2, 23,950 flops, 848 clock gates; LVT 18.0%, RVT 70.1%, SLVT 11.9%
       (route-16: 143,977 cells, 18,624.9 um2, 23,945 flops)
   * - floorplan, macros, pins
     - 19:44
     - S = 340.740 um, die 87,077.8 um2, utilization 51.86% (route-16: the same S, 51.84%)
   * - power grid
     - 19:47
     - both nets pass ``check_power_grid``. ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS
       feed points as route-15's, so ``signoff/power_sources.toml`` stands
   * - scan swap
     - 19:47
     - 23,940 flops swapped, none without a scan twin
   * - global placement
     - 19:49
     - WNS -67,148.8 ps on the unbuffered nets, before any repair (route-16: -34,456.0 ps)
   * - stitching
     - 19:50
     - seven chains of 3,381 flops on ``clk_core`` and 273 on ``clk_ring``; 1,956 flops may be synchronizer first
       stages and end no chain (route-16: 1,951)

Placement
---------

Placement with repair started at 19:50 and was running when this record was written.
