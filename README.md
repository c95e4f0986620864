# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 136,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![layout after detailed routing](runs/route_13.png)

The picture is run route-13's final database, from the detailed-routing stage (macros grey, flops blue, clock gates
orange, other logic green, M8 and M9 straps drawn over them), drawn by `flow/picture.py` through the flow's picture
rule for the final folder (`make build/flow/final/picture.png`); fillers and wires are left out.
The retry bitmap stands at the east edge of the south arm, and the even and odd record banks fill the west arm and
the south edge.

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.
Layout figures come from run route-11, the frozen RTL of commit 0ccfc7b through make from an empty build cache on
commit 2fc2ce2 (`runs/route_11.rst`), which repeated route-10's figures through the hold stage; where route-11 has not
measured a figure, from route-6 to route-8 or route-3 and route-2 (RTL of f2fb72b, which sign-off's `rtl` check proved
equal to the frozen RTL), as the row names.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -24.7 ps (TNS -6.19 ns) after placement; -47.2 ps (TNS -2.72 ns) at global routing; sign-off `slack` on the routed layout: -79.0 ps at SS in func (456 endpoints, TNS -7.48 ns), TT and shift pass, worst between the window's W0 and W1 clock-gate subtrees (route-13). Route-11's layout read -192.3 ps at SS (route-12) | route-13, b537f43 and 2a46620 |
| hold at the fast corner | 8 ps uncertainty | +8.9 ps after the hold stage (7,466 buffers), +4.8 ps at global routing (722 more); sign-off `slack` on the routed layout: -16.0 ps at FF (9 endpoints), -7.7 ps at TT (2), -18.6 ps at SS (3), the same in shift mode, all on scan inputs (route-13) | route-13, b537f43 and 2a46620 |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, a4a6950 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, a4a6950 |
| clock arrival at the port registers | sign-off `clocks`: within 5% of the period (62.5 ps) of the mean, clock slew at most 60 ps at TT | sign-off `clocks` passes on route-13's routed layout, all 16 items in both modes (route-13); route-7's layout had failed on clock slew at TT, 59 pins, worst 159.3 ps (route-8) | route-13, 2a46620 |
| crossings, structure, size, equivalence | every crossing and asynchronous input listed with its scheme | sign-off `crossings`, `structure`, `size` and `equiv` pass on route-13's routed layout | route-13, 2a46620 |
| netlist against the RTL | sign-off `rtl` | passes on route-13's routed netlist against the frozen RTL | route-13, 2a46620 |
| gate-level simulation | sign-off `gatesim` | 24 of 24 items pass on route-13's routed netlist | route-13, 2a46620 |
| starting utilization | 52% | 51.86% (S = 337.50 um, bounding square 113,906 um2, L-shaped die 85,429.7 um2) | route-6, fafb2c0 |
| SLVT share of cells | at most 35% | 14.3% of route-11's routed design (22,481 of 157,032 standard cells; `make own-checks`); 11.1% of route-13's placement | route-12, 4c1ba33; route-13, b537f43 |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 136,872 cells, 17,786.7 um2; sign-off `size` passes | route-6, fafb2c0 |
| full-window throughput (`bench_window_cycles`) | at most 32.5 cycles | 32.21 | sign-off bench, 0ccfc7b |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | sign-off bench, 0ccfc7b |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off coverage, 0ccfc7b |
| mutants | 26 of 30, 14 of 20 in control | 93.3% of 30 (two survive, and the inverted address bit at the parameter macro is set aside as equivalent), 95% of 20 in control (one survives) | sign-off mutants, 0ccfc7b |
| control outputs known after reset | no X or Z | `make xcheck` passes on the RTL and on route-11's routed netlist, once for each power-up value of the ring's request | route-12, 4c1ba33 |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains of 3,302 to 3,303 and 273 flops, reordered by clock leaf after the tree; the shift simulation (`make scan-shift`) passes every chain of route-11's routed netlist, 0 bits wrong | route-12, 4c1ba33 |
| power grid | signals M1 to M7, power on M8 and M9 | `check_power_grid` passes on VDD and VSS; 327 PDN-0110 warnings at two macro edges where an M5 strap overlaps the macros' M4 pins by 0.04 um (`runs/route_5.rst`) | route-5 and route-6, fafb2c0 |
| static IR drop, and over each bank row | 3% per rail; 2.5% over a bank row (DR-11) | sign-off `ir` on route-13's routed layout: VDD 2.15%, VSS 1.95%, both worst at the window macros, whose grid now has eight rows of cuts in its stacks (route-11, twenty rows: 1.64% and 1.56%); `make ir-rows` on its maps: even bank row 1.08%, odd bank row 1.16%, window macros 2.15% | route-13, 2a46620 |
| routing, DRC, LVS, GDS, ECO | | detailed routing: 0 router violations and 0 antenna violations in 101 minutes at twelve threads over both stages, 0 global-routing overflows; GDS and views written. Sign-off on route-13's GDS: `lvs` passes, and `drc` finds nothing under M6.W.2 in its 232 sampled windows, so that row left the pending list; `routing` and `macros` pass. The ECO stage's router keeps the stored wires since the stage extracts in a session of its own (0 violations at a tenth of its first iteration on route-11's database); the stage has not run to its end (route-13) | route-13, b537f43, 2a46620 and b089091 |

## Tools

The project needs the machine's `signoff` command (the sign-off of record; only `SIGNOFF PASS` is signed off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and OpenROAD-flow-scripts' ASAP7
platform under `$FLOW_HOME` for the kit's views. `make model` also needs `rumur` (Debian package). CI installs `bc`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, the own floorplan check and its failing case, and `signoff run --early` on the stitched database |
| `make bench` | the twelve testbench runs with Verilator (`tb/run.sh`) |
| `make model` | both Murphi models; `make model-broken` shows each broken rule caught |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap, global placement, stitching and placement, each stage saved under `build/flow` and rerun only when the content of its inputs changes |
| `make hold` | after placement: clock trees with a buffer chain to each macro's clock pin from the tree level that clocks it ahead of the gated flops (`cts`), scan chains reordered by clock leaf (`restitch`), the port registers' clocks brought to their mean (`balance`), and setup then hold repair (`hold`) |
| `make views` | then global routing with repair, detailed routing in two stages (`route_wires`, `detail_route`) and fill, the final database, DEF, netlist, SDC, abstract LEF and SPEF from the detailed-routing stage's database, the GDS, and Liberty for SS, TT and FF in one session each |
| `make eco` | after detailed routing: setup and hold repair on extracted parasitics with the touched nets rerouted; not on the path of `make views` (see Status); `make views FINAL_SOURCE=build/flow/eco/eco.odb FINAL_DIR=build/flow/final_eco` takes the views from it |
| `make signoff` | `make views`, then `signoff run signoff/baqm.toml` with every check in both modes, the scan shift simulation of the final chains, `xcheck` on the final netlist, `own-checks` and `ir-rows`; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, which sign-off's `record` check compares later runs with |
| `python3 model/test_baqm_ref.py` | the reference model's own tests |
| `make xcheck` | four-state Icarus simulation: no valid, ready or flush output is X or Z in 800 core cycles after both resets with idle inputs and X on the data buses, on the RTL and, with `NETLIST=path`, on a netlist; `make test-xcheck` shows it fail on a lost reset |
| `make ir-rows` | worst static drop over the even and odd bank rows (target 2.5%) and the window macros (limit 3%) from sign-off's IR maps (`IR_DIR`) and `FINAL_DB`; `make test-ir-rows` runs it on hand-made maps |
| `make own-checks` | SLVT share of `FINAL_DB`, starting utilization from the floorplan report, and clock latency and skew at the port registers of each port group; `make test-own-checks` shows it fail on a crowded floorplan report |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rtl/baqm.sv` |
| `tb/` | self-checking testbench and the macros' behavioural models (`tb/README.rst`) |
| `model/` | Murphi models, their findings, and the Python reference model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's Tcl stages and OpenDB scripts, and `flow/flow.mk` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `checks/` | the project's own checks that sign-off does not make (`flow/own.mk`) |
| `doc/` | plan, interface specification, ring register map, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Status

The frozen RTL is routed in detail with no router violation on the flow of commit b537f43 (run route-13,
`runs/route_13.rst`). That flow has the fixes for route-12's sign-off: the window grid's via rows, port buffers, and
no synthesis buffer chains. `make signoff SIGNOFF_ARGS=--record` then ran on that layout in a clean work tree of
commit 2a46620, at twelve cores. That commit differs from b537f43 only in make's default source of the final views.
It took 2 h 15 min, from 07:17 to 09:32, own steps included, and gave sign-off's verdict on the routed GDS:
`SIGNOFF FAIL baqm (not signed off): 25 passed; failed: drc, record; open: slack, electrical`. `drc` and `record`
failed only because nothing failed under their pending rows any more: `drc` finds nothing under M6.W.2, and the run
wrote `runs/signoff.csv`. Both rows are removed. `lvs`, `routing`, `macros`, `ir`, `clocks`, `rtl`, `equiv`, `gatesim`
and the rest pass. `slack` (setup -79.0 ps at SS, hold -18.6 ps) and `electrical` (slew) are open on their rows.
The own steps pass: scan shift on all eight chains, the four-state check on the routed netlist, own checks (SLVT
11.2%), and IR rows.
RTL freeze is declared at commit 0ccfc7b: from there on an RTL change needs a reason from a report, a review or a
failing test. What is closed and what is open:

- Closed: the specification (`doc/`), both Murphi models and the reference model, the full RTL at `LANES` = 8, the
  testbench with twelve runs, coverage and mutants above their bars, constraints for `func` and `shift`, the flow's own
  stages through placement with scan stitching, the floorplan check, and CI.
- Closed: the six cases of the second plan review, as design-review findings DR-17 to DR-22 (sent reports from the
  aggregation builder, synchronized reset edges, the age hold, taken retries).
- Closed: both Murphi models now hold the sent reports, their merging and the highest SN on the air (DR-21), taken
  retries (DR-22), the arbiter's order and, in the message model, the age hold (DR-20). `make model` passes and
  `make model-broken` catches all 31 broken rules. The models found two cases that the specification stated wrongly or
  left open. A retry counts as taken from its retry-taken op, as the RTL does, not from its pick (interface
  specification, Sent reports, corrected). A late sent report of a torn-down agreement is applied to a new agreement set
  up on the same index, so the integration notes now require the host to wait for the builder's reports of the old
  agreement. The RTL was not changed. The models run at smaller sizes than before (two slots in the pipeline model) to
  fit their five-minute limit.
- Closed: the last RTL change, which sign-off's `rtl` check called for (commit 0ccfc7b), and the four-state check on a
  netlist (`runs/route_2.rst`).
- Closed: placed timing of the frozen RTL, WNS -12.5 ps against the -62 ps wanted before routing (route-5 and route-6).
- Closed: runs repeat. Route-6 rebuilt everything from an empty build cache at eight threads and gave route-5's figures
  to the last digit through the hold stage. From nothing to the end of global routing took 3 h 45 min
  (`runs/route_6.rst`).
- Run through global routing (route-6): after the tree and one setup repair the worst slack is -48.6 ps (TNS -21.30 ns).
  The hold stage now repeats the hold repair while it gains, which took route-5's hold from -50.3 ps, where one call had
  given up on the input ports, to -18.4 ps. Global routing on the power grid with two rows of cuts in the M5 to M8
  stacks left 15 overflows, against 848 for route-3 on the old grid. On the global routes the worst slack is -171.3 ps
  (TNS -57.39 ns), through a fan-out tree of weak buffers in the window unit that was built at placement, and hold is
  +5.5 ps. The stage took 83 minutes, 50 of them in one hold repair on global-routing parasitics.
- Run through detailed routing (route-7): from the first stage's wires the router reached 2 violations (M5 spacing
  next to obstructions) in 1 h 13 min at fourteen threads, once the nets on macro pins were routed again from their
  guides (a resumed router had stopped on their pins with DRT-1231) and the fill took fillers of all three flavors (it
  had stopped with DPL-0050 and lost a finished routing). Two runs gave the same count in every iteration.
- Run: the final views, GDS, Liberty for SS, TT and FF, and `make signoff` on the routed database without the ECO
  stage (`make signoff FINAL_SOURCE=build/flow/detail_route/detail_route.odb FINAL_DIR=build/flow/final_routed
  SIGNOFF_DIR=...`). The scan shift simulation passes all eight chains of the routed netlist, the four-state check
  passes on it, and the own checks pass (SLVT 13.7%, port registers within 24.1 ps of their mean) (route-7). Route-8's
  run on commit cb0a6a1 ended 25 checks before the memory watchdog stopped it, when the ECO stage's router took 36.6 GB:
  lock, size, structure, design, bench, coverage, equiv, gatesim, lvs, rtl, placement, grid, mutants, crossings, drc,
  parasitics, corners, power, exceptions, constrained and sdc pass; frozen, rebuilt and antenna have nothing to judge;
  slack and electrical fail only on rows of `signoff/pending`; clocks fails on clock slew at TT (59 pins), now listed
  there too. The routing, IR, macros, levels, goals and faults checks had not ended, so sign-off has not yet given a
  verdict on a routed layout. A second run on the same layout passed 17 of those checks
  and was stopped at the session's end before the rest had ended.
- Measured: the flow's wire model against the extraction (route-8). The placement estimate is 20% light and the
  global-routing estimate 6% light (4,324 sampled nets).
- Found: the IR drop over the window unit comes from two 64x28 macros that draw as much as the large ones from a
  seventeenth of the area, through M5-M8 stacks of two rows of cuts. A grid that fills those stacks and adds one VSS
  strap gives 1.64% and 1.56% on route-7's routed database, with less global-routing overflow (`runs/grid_window.rst`).
- In the flow from commit 829b3c3 (routed from route-11 on): the wire model scaled by the measured factors in every stage, the
  window macros' grid, and a setup pass at global routing. Run route-9 builds them from the grid stage; at landing it
  had reached the repairs of the global-routing stage: WNS -127.3 ps before its setup pass and -5.9 ps (2 endpoints)
  after it, where route-6 read -171.3 ps, with 32 overflows (`runs/route_9.rst`).
- Run route-10 (`runs/route_10.rst`): the machine was replaced and its build cache lost, so make rebuilt from nothing
  at eight threads. Synthesis to placement took 33 minutes and repeated route-9's figures exactly, though route-9 ran
  at four threads. The tree stage now repairs the clock leaves before the chains are reordered (commit 164bd3a): far
  leaf buffers move to their registers and spread leaves split, which takes the worst register clock slew at SS on
  the placement estimate from 122.5 ps (78 registers over 60 ps) to 43.5 ps. The first try of that repair, in the
  balance stage, was dropped for faults of its own. The hold stage on the new tree ended at WNS -82.6 ps and hold
  +5.1 ps, but its hold repair needed 7,300 buffers from -122.5 ps, worst on scan inputs, for a cause not yet found.
  Run route-11 found the cause (below).
- Run route-11 (`runs/route_11.rst`): the machine was replaced again, so make rebuilt from nothing on commit 2fc2ce2
  and repeated route-10's figures through the hold stage. Global routing (66 minutes) left 50 overflows, WNS -53.3 ps
  and hold +3.3 ps; both detailed-routing stages took 77 minutes at fourteen threads and ended at 0 violations; the
  final views took 9 minutes. The hold misses that the hold stage repairs come from the spread of the tree's arrivals
  at SS (477 to 641 ps) with the 5% derates: 2,829 data inputs, 1,460 scan steps into a later clock leaf (none within
  a leaf) and 262 port inputs (`flow/probes/hold_kinds.tcl`, `flow/probes/clock_groups.tcl`). A second setup pass at
  global routing took the stage's database from -53.3 ps (95 endpoints) to -1.9 ps (one) in nine minutes, and the
  stage now runs it (commit 9706aff, routed in route-13).
- Sign-off on route-11's routed layout, `timing` and `ir` groups only: `ir` passes (VDD 1.64%, VSS 1.56%; `make
  ir-rows` passes with the bank rows at 1.08% and 1.00%); `parasitics` and `corners` pass; `slack` is open with setup
  -192.3 ps at SS (1,324 endpoints; TT passes) and hold -6.2 ps at FF (54 endpoints) and -1.3 ps at SS (one), no
  longer on `scan_in`; `electrical` is open with 664 slew pins at SS, 11 to 12 capacitance pins a corner and 81 ports
  without a port buffer.
  `clocks`, `sdc`, `constrained` and `exceptions` pass: the repaired clock leaves meet the 60 ps clock slew at TT
  that route-7's layout failed on 59 pins, so its pending row was removed. The `timing` group took 71 minutes at
  eight cores.
- Run route-12 (`runs/route_12.rst`): the complete `make signoff` on route-11's layout, in a clean work tree of
  commit 4c1ba33 with the routed database held old on make's command line (`-o`), since the flow had changed only in
  the global-routing stage. Verdict: `SIGNOFF FAIL baqm (not signed off): 25 passed; failed: drc, record; open:
  slack, electrical`. `drc` found 2 markers of M6.W.2 (M6 at most 640 nm across) on the window-state grid's via
  landings, 1.574 um tall; `record` wants `runs/signoff.csv`, which only a run with `--record` writes. `lvs`, `ir`,
  `routing`, `macros`, `clocks` and the function checks pass. The own steps, run after it with the same `-o` since
  make's sub-makes do not inherit it: scan shift, four-state check, own checks (SLVT 14.3%) and IR rows pass.
- Found (route-12): the worst setup path runs through ten buffers in series that ABC's buffering (`buffer -c` in
  the kit's speed script) built at synthesis, with about 200 um of wire between them. Their extracted resistance
  matches the flow's layer values for the same wires, so the wire model is not at fault; the topology is. Route-11's
  hold database held 11,589 synthesis buffers in chains up to 18 deep.
- Run route-13 (`runs/route_13.rst`) runs the flow with the port buffers (commit 4415096), the window grid's eight
  rows of cuts (ead1282) and `remove_buffers` ahead of global placement (b537f43). Placement ended at WNS -24.7 ps and TNS -6.19 ns, with 136,491
  cells and 11.1% SLVT. Route-11 had -25.9 ps, -36.5 ns, 143,401 cells and 15.2%. The placement stage took 94
  minutes instead of 23. The hold stage ended at -149.0 ps, at a clock gate's enable. Global routing (96 minutes at
  twelve threads) left no overflow, WNS -47.2 ps, TNS -2.72 ns and hold +4.8 ps. Both detailed-routing stages ended
  at 0 violations in 101 minutes, with 0 antenna violations. On the extracted SPEF the final stage reads -79.0 ps, TNS
  -7.48 ns and hold -18.6 ps. Route-11 read -192.3 ps, -36.65 ns and -20.7 ps.
- Found (route-13): the ECO stage's router did not keep the stored wires because the stage extracted the routed
  database in the same session. `extract_parasitics` rewrites every wire: all 159,930 changed on route-11's database
  (`flow/probes/extract_wires.tcl`). An unchanged incremental global route keeps every guide, and the router then kept
  the wires (`flow/probes/incremental_guides.tcl`). The stage now extracts in a session of its own (commit b089091).
  On route-11's database, its router had 0 violations at a tenth of its first iteration, against 2,743,121 at a fifth
  before. Its memory watchdog then stopped it beside sign-off, so the stage has not yet run to its end.
- Found (route-13): one tie-low cell drove 28 loads across the die (the tied outputs' port buffers, three flops and
  two macro pins), and its net's slew was 448 ps at SS. The global-routing stage now gives each load a tie cell of
  its own (commit eca528d, not yet routed).
- Tried and dropped (route-12): a 20 ps hold margin at global routing put 15,493 endpoints under it, against 957 at
  10 ps, and its first repair call had not ended after 110 minutes.
- Open: setup timing. On route-13's layout it is -79.0 ps at SS in func mode: 456 endpoints, TNS -7.48 ns. TT and
  the shift mode pass. The worst path runs between two clock gates' subtrees in the window unit, whose flops the
  tree clocks about 107 ps apart.
- Open: hold. On route-13's layout it is -18.6 ps at SS (3 endpoints), -7.7 ps at TT (2) and -16.0 ps at FF (9), all
  on scan inputs. The ECO stage, which repairs on extracted parasitics, would take these; it has not run to its end.
- Open: `electrical`. Slew exceeds 320 ps on 1,237 pins at SS, worst on the tie net above. Capacitance and port
  buffers now pass. The ECO stage's `repair_design` is the next step.
- Closed: `record`. Route-13's complete run wrote `runs/signoff.csv` (17 figures, generated by `make signoff
  SIGNOFF_ARGS=--record`), which later runs are compared with.
- Open: the spread of the clock tree's arrivals (`flow/probes/gate_arrivals.tcl` on route-13's final database). The
  829 clock gates' subtrees reach their flops at means from 464 to 625 ps at SS, and the ungated tree its 1,891 flops
  at 556 to 640 ps. The tree builder balances each gate's subtree on its own. This spread sets the worst setup paths
  and causes most of the roughly 8,000 hold buffers. Not yet tried: delay on the early gates' clock inputs, to bring
  every subtree to a common arrival.
- Open: run time. From an empty cache the flow reaches the final views in about 4 h 50 min: placement alone now takes
  94 minutes, global routing 96 and detailed routing 101. The complete sign-off took 2 h 15 min at twelve cores, `routing` last at 7,493 s.
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the models' simplifications
  (`model/findings.rst`), and the testbench does not drive a late report across a new set-up; the size is about 2.7
  times the requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`); the clock tree builder runs without dummy
  loads because it finds no layout for its dummy cell (CTS-0118); the hold stage's setup repair covers a twentieth of
  the failing endpoints and takes most of the stage's hour; the macros' clock chains are placed by a fitted estimate,
  not by timing; the four-state check depends on the net name `u_core_regs.u_request_sync.d` (a netlist without it fails
  to build) and on the power-up rule of the integration notes (both resets held until both clocks run); the window
  macros' grid is tied to their present placement (`runs/grid_window.rst`).

