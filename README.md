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
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -25.9 ps (TNS -36.5 ns) after placement; -53.3 ps (TNS -0.77 ns) at global routing; sign-off `slack` on the routed layout without the ECO stage: -192.3 ps at SS (1,324 endpoints, TNS -36.65 ns), TT passes, worst through the fan-out tree of `u_window.w0_hit_write` (route-11). Route-7's layout read -334.1 ps at SS and -18.9 ps at TT (route-8). Route-13 (synthesis buffers removed before placement, not yet routed): WNS -24.7 ps, TNS -6.19 ns after placement | route-11, 2fc2ce2; route-13, b537f43 |
| hold at the fast corner | 8 ps uncertainty | +5.1 ps after the hold stage (7,300 buffers), +3.3 ps at global routing; sign-off `slack` on the routed layout without the ECO stage: -6.2 ps at FF (54 endpoints), -1.3 ps at SS (one), the same in shift mode, no longer on `scan_in` (route-11) | route-11, 2fc2ce2 |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, a4a6950 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, a4a6950 |
| clock arrival at the port registers | sign-off `clocks`: within 5% of the period (62.5 ps) of the mean, clock slew at most 60 ps at TT | sign-off `clocks` passes on the routed layout, all 17 items in both modes, with the clock leaves repaired in the tree stage (route-11); route-7's layout had failed on clock slew at TT, 59 pins, worst 159.3 ps (route-8) | route-11, 2fc2ce2 |
| crossings, structure, size, equivalence | every crossing and asynchronous input listed with its scheme | sign-off `crossings`, `structure`, `size` and `equiv` pass on route-11's routed layout | route-12, 4c1ba33 |
| netlist against the RTL | sign-off `rtl` | passes on route-11's routed netlist against the frozen RTL (48 of 73,872 compare points on 20,000 random cycles, the rest by proof) | route-12, 4c1ba33 |
| gate-level simulation | sign-off `gatesim` | 24 of 24 items pass on route-11's routed netlist | route-12, 4c1ba33 |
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
| static IR drop, and over each bank row | 3% per rail; 2.5% over a bank row (DR-11) | sign-off `ir` on the routed layout: VDD 1.64%, VSS 1.56%, both worst at the window macros; `make ir-rows` on its maps: even bank row 1.08%, odd bank row 1.00%, window macros 1.64% (route-11) | route-11, 2fc2ce2 |
| routing, DRC, LVS, GDS, ECO | | detailed routing: 0 router violations and 0 antenna violations in 77 minutes at fourteen threads over both stages; GDS and views written (route-11). Sign-off on route-11's GDS: `lvs` and `routing` pass; `drc` fails on M6.W.2, 2 markers in its 232 sampled windows, on the window grid's 1.574 um M6 via landings, which the flow now draws at 0.614 um (route-12). The ECO stage has not run on this design since route-8, where its detailed router routed the whole design again and was stopped | route-11, 2fc2ce2; route-12, 4c1ba33; route-8, c1a2c36 |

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

The frozen RTL is routed in detail with no router violation on the flow of commit 2fc2ce2 (run route-11,
`runs/route_11.rst`), from an empty build cache in 3 h 50 min. The first complete `make signoff` on a routed layout
ran on it (run route-12, `runs/route_12.rst`, 2 h 25 min at six cores) and ended `SIGNOFF FAIL`: `drc` fails on one
rule of M6 width at the window macros' grid and the new `record` check has no recorded row; `slack` and `electrical`
are open on pending rows; the other 25 checks pass, as do the project's own steps. The flow has since been fixed for
the drc rule, the ports and the synthesis buffers (route-13), and that flow is not routed yet. RTL freeze is declared at commit
0ccfc7b: from there on an RTL change needs a reason from a report, a review or a failing test. What is closed and what is open:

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
- In the flow from commit 829b3c3, not yet routed: the wire model scaled by the measured factors in every stage, the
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
  stage now runs it (commit 9706aff, not yet routed).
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
- In the flow, not yet routed: every port buffered at global routing (commit 4415096; a probe on route-11's hold
  database left only the 36 unloaded inputs without one), the window grid's stacks held to eight rows, which draws
  0.614 um landings (commit ead1282), and `remove_buffers` ahead of global placement (commit b537f43). Route-13
  (`runs/route_13.rst`) runs that flow: placement ended at WNS -24.7 ps and TNS -6.19 ns with 136,491 cells and 11.1%
  SLVT, against -25.9 ps, -36.5 ns, 143,401 and 15.2% for route-11, but the placement stage took 94 minutes instead
  of 23. After the tree the gain is gone: the hold stage ended at WNS -149.0 ps (TNS -125.76 ns) and hold +8.9 ps with
  7,466 hold buffers, against -82.6 ps for route-11, worst from the ungated register tree (588 ps) into the enable of
  the walk's clock gate, whose clock pin the tree reaches 205 ps earlier. Route-13 has not been routed.
