# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 136,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![placed layout](runs/place_5.png)

The picture is the placed design of run `place-5` (macros grey, flops blue, clock gates orange, other logic green,
M8 and M9 straps drawn over them).

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.
The layout runs so far are on the RTL of commit 2f58af8; the RTL of commit f2fb72b adds the fixes of design-review
findings DR-17 to DR-22 and has been synthesized and floorplanned, and passed the function checks.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -14.9 ps, TNS -0.03 ns after placement; -171.8 ps, -63.4 ns after clock trees and hold repair, before the setup repair that waits for global routing | place-5 and route-1, 2f58af8 RTL |
| hold at the fast corner | 8 ps uncertainty | +5.0 ps after 15,028 hold buffers, placement parasitics; not yet routed | route-1, 2f58af8 RTL |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, ad05091 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, ad05091 |
| crossings and structure | every crossing and asynchronous input listed with its scheme | sign-off `crossings` and `structure` pass on the stitched database | stitch of route-1, 2f58af8 RTL |
| starting utilization | 52% | 51.98% (S = 336.96 um, bounding square 113,542 um2, L-shaped die 85,156.5 um2) | place-6 floorplan, f2fb72b RTL |
| SLVT share of cells | at most 35% | 14.2% after synthesis; 13.8% after placement of the earlier RTL | place-6, f2fb72b RTL; place-5 |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 136,403 cells, 17,751 um2 (sign-off `size` passed at 125,940 on the earlier RTL) | place-6, f2fb72b RTL |
| full-window throughput (`bench_window_cycles`) | at most 32.5 cycles | 32.21 | sign-off bench, f2fb72b |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | sign-off bench, f2fb72b |
| coverage | 90% lines and branches | 99.8% lines, 99.6% branches | sign-off coverage, f2fb72b |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants, f2fb72b |
| control outputs known after reset | no X or Z | passes on the RTL (`make xcheck`); netlist not run | f2fb72b |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains of 3,037 to 3,038 and 273 flops, reordered by clock leaf after the tree; the shift simulation passes every chain of the hold-repaired database | route-1, 2f58af8 RTL |
| power grid | signals M1 to M7, power on M8 and M9 | `check_power_grid` passes on VDD and VSS | place-5 |
| static IR drop, and over each bank row | 3% per rail; 2.5% over a bank row (DR-11) | not run (needs the routed design) | |
| routing, DRC, LVS, GDS, ECO | | not run: global routing did not converge and was stopped | route-1 |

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
| `make hold` | after placement: clock trees with a buffer beside each macro's clock pin (`cts`), scan chains reordered by clock leaf (`restitch`) and hold repair (`hold`) |
| `make views` | then global routing with repair, detailed routing and fill, the final database, DEF, netlist, SDC, abstract LEF and SPEF, the GDS, and Liberty for SS, TT and FF in one session each |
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

Work has reached hold repair after the clock trees. What is closed and what is open:

- Closed: the specification (`doc/`), both Murphi models and the reference model, the full RTL at `LANES` = 8, the
  testbench with twelve runs, coverage and mutants above their bars, constraints for `func` and `shift`, the flow's
  own stages through placement with scan stitching, the floorplan check, and CI.
- Closed: the six cases of the second plan review, as design-review findings DR-17 to DR-22. Both edges of each reset
  are now synchronized, so the port gates and `agg_flush` change only on clock edges. Checks hold the age of unsent
  and in-flight MPDUs one past the lifetime, so a 10-bit age never wraps. A new input from the aggregation builder,
  the sent report (`agg_sent_valid`, `agg_sent_data`), tells which MPDUs are on the air, so a lost tail or a lost
  PPDU is retried and a taken retry is not charged by an earlier PPDU's block-ack. Reports wait in one entry per
  agreement, so none is lost. The cases of busy slots and of a retry offered under a check needed no change. The
  testbench's `hazards` and reset runs show each case, and four of them failed on the RTL before the change.
- Closed: placed timing of the earlier RTL, -14.9 ps against the -62 ps wanted before routing (`runs/place_5.rst`).
- Written and run through hold repair: the stages after placement (`runs/route_1.rst`). The macros' clock pins get
  buffers of their own beside the pins, since joining them to a register leaf left one bank 195 ps late. Reordering
  the scan chains by clock leaf halved the endpoints that miss hold, and hold repair closed them at +5.0 ps.
- Open: routing. Global routing ran its overflow iterations at about 2.5 minutes each and was stopped at 14 of 50; the
  congestion map has not been read. Detailed routing, the final views, GDS, the full `make signoff`, the IR drop of
  each bank row and routed hold are therefore not run, and the sign-off `rtl` check, which failed on 32 release
  registers whose constant bits synthesis removed, has not been rerun since they were listed as retimed.
- Open: RTL freeze is not declared. The merged RTL (f2fb72b) has not been placed and routed yet. Its placement
  repair started from -662 ps on the window's W1 codes, against -510 ps for the earlier RTL (`runs/index.rst`,
  place-6), and on the earlier RTL the walk's position counter is again the worst setup path after the tree.
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the Murphi models have neither
  sent reports nor the age hold and were not rerun (`model/findings.rst`); the size is about 2.7 times the
  requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`); the clock tree builder runs without dummy loads
  because it finds no layout for its dummy cell (CTS-0118).

Figures in this file come from commits 2f58af8 (layout runs place-5 and route-1, with the flow of commit fd637fe)
and f2fb72b (function, synthesis and floorplan). `.ci/run` passed from a clean clone with an empty HOME on 45d461e in
56 minutes at eight threads, beside other runs.
