place-5: placement of the second-pass RTL at density 0.70
==========================================================

The RTL of commit 2f58af8, which place-4 placed at density 0.55, ran through the working-tree flow on four threads:
synthesis (125,943 cells, 16,395 um2, 21,542 flops, 767 clock gates), floorplan (S = 332.10 um, 51.86 percent
starting utilization), grid, scan swap, routability-driven global placement at a target density of 0.70,
stitching into eight chains and placement with two repairs, one before and one after legalization. The flow
now leaves ``scan_en`` free, so repair buffers its 22,000 loads; ``scan_mode`` stays held low.

From the placement stage's log and report::

    [INFO RSZ-0038] Inserted 6303 buffers in 1809 nets.
           0* | ... | -510.121 |  -80965.1 | -192796.0 | 2089 | u_walk.act_position\[5\]$_DFFE_PP_/D
        final | ... |  -58.465 |  -20351.0 |     -59.0 |    2 | u_walk.act_position\[5\]$_DFFE_PP_/D
           0* | ... |  -62.499 |  -20382.9 |     -97.7 |    5 | (after legalization)
        final | ... |  -10.161 |  -20174.8 |     -10.2 |    1 | u_walk.act_position\[5\]$_DFFE_PP_/D
    wns max -14.9
    tns max -32.8
    standard cells 132427 (taps and end caps aside)
    LVT 19.5%  RVT 66.7%  SLVT 13.8%

Worst paths after placement::

    -14.9 u_walk.act_ctx[1]       -> u_walk.act_position[5]
     -4.2 u_cam.b_index_q[1]      -> u_enqueue.c_held[11]
     -2.4 u_window.w1_ws[0]       -> u_pointer_table.reclaim_value[8]

.. list-table::
   :header-rows: 1

   * - figure
     - place-4 (density 0.55)
     - place-5 (density 0.70)
   * - WNS (ps)
     - -308
     - -15
   * - TNS (ns)
     - -51
     - -0.03
   * - standard cells after placement
     - 131,669
     - 132,427
   * - SLVT share
     - 14.1%
     - 13.8%

The worst slack is within the 62 ps (5 percent of the period) that the plan allows before routing. The floorplan
check and the early sign-off (lock, placement, sdc, constrained, exceptions) pass on the placed database. Not checked in this run: hold (no clock tree), global routing overflow,
routing and the fast corner. The layout picture is ``place_5.png``.
