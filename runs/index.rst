Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, 40 ps
setup uncertainty, scan flops and clock gates in, ideal clocks and placement parasitics. Area is standard-cell area
after the stage. From route-1 on, clocks are propagated through the built tree and hold is at the fast corner (FF)
with 8 ps uncertainty. The DRC column gives the
router's own violation count where it ran. From route-3 on, slack and TNS are given at global routing and after
the tree. Overflow is the global router's count of gcell overflows. Run place-6 put the RTL of the design-review fixes (DR-17 to DR-22) through
synthesis (17,751 um2, SLVT 14.2 percent) and the floorplan (S = 336.96 um, 51.98 percent); its placement was
stopped at the end of the session in its second repair. The first repair had started from -662 ps on the window's W1
codes (``u_window.w1_codes[491]``), against -510 ps on the walk's position counter for the earlier RTL in place-5,
and ended at -23.4 ps. Run route-2 placed the same RTL again with a wider window channel (WNS -3.6 ps) and took it
through the clock trees and hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - record
   * - synth-1
     - 3e75679
     - synthesis
     -
     -
     -
     -
     -
     - 124,763
     - ``synth_lanes.rst``
   * - place-1
     - 3e75679
     - global placement, no repair
     - -404
     - -223
     - not run
     - not run
     - not run
     - 130,555
     - ``place_1.rst``
   * - place-3
     - 3b48978
     - placement with repair
     - -169
     - -125
     - not run
     - not run
     - not run
     - 136,673
     - ``place_3.rst``
   * - place-4
     - 2f58af8
     - placement with repair
     - -308
     - -51
     - not run
     - not run
     - not run
     - 131,669
     - ``place_4.rst``
   * - place-density
     - f636f70
     - placement with repair, density 0.70
     - -33
     - -0.4
     - not run
     - not run
     - not run
     - 135,251
     - ``place_density.rst``
   * - place-5
     - 2f58af8
     - placement with repair, density 0.70
     - -15
     - -0.03
     - not run
     - not run
     - not run
     - 132,427
     - ``place_5.rst``
   * - route-1
     - 2f58af8
     - clock trees, scan reorder, hold repair; global routing stopped
     - -172
     - -63
     - +5.0 ps
     - not converged
     - not run
     - about 151,000
     - ``route_1.rst``
   * - place-6
     - f2fb72b
     - synthesis, floorplan, global placement; placement stopped in its second repair
     - -20.4 (first repair from -662.3)
     - -22.8
     - not run
     - not run
     - not run
     - 136,403 after synthesis
     - this table
   * - route-2
     - f2fb72b
     - placement, clock trees with macros clocked ahead, scan reorder, setup and hold repair; global routing
       stopped in its overflow iterations
     - -47.0 (placement -3.6)
     - -1.86
     - +10.0 ps, 6,802 buffers
     - 19,573 after the first passes
     - not run
     - about 153,300
     - ``route_2.rst``
   * - route-3
     - 0ccfc7b
     - the frozen RTL through make with the floorplan of 33e3bda: synthesis, floorplan, placement, clock trees,
       scan reorder, setup and hold repair, global routing with eight overflow iterations, detailed routing
       stopped in iteration 43
     - -178.7 at global routing; -32.0 after the tree (placement -15.5, first repair from -557.6 on
       ``u_sent.g_entry[32].retries_q[7]``)
     - -36.57 at global routing; -11.87 after the tree (placement -0.15)
     - +6.7 ps, 7,652 buffers
     - 848 after eight iterations
     - router: 2 (M2 shorts) from iteration 35 on
     - 142,463 after placement
     - ``route_3.rst``
   * - route-4
     - 0ccfc7b
     - route-3's reordered trees with the balance stage (8f8c65c), hold repair, global routing (6b5cf5e)
     - -254.2 at global routing; -31.9 after the tree
     - -42.86 at global routing; -11.65 after the tree
     - +7.0 ps, 7,760 buffers
     - 823 after eight iterations
     - not run
     - 142,463 after placement (route-3's)
     - ``route_4.rst``
   * - route-4g
     - 0ccfc7b
     - route-4's hold database with the power grid of 6dd58d3 rebuilt under it, global routing, detailed routing
       cut off in iteration 2
     - -196.7 at global routing
     - -35.49 at global routing
     - +4.0 ps at global routing
     - 23 after eight iterations
     - router: 82,125 after iteration 0, 24,344 after iteration 1
     - 142,463 after placement (route-3's)
     - ``route_4g.rst``
   * - route-5
     - 0ccfc7b
     - make from the grid stage of 6dd58d3 through hold repair, the hold stage run again with the repair in passes
       (27d513d); global routing cut off
     - -48.6 after the tree (placement -12.5)
     - -21.30 after the tree (placement -1.03)
     - -18.4 ps, one scan input left
     - not run
     - not run
     - 142,443 after placement
     - ``route_5.rst``
   * - route-6
     - fafb2c0, 8341795
     - make from an empty build cache: synthesis to global routing at eight threads (3 h 45 min), the router's
       first two iterations at fourteen (``route_wires``, 68 min)
     - -171.3 at global routing; -48.6 after the tree (placement -12.5)
     - -57.39 at global routing; -21.30 after the tree (placement -1.03)
     - +5.5 ps at global routing
     - 15 after eight iterations
     - router: 79,899 after iteration 0, 24,274 after iteration 1, 23,265 after the first iteration from those wires
     - 142,443 after placement, 157,110 after global routing
     - ``route_6.rst``
   * - route-7
     - 5fb18ce, 11ea7be
     - route-6's databases from the build cache: detailed routing to the end (1 h 13 min at fourteen threads), final
       views, GDS, Liberty and a full sign-off run without the ECO stage
     - -334.1 on extracted parasitics (-327.0 at the first stage's wires)
     - -209.25 on extracted parasitics
     - -27.0 ps (FF); -58.0 ps at SS in shift mode
     -
     - router: 2 (M5 spacing) after 40 iterations
     - 157,109 standard cells and 1,067,837 fillers
     - ``route_7.rst``
   * - route-8
     - cb0a6a1, c1a2c36
     - route-7's databases: sign-off on the routed layout (stopped by the memory watchdog before a verdict), the wire
       model against the extraction, and the ECO stage's repair (its detailed router was stopped)
     - -334.1 in sign-off; about -90 after the ECO stage's repair, before rerouting
     - -209.2 in sign-off; about -3.5 after the ECO stage's repair
     - -10.9 ps (FF), -55.1 ps at SS in shift mode; +10.0 after the ECO stage's repair
     -
     - ECO router: 3,282,619 at 30% of its first iteration
     - 157,109 standard cells
     - ``route_8.rst``
   * - grid-window
     - 0ef36f5
     - route-7's databases with the grid rebuilt: IR drop over the window macros and global-routing overflow
     -
     -
     -
     - 30 with the old grid, 21 with the new (no pin access)
     -
     -
     - ``grid_window.rst``
   * - route-9
     - 829b3c3
     - from the grid stage with the measured wire model, the window macros' grid and a setup pass at global routing;
       stopped in the global-routing stage's hold repair
     - -25.9 after placement; -127.3 at global routing, -5.9 after its setup pass
     - -36.5 after placement; -38.42 at global routing, -0.01 after its setup pass
     - +7.5 ps after the hold stage
     - 32
     -
     - 143,401 standard cells after placement
     - ``route_9.rst``
   * - route-10
     - 2461449, 164bd3a
     - make from an empty build cache: placement repeated route-9's figures; clock leaves repaired in the balance
       stage (hold stage run, then dropped) and then in the tree stage; global routing running at the session's end
     - -25.9 after placement; -82.6 after the hold stage
     - -36.5 after placement; -85.49 after the hold stage
     - +5.1 ps after the hold stage (7,300 buffers)
     -
     -
     - 143,401 standard cells after placement
     - ``route_10.rst``
   * - route-11
     - 2fc2ce2 (flow of 164bd3a); probe commit 9706aff
     - make from an empty build cache through detailed routing and the final views (no ECO stage); sign-off's
       ``timing`` and ``ir`` groups on the routed layout; hold misses traced to the tree's arrival spread
     - -53.3 at global routing; -192.3 signed off at SS on the routed layout
     - -0.77 at global routing; -36.65 signed off at SS
     - +3.3 ps at global routing; -6.2 ps signed off at FF (54 endpoints)
     - 50
     - 0
     - 143,401 standard cells after placement
     - ``route_11.rst``
   * - route-12
     - 4c1ba33 (route-11's layout), 4415096
     - complete ``make signoff`` on route-11's routed layout (SIGNOFF FAIL: drc M6.W.2 and the new record check;
       slack and electrical open); the global-routing stage with port buffers and a 20 ps hold margin, stopped in its
       hold repair after 110 minutes
     - -192.3 signed off at SS; -49.3 at global routing after both setup passes (one endpoint)
     - -36.65 signed off at SS
     - -6.2 ps signed off at FF; -154.8 ps at global routing before hold repair, 15,493 endpoints under 20 ps
     -
     - 2 drc markers (M6.W.2)
     -
     - ``route_12.rst``
   * - route-13
     - b537f43; 2a46620 from global routing on (final views from the detailed-routing stage); probes b089091 and
       eca528d
     - from the grid stage with the window grid's stacks at eight rows, the synthesis buffers removed before
       placement and port buffers at global routing; through detailed routing, the final views and the complete
       ``make signoff SIGNOFF_ARGS=--record``; the ECO stage's router keeping the wires once extraction has a
       session of its own
     - -24.7 after placement; -149.0 after the hold stage; -47.2 at global routing; -79.0 signed off at SS
     - -6.19 after placement; -2.72 at global routing; -7.48 signed off at SS
     - +8.9 ps after the hold stage (7,466 buffers); +4.8 ps at global routing; -16.0 ps signed off at FF (9
       endpoints), -18.6 ps at SS (3)
     - 0
     - 0; sign-off ``drc`` nothing under M6.W.2
     - 136,491 standard cells after placement
     - ``route_13.rst``
   * - route-14
     - fd80fb2 (RTL with the four mends), flow of 055c2c4
     - from an empty cache through detailed routing and the final views in 4 h 2 min; rebuilt on a replaced
       machine at c136203 with equal figures, then the complete ``make signoff SIGNOFF_ARGS=--record`` on db41ec9
       (SIGNOFF OPEN: slack and electrical open, 26 passed)
     - -22.0 after placement; -114.2 after the hold stage; -39.4 at global routing; -123.0 signed off at SS
     - -0.18 after placement; -50.72 after the hold stage; -0.49 at global routing; -24.87 signed off at SS
     - +2.6 ps after the hold stage (8,576 buffers); +9.6 ps at global routing (835 more); -24.8 ps signed off at
       FF (40 endpoints)
     - 0
     - 0; sign-off ``drc`` passes
     - 136,882 standard cells after placement
     - ``route_14.rst``
   * - route-15
     - 8fe6656 (RTL with the five mends), flow of 055c2c4
     - from an empty cache to the final views; its sign-off run ended with the working session before its verdict,
       with ``slack`` and ``electrical`` open (setup -82.9 ps at SS, hold -5.8 ps at FF, 977 slew pins at SS)
     - -32.9 after placement; -52.4 after the hold stage; -2.6 at global routing; -82.9 on the final SPEF
     - -0.17 after placement; -1.03 after the hold stage; -0.01 at global routing; -5.58 on the final SPEF
     - -1.1 ps after the hold stage (7,770 buffers); +9.7 ps at global routing (280 more); -5.8 ps on the final SPEF
     - 0
     - 0 router and 0 antenna violations; sign-off ``drc`` passes
     - 138,660 standard cells after placement
     - ``route_15.rst``
   * - route-16
     - 3400fb0 (RTL with the seven mends), flow of 7123e98
     - from an empty cache through stitching; stopped in placement's first setup repair and not resumed
     - -1,147.5 at the start of placement's first setup repair
     -
     -
     -
     -
     - 143,977 after synthesis
     - ``route_16.rst``
   * - route-17
     - 73372e3 (RTL with the nine mends), flow of adc9742
     - through the hold stage; global routing stopped when the working session landed
     - -64.2 after placement; -214.4 after the tree; -160.9 after the hold stage
     - -7.29 after placement; -194.2 after the hold stage
     - +6.8 ps after the hold stage (6,305 buffers)
     -
     -
     - 144,141 after placement
     - ``route_17.rst``
   * - route-18
     - e706109 (RTL with the eleven mends), flow of adc9742
     - from an empty cache through the balance stage; stopped in the hold stage's setup repair when the layout of
       adf490c started
     - -167.5 after placement; -346.4 after the tree
     - -218.26 after placement
     - -119.8 ps after the tree, before repair
     -
     -
     - 145,916 after placement
     - ``route_18.rst``
   * - route-19
     - adf490c (RTL with the eleven mends and the walk's lane pick by context), flow of adc9742 through the balance
       stage and of 6c07565 from the hold stage
     - from an empty cache through global routing; stopped in detailed routing when the working session landed
     - -111.5 after placement; -350.4 after the tree; -236.0 after the hold stage; -159.8 at global routing
     - -19.65 after placement; -127.39 after the hold stage; -1.31 at global routing
     - +3.2 ps after the hold stage (7,618 buffers); +9.7 ps at global routing (839 more)
     - 0
     -
     - 144,881 after placement
     - ``route_19.rst``
