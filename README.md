# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 136,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![layout after global routing](runs/route_6.png)

The picture is run route-6's database after global routing (macros grey, flops blue, clock gates orange, other logic
green, M8 and M9 straps drawn over them), drawn by `flow/picture.py` as the flow's picture rule does for that stage.
The retry bitmap stands at the east edge of the south arm, and the even and odd record banks fill the west arm and
the south edge.

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.
Layout figures come from run route-6, the frozen RTL of commit 0ccfc7b through make from an empty build cache on commit
fafb2c0 (`runs/route_6.rst`), which repeated route-5's figures exactly up to the hold stage; where route-6 has not
measured a figure, from route-3 or route-2 (RTL of f2fb72b, which sign-off's `rtl` check proved equal to the frozen
RTL).

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -12.5 ps (TNS -1.03 ns) after placement; -48.6 ps (TNS -21.30 ns) after the tree and one setup repair on a twentieth of the failing endpoints, on paths from the ungated register tree into gated flops clocked 112 ps earlier; -171.3 ps (TNS -57.39 ns) at global routing, through a fan-out tree of BUFx2 stages in the window unit, before the ECO stage's repair | route-6, fafb2c0 |
| hold at the fast corner | 8 ps uncertainty | -18.4 ps after the hold stage (one scan input, 1,153 hold buffers); +5.5 ps at global routing after 799 more buffers; not yet routed in detail | route-6, fafb2c0 |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, a4a6950 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, a4a6950 |
| clock arrival at the port registers | sign-off `clocks`: within 5% of the period (62.5 ps) of the mean | the balance stage brings the 522 core port registers to -33.9/+19.7 ps about their mean (slow corner, M5 clock wires) and -20.4/+30.8 ps with the kit's stock clock RC; sign-off has not measured it on routed parasitics | route-6, fafb2c0 |
| crossings, structure, size, equivalence | every crossing and asynchronous input listed with its scheme | sign-off `crossings`, `structure`, `size` and `equiv` pass on the hold database | route-6, fafb2c0 |
| netlist against the RTL | sign-off `rtl` | passes on the hold database against the frozen RTL | route-6, fafb2c0 |
| gate-level simulation | sign-off `gatesim` | 24 of 24 items pass on the global-routing netlist | route-3 global route, 0ccfc7b RTL |
| starting utilization | 52% | 51.86% (S = 337.50 um, bounding square 113,906 um2, L-shaped die 85,429.7 um2) | route-6, fafb2c0 |
| SLVT share of cells | at most 35% | 14.7% after placement (21,003 of 142,443 standard cells) | route-6, fafb2c0 |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 136,872 cells, 17,786.7 um2; sign-off `size` passes | route-6, fafb2c0 |
| full-window throughput (`bench_window_cycles`) | at most 32.5 cycles | 32.21 | sign-off bench, 0ccfc7b |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | sign-off bench, 0ccfc7b |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off coverage, 0ccfc7b |
| mutants | 26 of 30, 14 of 20 in control | 93.3% of 30 (two survive, and the inverted address bit at the parameter macro is set aside as equivalent), 95% of 20 in control (one survives) | sign-off mutants, 0ccfc7b |
| control outputs known after reset | no X or Z | passes on the RTL and on route-2's hold netlist (`make xcheck`), once for each power-up value of the ring's request (`runs/route_2.rst`) | CI trial, a4a6950; route-2 |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains of 3,302 to 3,303 and 273 flops, reordered by clock leaf after the tree; the shift simulation (`make scan-shift` on the hold database) passes every chain, 0 bits wrong | route-2, f2fb72b RTL |
| power grid | signals M1 to M7, power on M8 and M9 | `check_power_grid` passes on VDD and VSS; 327 PDN-0110 warnings at two macro edges where an M5 strap overlaps the macros' M4 pins by 0.04 um (`runs/route_5.rst`) | route-5 and route-6, fafb2c0 |
| static IR drop, and over each bank row | 3% per rail; 2.5% over a bank row (DR-11) | not run (needs the routed design) | |
| routing, DRC, LVS, GDS, ECO | | global routing: 15 gcell overflows after eight overflow iterations (route-3 on the old grid: 848); detailed routing: 24,274 router violations after the first stage's two iterations; route-3's single router run reached 2 violations in 36 iterations and was stopped; the ECO stage, GDS and LVS not run | route-6, fafb2c0; route-3 |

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
| `make views` | then global routing with repair, detailed routing in two stages (`route_wires`, `detail_route`) and fill, setup and hold repair on extracted parasitics with the touched nets rerouted (`eco`), the final database, DEF, netlist, SDC, abstract LEF and SPEF, the GDS, and Liberty for SS, TT and FF in one session each |
| `make signoff` | `make views`, then `signoff run signoff/baqm.toml` with every check in both modes, the scan shift simulation of the final chains, `xcheck` on the final netlist, `own-checks` and `ir-rows` |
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

