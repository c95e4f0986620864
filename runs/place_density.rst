place-density: the same netlist placed at two target densities
================================================================

The RTL of commit f636f70 (the same RTL as 6fe779b) was synthesized once (130,778 cells, 16,663 um2, 21,438 flops,
766 clock gates) and taken through floorplan (S = 333.18 um, 51.85 percent starting utilization), grid, scan swap
and stitching on four threads. Global placement then ran at the flow's target density of 0.55 and, from the same
swapped database, at 0.70. Both placements went through ``repair_design``, ``repair_timing`` on the worst tenth of the
failing endpoints and detailed placement; the run at 0.70 also had the second repair after legalization that
``flow/place.tcl`` now has. In both, ``scan_en`` was still held low by case analysis in the flow.

At 0.55 the least feasible density is 0.48, so the cells spread over nearly all free rows and the long nets of the
crossbar, the CAM and the window bypass were buffered across the die. From the placement stage's logs::

    density 0.55   0* | ... | -833.999 | ... | 4649 | u_record_store.walk_word\[156\]$_DFF_P_/D
                final | ... | -166.352 | ... | 2761 | u_record_store.walk_word\[156\]$_DFF_P_/D
                wns max -230.7        (after detailed placement)
                tns max -215275.4
    density 0.70   0* | ... | -678.670 | ... | 3938 | u_record_store.walk_word\[190\]$_DFF_P_/D
                final | ... |  -44.566 | ... |  869 | u_record_store.walk_word\[133\]$_DFF_P_/D
                   0* | ... |  -60.414 | ... |  932 | (second repair, after legalization)
                final | ... |  -29.441 | ... |   26 | u_window.w1_retry\[22\]$_DFF_P_/D
                wns max -32.8
                tns max -400.3

The worst path left at 0.70 is logic rather than wire: ``u_ingest.op_start[0]`` through the W1 range decode (a
carry chain of MAJ cells) into ``u_window.w1_retry[22]``, 25 cells and 1,217 ps. The flow's target density is now
0.70.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.55
     - density 0.70
   * - WNS after repair, before legalization (ps)
     - -166
     - -45
   * - WNS after placement (ps)
     - -231
     - -33
   * - TNS after placement (ns)
     - -215
     - -0.4
   * - standard cells after placement
     - 136,096
     - 135,251
   * - SLVT share
     - 12.8%
     - 13.2%
   * - routability estimate (GPL weighted congestion)
     - 1.18
     - 1.23
   * - ``make place`` on four threads
     - 46 min (one repair)
     - 30 min for the placement stage (two repairs)

The floorplan check and the early sign-off (``signoff run signoff/baqm.toml --early``: lock, placement, sdc,
constrained and exceptions) pass on both placed databases. Not checked in this run: hold (no clock tree), global
routing overflow, routing and the fast corner. The layout picture of the placed design at density 0.70 is in the record of place-5.
