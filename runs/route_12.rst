Route-12: the first complete sign-off on a routed layout, what it found, and the flow changes after it
=====================================================================================================

The build cache from route-11 survived into this session. Three things ran, side by side:

- ``make signoff`` on route-11's routed layout, the first complete sign-off run on a routed layout;
- route-12: the global-routing stage on route-11's hold database with port buffers and a 20 ps hold margin. It was
  stopped in its hold repair;
- route-13: the flow from the power grid with the two fixes that the sign-off run and route-11's paths called for.
  It had reached placement when this record was written; its figures are in ``runs/route_13.rst``.

Complete sign-off on route-11's layout
--------------------------------------

The run was made in a clean work tree of commit 4c1ba33 with a copy of the cache. Since then the flow had changed only
in ``flow/global_route.tcl`` (the second setup pass of 9706aff), and make would have routed the layout again for that.
So the routed database was held old on make's command line::

    make signoff FINAL_SOURCE=build/flow/detail_route/detail_route.odb FINAL_DIR=build/flow/final_routed \
        -o build/flow/detail_route/detail_route.odb THREADS=6

Make wrote the Liberty views again, since the work tree's SDC had a newer date, and then ran ``signoff run`` with
every check. The command took 2 h 25 min at six cores (the last check, ``routing``, ended at 8,711 s), beside the
route-12 and route-13 runs. Its last line::

    SIGNOFF FAIL baqm (not signed off): 25 passed; failed: drc, record; open: slack, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - seconds
   * - lock, size, structure, design, bench, coverage, equiv, crossings, gatesim, mutants, power, rtl
     - pass
     - 0 to 1,492
   * - grid, placement, lvs, ir, parasitics, corners, macros
     - pass
     - 3,172 to 6,075
   * - clocks, constrained, exceptions, sdc
     - pass
     - 7,819
   * - routing
     - pass
     - 8,711
   * - goals
     - pass
     - 0
   * - drc
     - fail: ``rule/M6.W.2``, 2 markers
     - 4,110
   * - record
     - error: ``runs/signoff.csv has no row for baqm: run once with --record, and commit it``
     - 0
   * - slack
     - open (pending rows), 31 of 36 items
     - 4,332
   * - electrical
     - open (pending rows), 2 of 13 items
     - 4,325
   * - frozen, antenna, rebuilt, levels, faults
     - nothing to judge
     -

Slack and electrical gave route-11's figures of the ``timing`` group run (``runs/route_11.rst``): setup -192.3 ps at
SS on 1,324 endpoints, hold -6.2 ps at FF on 54 and -1.3 ps at SS on one, 664 slew pins at SS, 11 to 12 capacitance
pins a corner and 81 ports without a buffer. IR gave 1.64% and 1.56% again. The figures line::

    setup_slack_ns=-0.19229 hold_slack_ns=-0.006162 power_mw=117.73 wire_length_um=1.9622e+06
    cell_area_um2=23073 die_area_um2=1.1391e+05 synth_cells=1.3687e+05 bench_window_cycles=32.21

``-o`` holds a file old for the make that reads it, but not for the makes that the recipe starts: the recipe's first
own step, ``make scan-shift``, began to route the layout again from the hold database. It was stopped, and the own
steps were run one by one with the same ``-o`` files (``/var/cache/logs/r11_own.sh`` on this machine):

- ``make xcheck`` on the RTL and the routed netlist: ``XCHECK PASS``, all 6 control outputs known for 800 cycles, with
  the ring request at 0 and at 1;
- ``make scan-shift``: ``SCAN SHIFT PASS``, all eight chains (3,302 to 3,303 and 273 flops), 0 bits wrong;
- ``make own-checks``: ``OWN-CHECKS PASS SLVT 14.3%, utilization 51.86%, port registers in 6 of 6 groups`` (clk_core
  port registers 565.0 to 618.4 ps, mean 585.5; clk_ring 209.6 to 226.5 ps);
- ``make ir-rows``: ``IR-ROWS PASS even bank row 1.08%, odd bank row 1.00% (target 2.5%), window macros 1.64% (limit
  3.0%)``.

The record check is new in this version of the sign-off command: the run's main figures must lie within 2% of
``runs/signoff.csv``, which only a run with ``--record`` writes. The file does not exist yet; it is listed in
``signoff/pending`` until a complete run on a new layout records it (``make signoff SIGNOFF_ARGS=--record``).

M6 wider than the rule at the window macros
-------------------------------------------

``drc`` ran the deck on 232 of the die's 1,156 windows and found two markers of one rule that stock blocks do not
break::

    fail rule/M6.W.2: 2 of 'Max. vertical width of M6 : 640nm' at (152.77, 170.48) in baqm, (152.58, 174.68) in baqm

Both lie on M5 straps over the window's 64x28 macros. The power-grid database there has M6 shapes of 0.054 by 1.574
um: the landings of the M5-M8 via stacks of the window-state grid, which fill the 1.6 um M8 strap with 20 rows of cuts
at 0.08 um (``grid_window.rst``). M6 runs across, so their 1.574 um is a width, and the rule allows 640 nm. There are
12 such landings on the die; the core grid's stacks, held to two rows, draw 0.134 um. Route-7's GDS passed ``drc``
before that grid was added.