- Tried and dropped (route-12): a 20 ps hold margin at global routing put 15,493 endpoints under it, against 957 at
  10 ps, and its first repair call had not ended after 110 minutes. The worst of them, -154.8 ps at a scan input,
  comes through a clock gate of drive x1 whose stage takes 96 ps on the global routes' estimate against 46 ps on the
  placement estimate; why route-11's run of the same stage did not show it is not known.
- Open: setup timing, -192.3 ps at SS on route-11's layout through the synthesis buffer chain above. The fix is in
  the flow and not routed; the ECO stage has not run on this design since route-8.
- Open: hold, -6.2 ps at FF on 54 scan and data inputs after routing; the ECO stage would repair it on extracted
  parasitics.
- Open: `drc` M6.W.2 and `electrical` port buffers on route-11's layout, fixed in the flow and not routed. The drop
  over the window macros with eight rows of cuts is not measured: sign-off's `ir` needs routed nets, and with two rows
  it was 3.20% and 3.78% against the 3% limit.
- Open: `record`. No complete run has written `runs/signoff.csv` yet; the next complete run on a new layout is to
  run with `make signoff SIGNOFF_ARGS=--record` and commit the file.
- Open: the ECO stage. Its repair works on the extracted parasitics: on route-11's routed database (route-12) it
  took setup from -192.3 ps to -59.5 ps (6 endpoints left) and hold from -20.7 ps to +10.0 ps with 503 buffers. But
  its detailed router does not keep the stored wires on this design. It reported 2,743,121 violations at 20% of its
  first iteration with 36 GB resident, as in route-8 (3,282,619, 36.6 GB), and was stopped. A probe on two small
  routed designs (route-10) found that the stage's sequence keeps untouched wires there. Why it does not here is
  not known yet.
- Open: the spread of the clock tree's arrivals. Each clock gate's subtree is balanced on its own, and the ungated
  tree has 14 delay buffers at its root: at SS the registers behind gates arrive at 477 to 641 ps (mean 554.8) and
  the ungated ones at 551 to 641 ps (mean 578.7) on route-11's hold database. The worst setup path at global routing
  runs from the ungated tree (626 ps) into a register behind the W1 gate (513 ps), and the same spread causes most
  hold buffers. A probe that evened out the branches (route-3's record) did not give a better repaired result yet.
- Open: run time. From an empty cache the flow reached the final views in 3 h 50 min (route-11), and with the
  synthesis buffers removed placement takes about an hour more (route-13). A complete sign-off run took 2 h 25 min at
  six cores beside other runs (route-12); its constraint audits run one mode and corner at a time.
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the models' simplifications
  (`model/findings.rst`), and the testbench does not drive a late report across a new set-up; the size is about 2.7
  times the requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`); the clock tree builder runs without dummy
  loads because it finds no layout for its dummy cell (CTS-0118); the hold stage's setup repair covers a twentieth of
  the failing endpoints and takes most of the stage's hour; the macros' clock chains are placed by a fitted estimate,
  not by timing; the four-state check depends on the net name `u_core_regs.u_request_sync.d` (a netlist without it fails
  to build) and on the power-up rule of the integration notes (both resets held until both clocks run); the window
  macros' grid is tied to their present placement (`runs/grid_window.rst`).

Figures in this file come from runs route-13 (commit b537f43, placement), route-12 (commit 4c1ba33 for the complete
sign-off on route-11's layout, 4415096 for the global-routing trial), route-11 (commit 2fc2ce2 for the routed layout
and its sign-off groups, run in a work tree at that commit; 9706aff for the global-routing probe and the probes of the
hold misses), route-10 (commits 2461449 and 164bd3a), route-8 (commit cb0a6a1 for sign-off on route-7's routed layout, c1a2c36 for the
ECO stage), grid-window (commit 0ef36f5, sign-off's `ir` on rebuilt grids), route-7 (commit 11ea7be: the databases of
route-6 through the first detailed-routing stage, detailed routing on commit 5fb18ce, the final views on 11ea7be),
route-6 (commit fafb2c0: RTL of 0ccfc7b, flow of 27d513d through global routing), route-5, route-3 and route-2 as the
table names them, from sign-off 1.6d, and from `make model` and `make model-broken` on commit 59bf460. The flow at the
head of main differs from the one that made route-11's routed layout in the grid, global-placement and
global-routing stages (commits 9706aff, 4415096, ead1282 and b537f43), so `make signoff` there builds a layout that
has not been routed yet. `.ci/run` passed from a clean clone with an empty HOME on this machine on commit b537f43,
the last change to code or configuration, in 28 minutes at eight threads, beside other runs.
