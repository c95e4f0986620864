# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 131,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![placed layout](runs/place_5.png)

The picture is the placed design of run `place-5` (macros grey, flops blue, clock gates orange, other logic green,
M8 and M9 straps drawn over them).

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | WNS -14.9 ps, TNS -0.03 ns after placement with two repairs at density 0.70 (place-4 at 0.55: -308 ps, -51 ns) | place-5, 2f58af8 RTL, flow of this commit |
| ring and shift clocks | 10 ns, asynchronous to the core | constrained; early sign-off `sdc` and `constrained` pass | CI trial, ad05091 |
| uncertainty, derates, port budgets, drivers and loads | setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | early sign-off `sdc` passes | CI trial, ad05091 |
| starting utilization | 52% | 51.88% (S = 333.18 um, die bounding square 83,257 um2) | place-3, 3b48978 |
| SLVT share of cells | at most 35% | 13.3% after placement | place-3, 3b48978 |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 130,813 cells, 16,693 um2 | place-3, 3b48978 |
| full-window throughput (`bench_window_cycles`) | at most 32.5 cycles | 32.18 | sign-off bench, f636f70 |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | sign-off bench, f636f70 |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | sign-off coverage, f636f70 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants, f636f70 |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains of 3,022 to 3,023 and 273 flops; shift simulation passes every chain | place-3 stitch, 3b48978 |
| power grid | signals M1 to M7, power on M8 and M9 | `check_power_grid` passes on VDD and VSS | place-3, 3b48978 |
| static IR drop | 3% per rail | not run (needs the routed design) | |
| hold at FF, routing, DRC, LVS, ECO | | not run | |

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

Work has reached placement. What is closed and what is open:

- Closed: the specification (`doc/`), both Murphi models and the reference model, the full RTL at `LANES` = 8, the
  testbench with twelve runs, coverage and mutants above their bars, constraints for `func` and `shift`, the flow's
  own stages through placement with scan stitching, the scan shift simulation, the floorplan check, and CI.
- Closed: placed timing. The slow-corner WNS after placement is -14.9 ps (TNS -0.03 ns) against the -62 ps (5% of
  the period) wanted before routing, at placement density 0.70 with `scan_en` left free in the flow and a second
  repair after legalization (`runs/place_5.rst`, `runs/place_density.rst`).
- Open: clock trees, routing, GDS, the full `signoff run` with the IR drop of each bank row, hold at the fast corner,
  RTL freeze and the ECO. None of these has been run.
- Listed weaknesses: four surviving mutants with their analysis (`tb/README.rst`); the message model still models
  busy slots with the first plan's late-acknowledge vectors (`model/findings.rst`); the size is about 2.6 times the
  requirements' estimate of 50,000 cells (`runs/synth_lanes.rst`).

Figures in this file come from commits 2f58af8 and 3b48978 (layout) and f636f70 (function); CI passed from a clean clone with an empty HOME on 2f58af8 in 32 minutes at five threads.
