Route-13: the synthesis buffers removed before placement, and the window grid's stacks held to eight rows
========================================================================================================

Route-13 runs the flow of commit b537f43 from the power-grid stage. It has the two fixes that route-12's record calls
for: the window-state grid's M5-M8 stacks held to eight rows of cuts (drc M6.W.2), and ``remove_buffers`` ahead of
global placement (the serial buffer chains from synthesis). It also has the global-routing stage's port buffers. It ran in a
work tree with its own cache (``/var/cache/baqm-build13`` on this machine), whose synthesis to pin stages were copies
of route-11's with equal inputs, so make started at the grid stage. Grid to stitching ran at six threads, the
placement stage at six, and the tree and hold stages at eight.

Placement
---------

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - figures (slow corner, flow estimate)
   * - power grid
     - 23:49
     - both nets pass ``check_power_grid``
   * - scan swap
     - 23:49
     - 23,389 flops swapped, none without a scan twin
   * - global placement
     - 23:53
     - ``remove_buffers``: 11,611 buffers removed (RSZ-0026); WNS -75,994 ps on the unbuffered nets, before any repair
   * - stitching
     - 23:54
     - eight chains, as route-11
   * - placement with repair
     - 01:28
     - WNS -24.7 ps, TNS -6.19 ns, 136,491 standard cells, SLVT 11.1%

Against route-11's placement stage (``runs/route_11.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-13
   * - ``repair_design``
     - 6,304 buffers in 1,751 nets, 1,140 resized, +3.7% area
     - 10,869 buffers in 2,377 nets, 1,439 resized, +6.0% area
   * - first setup repair, start
     - -739.7 ps, 3,740 endpoints
     - -733.6 ps, 5,908 endpoints
   * - first setup repair, end
     - -40.3 ps, 1,252 endpoints
     - -57.2 ps, 1,892 endpoints
   * - stage report
     - WNS -25.9 ps, TNS -36.5 ns
     - WNS -24.7 ps, TNS -6.19 ns
   * - standard cells
     - 143,401
     - 136,491
   * - SLVT share
     - 15.2%
     - 11.1%
   * - stage time
     - 23.1 minutes at eight threads
     - 94 minutes at six threads

So placement ends with about a sixth of the total negative slack, 6,910 fewer cells and less SLVT. The cost is time:
``repair_design`` on the unbuffered nets took about 65 of the stage's 94 minutes. From an empty cache the flow now
needs about an hour more to the end of placement.

Whether the chains' long wires are gone can only be judged on the extracted routes. At the session's end route-13
was in its tree and hold stages; global routing, detailed routing and sign-off have not run on it.
