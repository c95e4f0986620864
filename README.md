# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 136,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![placed layout](runs/route_3.png)

The picture is run route-3's database after the clock trees and hold repair (macros grey, flops blue, clock gates
orange, other logic green, M8 and M9 straps drawn over them), drawn by `flow/picture.py` as the flow's picture rule
does for the hold stage. The retry bitmap stands at the east edge of the south arm, and the even and odd record banks
fill the west arm and the south edge.

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.
Layout figures come from run route-3, the frozen RTL of commit 0ccfc7b through make (`runs/route_3.rst`), and where
route-3 has not measured them yet from run route-2 on the RTL of commit f2fb72b (the fixes of design-review findings
DR-17 to DR-22). The two RTL differ only in how the sent-report table's registers are written; sign-off's `rtl`
check proved the frozen RTL equal to route-2's clock-tree netlist.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -15.5 ps after placement; -32.0 ps, TNS -11.87 ns after the tree and one setup repair (placement parasitics), on paths from the ungated register tree into gated flops clocked 120 ps earlier; -178.7 ps, TNS -36.57 ns at global routing, through a net left at 437 ps of slew; with the balance stage -31.9 ps after the tree and -254.2 ps (TNS -42.86 ns) at global routing, through three long nets of the walk unit | route-3 and route-4, 0ccfc7b RTL |
| hold at the fast corner | 8 ps uncertainty | +6.7 ps at global routing after 7,652 hold buffers (route-4: +7.0 ps, 7,760); not yet routed in detail | route-3 and route-4, 0ccfc7b RTL |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, a4a6950 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, a4a6950 |
| clock arrival at the port registers | sign-off `clocks`: within 5% of the period (62.5 ps) of the mean | route-3's tree: 48 ps below to 84 ps above the mean of all port registers (639.6 ps, slow corner, placement parasitics), a miss; the balance stage brings the same database to -25/+23 ps, but route-3 ran without it | route-3 tree, 0ccfc7b RTL; balance probe, 8f8c65c |
| crossings, structure, size, equivalence | every crossing and asynchronous input listed with its scheme | sign-off `crossings`, `structure`, `size` and `equiv` pass on the global-routing database | route-3 global route, 0ccfc7b RTL |
| netlist against the RTL | sign-off `rtl` | passes on the global-routing database against the frozen RTL; on route-2's clock-tree database 49 of 73,872 points rested on random cycles | route-3 global route, 0ccfc7b RTL |
| gate-level simulation | sign-off `gatesim` | 24 of 24 items pass on the global-routing netlist | route-3 global route, 0ccfc7b RTL |
| starting utilization | 52% | 51.86% (S = 337.50 um, bounding square 113,906 um2, L-shaped die 85,429.7 um2); 51.98% at S = 336.96 um for route-2 | route-3 floorplan, 0ccfc7b RTL |
| SLVT share of cells | at most 35% | 14.5% after the tree (21,261 of 146,623 standard cells) | route-3 tree, 0ccfc7b RTL |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 136,872 cells, 17,787 um2 (route-3); sign-off `size` passed on route-2's 136,403 | route-3 synthesis, 0ccfc7b RTL |
| full-window throughput (`bench_window_cycles`) | at most 32.5 cycles | 32.21 | sign-off bench, 0ccfc7b |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | sign-off bench, 0ccfc7b |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off coverage, 0ccfc7b |
| mutants | 26 of 30, 14 of 20 in control | 93.3% of 30 (two survive, and the inverted address bit at the parameter macro is set aside as equivalent), 95% of 20 in control (one survives) | sign-off mutants, 0ccfc7b |
| control outputs known after reset | no X or Z | passes on the RTL and on route-2's hold netlist (`make xcheck`), once for each power-up value of the ring's request (`runs/route_2.rst`) | CI trial, a4a6950; route-2 |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains of 3,302 to 3,303 and 273 flops, reordered by clock leaf after the tree; the shift simulation (`make scan-shift` on the hold database) passes every chain, 0 bits wrong | route-2, f2fb72b RTL |
| power grid | signals M1 to M7, power on M8 and M9 | `check_power_grid` passes on VDD and VSS | route-2 |
| static IR drop, and over each bank row | 3% per rail; 2.5% over a bank row (DR-11) | not run (needs the routed design) | |
| routing, DRC, LVS, GDS, ECO | | global routing: 848 gcell overflows after eight overflow iterations (787 on M6, along the odd banks' column), 823 for route-4; detailed routing reached 2 router violations (M2 shorts) in 36 iterations and was stopped in its 44th; GDS and the ECO stage not run | route-3, 26755da flow; route-4 |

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
| `make views` | then global routing with repair, detailed routing and fill, setup and hold repair on extracted parasitics with the touched nets rerouted (`eco`), the final database, DEF, netlist, SDC, abstract LEF and SPEF, the GDS, and Liberty for SS, TT and FF in one session each |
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

Work has reached detailed routing on the frozen RTL, which has not finished. RTL freeze is declared at commit 0ccfc7b: from there on an RTL
change needs a reason from a report, a review or a failing test. What is closed and what is open:

- Closed: the specification (`doc/`), both Murphi models and the reference model, the full RTL at `LANES` = 8, the
  testbench with twelve runs, coverage and mutants above their bars, constraints for `func` and `shift`, the flow's
  own stages through placement with scan stitching, the floorplan check, and CI.
- Closed: the six cases of the second plan review, as design-review findings DR-17 to DR-22 (sent reports from the
  aggregation builder, synchronized reset edges, the age hold, taken retries).
- Closed: the last RTL change, which sign-off's `rtl` check called for. It read the sent-report table as a memory
  written on 64 gated clocks, which its memory mapper refused; each entry is now a register of its own in its
  generate block (commit 0ccfc7b). The check then passed against route-2's clock-tree netlist.
- Closed: the four-state check on a netlist. Route-2's hold netlist showed `rel_valid` unknown from the 13th core
  cycle after both resets. The cause is the ring's request flop, unknown until the ring reset reaches it, meeting its
  own inverse (the core's `armed` flop) in `u_core_regs.capture`, which is 0 in silicon for either value. The check
  now runs once for each power-up value of that request and passes on the RTL and on that netlist
  (`runs/route_2.rst`).
- Closed: placed timing of the frozen RTL, WNS -15.5 ps against the -62 ps wanted before routing (route-3).
- Run through hold repair and global routing (route-3, `runs/route_3.rst`). After the tree and one setup repair the
  worst slack is -32.0 ps and TNS -11.87 ns, with hold at +7.5 ps after 7,171 hold buffers. The misses come from the
  clock tree: the flops behind the 828 clock gates arrive between 514 and 653 ps and the ungated registers at 577 to
  664 ps, so paths from the ungated tree into early gated branches lose up to 120 ps. Global routing with eight
  overflow iterations left 848 overflows, most on M6 along the odd banks' column. On its parasitics the worst slack
  is -178.7 ps (TNS -36.57 ns, hold +6.7 ps), through one of 21 nets with slew over the limit (437 ps against
  320), which the ECO stage now repairs first.
- Run through hold repair and global routing with the balance stage (route-4, `runs/route_4.rst`): -31.9 ps and
  TNS -11.65 ns after the tree, hold +7.5 ps, 823 overflows, and -254.2 ps (TNS -42.86 ns) at global routing. The
  balance stage leaves the inner paths as they were. The worst path at global routing, from the walk's context
  register to its position counter, crosses the south arm three times (about 420 um of wire), and its capture clock
  passes the 14 delay buffers at the root of the ungated register tree.
- Changed for the next run: the power grid's M5 to M8 via stacks are held to two rows of cuts (commit 6dd58d3).
  Route-4's global-routing overflow lay under the M8 straps, where the full stacks cut every M6 track every 5.4 um;
  a probe on route-4's hold database left 32 overflows with the change against 782 without (`runs/route_4.rst`).
  Its effect on the static drop is not measured yet.
- Open: detailed routing has not finished. Route-3's router brought 84,856 violations down to 44 in 16 iterations
  (4 h 30 min at ten threads), held there for three iterations of ten minutes each on one thread, and reached 10 in
  its 23rd, 5 in its 33rd and 2 (M2 shorts) in its 36th. It was stopped in its 44th iteration, at the session's
  end, without a database. The stage now stops after
  its 40th iteration and reports the violations left and, every fourth iteration, where they lie (commits 66fe531
  to ff36ad3).
- Open: the ECO stage, the final views, GDS, the full `make signoff`, the IR drop of each bank row and routed hold
  have not run. Sign-off's function and logic checks (`size`, `structure`, `equiv`, `rtl`, `crossings`, `gatesim`)
  passed on route-3's global-routing netlist. Route-3's global-routing stage first stopped in its antenna repair,
  which the kit cannot serve (no diode cell), and was run again without it.
- Open: the clock spread at the port registers. Route-3's tree puts them 48 ps below to 84 ps above their mean,
  beyond the 62.5 ps that sign-off's `clocks` check allows. The balance stage (commit 8f8c65c, `flow/balance.tcl`)
  brings the same database to -25/+23 ps by delaying three port gates, speeding up the offer gate and moving 71
  registers to other leaves; it runs in the flow from the next run on. It misses the aim of 30 ps by 4.8 ps at the
  fast corner with the kit's stock clock wire estimate, and the routed parasitics will decide.
- Open: the spread of the gated branches, which the next run needs a step for after the tree, and the worst setup
  path of route-2 into the walk's clock-gate enable. A probe evened out the branches (90% of the flops within 34 ps
  instead of 87) with 687 buffers, but its repaired result was not better yet (`runs/route_3.rst`).
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the Murphi models have neither
  sent reports nor the age hold and were not rerun (`model/findings.rst`); the size is about 2.7 times the
  requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`); the clock tree builder runs without dummy loads
  because it finds no layout for its dummy cell (CTS-0118); route-3's hold stage took 1 h 54 min, most of it in
  setup repair of a twentieth of the failing endpoints; the macros' clock chains are placed by a fitted estimate, not by timing; the four-state check depends
  on the net name `u_core_regs.u_request_sync.d` (a netlist without it fails to build) and on the power-up rule of
  the integration notes (both resets held until both clocks run).

Figures in this file come from runs route-2 (RTL of f2fb72b, flow of 39a0e22), route-3 (RTL of 0ccfc7b, flow
through hold of effa02d, global routing of 6b5cf5e and detailed routing of 26755da) and route-4 (route-3's trees
with the balance stage of 8f8c65c, hold and global routing of 6b5cf5e), from sign-off's function checks on 0ccfc7b,
and from sign-off 1.6d's logic checks and `gatesim` on route-3's global-routing database. `.ci/run` passed from a
clean clone with an empty HOME on 6dd58d3 (the power grid change) in 55 minutes at eight threads, beside other runs;
the later commits change the routing and ECO stages, which CI does not run, and the documents.
