Route-9: the measured wire model and the window macros' grid, from the grid stage
==================================================================================

Route-9 builds the flow of commit 829b3c3 from the grid stage on, with the synthesis, floorplan, macro and pin
databases of route-6 (frozen RTL of commit 0ccfc7b), at four threads beside other runs. Three changes meet it:

- Every stage scales the placement estimate's signal capacitance by 1.20 and the layers' by 1.06, the ratios that
  route-8 measured against the extraction of route-7's routed layout (``flow/load.tcl``).
- The two 64x28 window macros get full M5-M8 stacks and a VSS strap (``runs/grid_window.rst``).
- The global-routing stage runs a setup pass on the global routes' parasitics before its hold repair.

Stage figures
-------------

Slack at SS on the flow's estimates, which are now heavier, so the figures read worse than route-6's for the same
placement quality:

.. list-table::
   :header-rows: 1

   * - stage
     - route-6 WNS (ps)
     - route-6 TNS (ns)
     - route-9 WNS (ps)
     - route-9 TNS (ns)
   * - global placement, no repair
     - -847.3
     - -2,093.9
     - -1,105.9
     - -3,106.3
   * - placement with repair
     - -12.5
     - -1.03
     - -25.9
     - -36.5
   * - hold stage (after the tree)
     - -48.6
     - -21.30
     - -88.9
     - -84.01
   * - global routing, before its setup pass
     - -171.3 (no setup pass)
     - -57.39
     - -127.3
     - -38.42
   * - global routing, after its setup pass
     -
     -
     - -5.9
     - -0.01 (2 endpoints)

The global route left 32 gcell overflows (M4 14, M6 13, M2 5; route-6: 15). Its setup pass repaired the worst tenth
of 1,598 failing endpoints with 514 resized cells, 58 buffers, 22 buffers removed and 35 pin swaps; the repair's own
table gives the figures above (endpoint TNS). The worst endpoint before the pass was
``u_window.retry_sn_q[2]``, no longer the W1 code behind the BUFx2 tree.

Hold after the hold stage is +7.5 ps at FF (route-6: -18.4 ps). Placement left 143,401 standard cells (route-6:
142,443), 15.2% of them SLVT.

Not done
--------

The run was stopped at the session's end during the global-routing stage's hold repair (1,013 endpoints), so the
stage wrote no database or report. Detailed routing, the ECO stage, extraction and sign-off with the new wire model
and grid have not run; the build cache keeps the databases through the hold stage.