The window-state grid's stacks are now held to eight rows (``-max_rows 8``, commit ead1282). ``pdngen`` on the pins
database with seven rows drew 0.534 um landings, and with eight no M6 shape over 0.64 um is left (0.054 + 7 x 0.08 =
0.614 um). The drop over the window macros will rise from 1.64%: with two rows of cuts there, sign-off's ``ir`` read 3.20%
on VDD and 3.78% on VSS on route-7's routed database (``grid_window.rst``). The eight-row grid has not been measured: sign-off's ``ir`` needs routed nets
(``extraction found no routed net`` on the stitched database of route-13).

Route-12: port buffers and a 20 ps hold margin at global routing
----------------------------------------------------------------

The flow never ran ``buffer_ports``. A probe on route-11's hold database (``buffer_ports -inputs -outputs``, then a
count of ports whose net reaches a cell other than one buffer) found 71 inputs and 375 outputs buffered, and the 23
outputs ``agg_data[41:63]`` left on one net, which the RTL ties low (the offer word's top 23 bits). ``buffer_ports``
does not buffer a port that shares its net with other ports, so the stage gives each of those a buffer of its own by
odb. Legalizing all 469 moved cells by 2.2 um at most. The only ports left without a buffer are 36 inputs with no
load. The stage now does this before global routing (commit 4415096).

Route-11 read hold +3.3 ps at global routing and -6.2 ps at FF on the extracted routes, so route-12 raised the stage's
hold margin from 10 to 20 ps. The stage ran from route-11's hold database at eight threads. The first setup pass left
one failing endpoint at -49.3 ps, against 95 for route-11, and the second pass did not improve it. Then the hold repair
counted 15,493 endpoints under the margin, against 957 at 10 ps, starting at::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -154.834 | -11893.088 | u_record_store.arm_wdata[153]$_DFF_P_/SI

It had printed no further line after 110 minutes, so it was stopped. The margin is back to 10 ps (commit ead1282).

Because the worst hold slack, -154.8 ps, was far below route-11's -41.5 ps at the same step, the stage was run again to
just before its hold repair as a probe at four threads. The fast-corner path::

    326.8 ^ u_ingest.a_start[0]$_DFF_P_/CLK                 (behind u_ingest.u_context_gate)
    379.3 v u_record_store.arm_wdata[153]$_DFF_P_/SI
     96.0   367.1 ^ u_record_store.g_arm[1].u_wdata_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     54.4   421.5 ^ clkbuf_0_u_record_store.g_arm[1].u_wdata_gate.gated_clk/Y
    480.2 ^ u_record_store.arm_wdata[153]$_DFF_P_/CLK
    -89.6   slack (VIOLATED)

On the placement estimate of the same database, with or without the port buffers, that path has +12.9 ps, and the
clock gate's stage takes 46.1 ps and its root buffer's 26.9 ps. The ICGx1 drives its subtree's root buffer 39 um away
(177.1 to 216.1 um in x), in both databases. On the global routes' estimate the capture clock comes about 120 ps
later, through that one weak stage. This probe did not find out why route-11's run of the stage did not show the same
thing. The gate's drive strength and the 39 um to its root buffer are left as a lead for the tree stage.

The synthesis buffer chains
---------------------------

Route-11's worst path runs from ``u_window.w0_hit_write`` through ten buffers in series, each with ten loads. Their
names (``_154670_`` to ``_161476_``) come from synthesis: the kit's ABC speed script ends with ``buffer -c``, which
splits each high-fanout net by fanout without knowing where the loads are placed. The routed nets between them run
about 200 um each (``_105196_``: M2 5.8, M3 43.8, M4 88.8, M5 15.7 um, 145 vias). Their extracted resistance matches
the flow's layer values for the same wires (5,850 ohm extracted against about 6,200 ohm from the layer and via values),
so the wire model is not at fault; the topology is. Route-11's hold database has 11,589 such buffers, in chains up
to 18 deep (4,652 alone, 2,743 two deep, 95 ten deep, 40 seventeen deep).

The global-placement stage now runs ``remove_buffers`` first, so that the placement stage's repair buffers those nets
from the cells' places. On route-13's swap database it removed 11,611 buffers. Route-13's record gives the placement
figures.

The ECO stage on route-11's routed database
------------------------------------------

The ECO stage (``flow/eco.tcl``, unchanged since route-10) ran on route-11's detailed-routing database at six
threads, in the same work tree with the database held old (``make eco -o build/flow/detail_route/detail_route.odb``),
from 02:03. Its repair on the extracted parasitics works:

- ``repair_design`` inserted 235 buffers in 171 nets;
- the setup pass took the worst slack from -192.3 ps to -59.5 ps, with 6 of the 1,295 failing endpoints left (1,057
  cells resized, 13 cloned), worst still at ``u_window.w1_any_code``;
- the hold repair took -20.7 ps to +10.0 ps with 503 buffers;
- legalization with the untouched cells locked moved 2,117 cells, by 21.0 um at most.

Its detailed router did not keep the stored wires. At 20% of its first iteration it reported 2,743,121 violations,
with 36 GB resident, as route-8's run had (3,282,619 a third in, 36.6 GB). It was stopped there. Route-10's probe
on two small designs had found that the same sequence keeps untouched wires. Why the router does not keep them on this
design is still not known.

Not done here
-------------

- The drop of the eight-row window grid is not measured.
- ``runs/signoff.csv`` is not written.