Work has reached detailed routing on the frozen RTL, which has not finished in any run yet. RTL freeze is declared at
commit 0ccfc7b: from there on an RTL change needs a reason from a report, a review or a failing test. What is closed
and what is open:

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
- Changed for the coming runs: detailed routing is two stages, the router's first two iterations (`route_wires`) and the
  rest from their wires (`detail_route`), so that a session that ends in the later iterations keeps the routed wires in
  the build cache. The ECO stage now puts a buffer in front of each hold endpoint that the repair leaves (route-5's last
  miss went from -18.4 to +1.6 ps with one BUFx2 in a probe), and the final stage reads the SPEF at both corners.
- Run through the first detailed-routing stage (route-6): the router's first two iterations left 24,274 violations,
  nearly all on M2 to M4 where the cells' pins are, in 68 minutes for the stage at fourteen threads (route-4g: 24,344
  after two iterations of 88 minutes at ten threads). Its database is in the build cache, and the detailed-routing stage
  starts from it. Started at the session's end, that stage took the stored wires and reached 23,265 violations in its
  first iteration (11.5 minutes) before it was stopped.
- Open: the ECO stage, the final views, GDS, the full `make signoff`, the IR drop of each bank row and routed hold have
  not run. From an empty cache the flow needs 3 h 45 min to global routing, some four hours of detailed routing, and the
  ECO, final and sign-off stages after that, which is more than one working session. The stages keep their databases in
  the build cache, and make restarts from the first stage whose inputs changed.
- Open: the spread between the gated branches and the ungated register tree. The tree builder balances each clock gate's
  subtree on its own and puts 14 delay buffers at the root of the ungated tree, so the worst setup paths run from the
  ungated tree (600 ps) into flops behind early gates (488 ps). A probe that evened out the branches (route-3's record)
  did not give a better repaired result yet.
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the models' simplifications
  (`model/findings.rst`), and the testbench does not drive a late report across a new set-up; the size is about 2.7
  times the requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`); the clock tree builder runs without dummy
  loads because it finds no layout for its dummy cell (CTS-0118); the hold stage's setup repair covers a twentieth of
  the failing endpoints and takes most of the stage's hour; the macros' clock chains are placed by a fitted estimate,
  not by timing; the four-state check depends on the net name `u_core_regs.u_request_sync.d` (a netlist without it fails
  to build) and on the power-up rule of the integration notes (both resets held until both clocks run).

Figures in this file come from runs route-6 (commit fafb2c0: RTL of 0ccfc7b, flow of 27d513d through global routing
and of 8341795 for detailed routing), route-5, route-3 and route-2 as the table names them, from sign-off's function
checks on 0ccfc7b and sign-off 1.6d's logic checks, and from `make model` and `make model-broken` on commit 59bf460.
`.ci/run` passed from a clean clone with an empty HOME on commit 59bf460 in 40 minutes at eight threads, beside
other runs; the later commits change only the documents and the run records.