Figures in this file come from runs route-13 (commits b537f43 and 2a46620 for the layout, its final views and its
complete sign-off; b089091 for the ECO stage's probes on route-11's database; eca528d for the tie-cell probe),
route-12 (commit 4c1ba33 for the complete sign-off on route-11's layout, 4415096 for the global-routing trial),
route-11 (commit 2fc2ce2 for the routed layout and its sign-off groups, run in a work tree at that commit; 9706aff
for the global-routing probe and the probes of the hold misses), route-10 (commits 2461449 and 164bd3a), route-8
(commit cb0a6a1 for sign-off on route-7's routed layout, c1a2c36 for the ECO stage), grid-window (commit 0ef36f5,
sign-off's `ir` on rebuilt grids), route-7 (commit 11ea7be: the databases of route-6 through the first
detailed-routing stage, detailed routing on commit 5fb18ce, the final views on 11ea7be), route-6 (commit fafb2c0: RTL
of 0ccfc7b, flow of 27d513d through global routing), route-5, route-3 and route-2 as the table names them, from
sign-off 1.6d, and from `make model` and `make model-broken` on commit 59bf460. The flow at the head of main differs
from the one that made route-13's layout in two stages. The global-routing stage now gives each tied load a tie cell
(eca528d), and the ECO stage, which `make views` does not take, extracts in a session of its own (b089091). So
`make signoff` there builds a layout that has not been routed yet. `.ci/run` passed from a clean clone with an empty
HOME on this machine on commit bcdc4a8 in 41 minutes, niced beside route-13's sign-off. Later commits change
docs, run records, `signoff/pending`, `runs/signoff.csv` and a probe script that no target runs.
