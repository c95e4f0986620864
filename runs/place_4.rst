place-4: placement after the second RTL timing pass
===================================================

The RTL of commit 2f58af8 ran through the flow of that commit on eight threads: synthesis (125,943 cells,
16,395 um2, 21,542 flops, 767 clock gates), floorplan (S = 332.10 um, 51.86 percent starting utilization), grid,
scan swap, routability-driven global placement, stitching and placement with repair.

From the placement stage's log and report::

    [INFO RSZ-0038] Inserted 5515 buffers in 2141 nets.
           0* | ... | -845.537 |  -382194.0 |  -505120.0 |   3315 | u_walk.act_position\[5\]$_DFFE_PP_/D
        4578* | ... | -299.630 |   -36720.1 |  -157290.1 |   3315 | u_walk.act_position\[5\]$_DFFE_PP_/D
    wns max -308.1
    tns max -51484.3
    standard cells 131669 (taps and end caps aside)
    LVT 20.0%  RVT 65.9%  SLVT 14.1%

Worst paths after placement::

    -308.1 u_ingest.parse_ssn[1] -> u_ingest.r_bits[86]
    -297.2 u_walk.act_position[2] -> u_walk.act_position[5]
    -296.1 u_ingest.parse_ssn[1] -> u_ingest.r_bits[26]

The second pass cut the total negative slack from -125 ns to -51 ns, but the worst slack grew from -169 ps to
-308 ps. The per-byte skid selects removed the skid fan-out from the ingest rotate, and the rotate amount, decoded
from the registered starting sequence number, is now the long path into ``r_bits``. The walk's position counter
feeds back through its bank-conflict check. Both need a register stage or a precomputed decode.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (3b48978)
     - place-4 (2f58af8)
   * - WNS (ps)
     - -169
     - -308
   * - TNS (ns)
     - -125
     - -51
   * - standard cells after placement
     - 136,673
     - 131,669
   * - SLVT share
     - 13.3%
     - 14.1%

Not checked in this run: hold (no clock tree), routing and the fast corner.
