# baqm

`baqm` is the transmit block-ack and retry queue manager of one radio of a Wi-Fi 7 access point SoC. It keeps 64
block-ack agreements with up to 256 MPDUs outstanding each, assigns sequence numbers to new MPDUs from the buffer
manager, offers them to the aggregation builder against credits, applies the compressed block-acks of the receive MAC
to each agreement's window, and releases every buffer handle back to the buffer manager exactly once. It is built flat
on ASAP7 at 800 MHz (`clk_core`, 1250 ps) with a 100 MHz register ring (`clk_ring`), about 145,000 cells and 20 SRAM
macros, in an L-shaped outline around the radio's MAC engine.

![layout after detailed routing](runs/route_15.png)

The picture is run route-15's final database, the layout of the RTL of commit 8fe6656 from the detailed-routing stage (macros
grey, flops blue, clock gates orange, other logic green, M8 and M9 straps drawn over them), drawn by `flow/picture.py`
through the flow's picture rule for the final folder (`make build/flow/final/picture.png`); fillers and wires are
left out.
The retry bitmap stands at the east edge of the south arm, and the even and odd record banks fill the west arm and
the south edge.

## Targets and results

Slow corner is SS, 0.63 V, 100 C with 5% OCV derates; "run" names the record in `runs/` and the commit it ran on.
Run route-14 (`runs/route_14.rst`) routed the RTL of commit fd80fb2, with four of the five mends below, and the flow
at the head of main, and its complete sign-off ran on commit db41ec9: `SIGNOFF OPEN baqm (not signed off): 26
passed; open: slack, electrical`. The layout figures below are route-14's sign-off unless a row says otherwise. Run
route-15 (`runs/route_15.rst`) laid out the RTL of commit 8fe6656, with the five mends, to its final views. Its
sign-off run on commit 68b707c had judged 20 checks, `slack` and `electrical` among them, when it ended with a working
session, and gave no verdict; rows that name route-15's sign-off take their figures from those checks. Run route-19
(`runs/route_19.rst`), the layout of the present RTL with all eleven mends, had been taken through global routing
when this file was written, and has no sign-off. Function figures are of the present RTL unless the table names another commit.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk_core` | 1250 ps; placed WNS no worse than -62 ps before routing | route-14: -22.0 ps after placement (TNS -0.18 ns), -39.4 ps at global routing (TNS -0.49 ns), sign-off `slack` -123.0 ps at SS in func (825 of 50,408 endpoints, TNS -24.87 ns); TT and FF pass in func, and every corner in shift. Route-15: -32.9 ps after placement (TNS -0.17 ns), -2.6 ps at global routing, sign-off `slack` -82.9 ps at SS in func (253 of 51,291 endpoints, TNS -5.58 ns), the same W0 to W1 path | route-14, fd80fb2 and db41ec9; route-15, 8fe6656 |
| hold at the fast corner | 8 ps uncertainty | route-14, sign-off `slack`: -24.8 ps at FF (40 endpoints, TNS -0.24 ns), -15.7 ps at TT, -14.0 ps at SS, the same in shift, on functional inputs behind the clock gates. Route-15, sign-off `slack`: -5.8 ps at FF (17 endpoints), -0.9 ps at TT, -5.1 ps at SS, the same in shift | route-14, db41ec9; route-15, 8fe6656 |
| slew and capacitance | 320 ps slew | route-14, sign-off `electrical`: 912 pins over at SS, 37 at TT and 57 at FF in both modes, worst `clone10966/A` at 401 ps (SS) and 430 ps (FF); capacitance passes. Route-15, sign-off `electrical`: 977 pins over at SS in both modes, none at TT and FF, worst `_229071_/A` at 431 ps | route-14, db41ec9; route-15, 8fe6656 |
| ring and shift clocks, uncertainty, derates, port budgets, drivers and loads | 10 ns; setup 40/300 ps, hold 8 ps, 5% (10% on macros), 450/650/600 ps and 4.5 ns | sign-off `sdc`, `constrained`, `exceptions` and `clocks` pass on route-14's layout; `make own-checks` finds port-register skew of at most 38.4 ps in a group | route-14, db41ec9 |
| crossings, structure, size, equivalence, netlist against RTL, gate-level simulation | every crossing listed with its scheme | sign-off `crossings`, `structure`, `size`, `equiv`, `rtl` and `gatesim` pass on route-14's layout and on route-15's | route-14, db41ec9; route-15, 68b707c |
| starting utilization | 52% | 51.85% (S = 337.50 um, die 85,429.7 um2), 136,787 cells and 17,780.5 um2 after synthesis | route-14, fd80fb2 |
| SLVT share of cells | at most 35% | 10.6% of route-14's routed design and of route-15's (`make own-checks`) | route-14; route-15, 68b707c |
| synthesized size | 1.5 x 100,000 cells (locked limits); about 50,000 estimated in the requirements | 144,894 cells, 2.9 times the estimate (route-14: 136,787, `runs/synth_lanes.rst`) | route-19, adf490c |
| full-window throughput | at most 32.5 cycles (`bench_window_cycles`) | 32.21 at 8 lanes; 32.12 at 12 and 65.42 at 4 (specification 66, bench bar 65.5) | bench, adf490c |
| window update to first allowed offer | 16 cycles (12 to the selector) | 16 | bench, adf490c |
| expired MPDUs released | 3000 cycles (5500 at 4 lanes) | 2627 at 8 lanes, 2499 at 12, 4675 at 4 (`lane_rate`) | bench, adf490c |
| coverage | 90% lines and branches | 99.8% lines, 99.5% branches | sign-off function checks, adf490c |
| mutants | 26 of 30, 14 of 20 in control | 93.3% of 30 (one set aside as equivalent), 90% of 20 in control; the survivors' analysis is in `tb/README.rst` | sign-off function checks, adf490c |
| control outputs known after reset | no X or Z | `make xcheck` passes on the RTL and on route-14's and route-15's routed netlists | RTL, adf490c; route-14, db41ec9; route-15, 68b707c |
| scan chains | 8, chain 7 on `clk_ring` | 8 chains; the shift simulation passes every chain of route-14's routed netlist and of route-15's | route-14, db41ec9; route-15, 68b707c |
| static IR drop | 3% per rail from the SoC's bumps | sign-off `ir` on route-14's routed layout, fed at its 201 VDD and 162 VSS bump points: 2.60% (18.2 mV, VSS at the window macros); VDD 1.99% in the earlier `--only ir` run; the plan estimated 2.6% at the window macros | route-14, db41ec9 |
| drop over each bank row | 2.5% (DR-11) | `make ir-rows` on route-14's maps: even bank row 1.61%, odd 2.27%, window macros 2.60% | route-14, db41ec9 |
| routing, DRC, LVS, GDS | no violation | route-14: 0 global-routing overflows, 0 router and 0 antenna violations; sign-off `routing`, `drc`, `lvs` and `macros` pass. Route-15: 0 overflows, 0 router and 0 antenna violations; sign-off `drc` and `lvs` pass, `routing` and `macros` not yet judged | route-14, db41ec9; route-15, 8fe6656 |
| late kit update by ECO | | not done: no ECO script, configuration or view exists for it; the timing ECO stage ran on a copy of route-15's routed database (see Status) | route-15, 7123e98 |

## Tools

The project needs the machine's `signoff` command (the sign-off of record; only `SIGNOFF PASS` is signed off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and OpenROAD-flow-scripts' ASAP7
platform under `$FLOW_HOME` for the kit's views. `make model` also needs `rumur` (Debian package). CI installs `bc`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, `make bench`, the four-state check and its failing case, the flow through global placement and scan stitching, the own floorplan check and its failing case, and `signoff run --early` on the stitched database |
| `make bench` | the twenty-four testbench runs with Verilator (`tb/run.sh`) at 8 lanes, then at 4 and 12 (`LANES=N tb/run.sh`) |
| `make model` | both Murphi models; `make model-broken` shows each broken rule caught |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap, global placement, stitching and placement, each stage saved under `build/flow` and rerun only when the content of its inputs changes |
| `make hold` | after placement: clock trees with a buffer chain to each macro's clock pin from the tree level that clocks it ahead of the gated flops (`cts`), scan chains reordered by clock leaf (`restitch`), the port registers' clocks brought to their mean (`balance`), and slew, setup and hold repair (`hold`) |
| `make views` | then global routing with repair, detailed routing in two stages (`route_wires`, `detail_route`) and fill, the ECO stage (`make eco`), the final database, DEF, netlist, abstract LEF and SPEF from the ECO stage's database, the GDS, Liberty for SS, TT and FF and an SDC for each mode in one session each (`baqm_func.sdc`, `baqm_shift.sdc`, standing alone with the port budgets resolved against the routed registers), and the MAC engine pin order (`mac_pin_order.csv`) |
| `make eco` | after detailed routing: slew, setup and hold repair on extracted parasitics in a session of its own, then the touched nets rerouted and filled; `make views` takes the final database from it |
| `make signoff` | `make views`, then `signoff run signoff/baqm.toml` with every check in both modes, the scan shift simulation of the final chains, `xcheck` on the final netlist, `own-checks`, `ir-rows`, and `check-handoff`, which compares `signoff/power_sources.toml` and `doc/generated/mac_pin_order.csv` with the final database's; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`, which sign-off's `record` check compares later runs with |
| `python3 model/test_baqm_ref.py` | the reference model's own tests |
| `make xcheck` | four-state Icarus simulation: no valid, ready or flush output is X or Z in 800 core cycles after both resets with idle inputs and X on the data buses, on the RTL and, with `NETLIST=path`, on a netlist; `make test-xcheck` shows it fail on a lost reset |
| `make ir-rows` | worst static drop over the even and odd bank rows (target 2.5%) and the window macros (limit 3%) from sign-off's IR maps (`IR_DIR`) and `FINAL_DB`; `make test-ir-rows` runs it on hand-made maps |
| `make signoff/power_sources.toml` | sign-off's feed points, three on every M9 strap of a rail under each of the SoC's 16 um bumps (50 um apart per rail, interleaved), from the grid stage's database (`flow/bumps.py`) |
| `make doc/generated/mac_pin_order.csv` | copies the final folder's pin order into the generated file that goes with the hand-off |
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

The RTL at the head of main carries eleven mends of rules that the interface specification states, each with a
testbench run that failed before it and passes after it, each at 8 and 12 lanes and the last seven also at 4:

| mend | commit | run |
|---|---|---|
| offers go on while a check stalls on `rel_ready` (no in-flight pin on the FIFO; a stalled walk gives up its banks) | 33e1180 | `stalled_release` |
| lifetime checks keep their round while the selector skips expired MPDUs, and a written-back word takes four cycles | b31d44e | `held_age`, `held_age_fast` |
| a ring access that meets a short core reset is refused or done before it (the ring's own copy of the core reset) | fafab6c | `reset_crossing` |
| at 12 lanes each lane retires a record a cycle (beat packing) | fd80fb2 | `lane_rate` at 12 lanes |
| offers go on while acknowledged MPDUs' late releases wait for a held port (a late-release queue of 16 in the release port) | 9546460 | `late_release_stall` |
| offers go on however many late releases wait: each flag keeps a queue entry | 99af50a | `late_release_rounds` |
| a skipped MPDU leaves with reason lifetime at its agreement's next check, whatever lifetime that check uses | 99af50a | `skip_raise` |
| a block-ack that acknowledges a new MPDU as the selector skips it releases it once as acknowledged, and the offers go on: a flag wins over a void entry, and the pop waits only for the window op that the selector asked | 1d8f139 | `acked_skip` |
| checks go on while the builder holds its credits: a group waits only while its possible flags outnumber the free late-release entries, decided a cycle ahead into a flop | 1d8f139, ceede11 | `held_credits` |
| credits return in offer order with the in-flight FIFO full behind a void head: two counts say which entries the credit pointer has passed | c34963a | `credit_lap` |
| an MPDU that the selector voids at its agreement's tear-down leaves flushed, not as lifetime: a skip op marks a slot only while the agreement is active | c34963a | `teardown_skip` |

Commit 99af50a also splits the fan-out of the window's W0 bypass selects into kept copies (route-15's worst setup path
ran 480 ps through their buffer tree), and commit 0422692 mends the synthesis script's call of the pass that keeps
them. Commit ceede11 takes the count of possible flags off the walk's advance, which was the first setup endpoint of
placement on 1d8f139. Commits 06dd17c and 73372e3 decide the skip mark of 99af50a slot by slot, with the window-start
compares on each bypass start, where the mark had selected the op's slot out of 256 and fanned the result back out to
every slot (the worst 770 endpoints of placement on ceede11, at -345.2 ps). Commit e706109 loads the walk's context
registers through a data enable instead of their clock gate, whose enable was route-17's worst path after the tree
(-160.9 ps), and gathers the skip marks into sixteen group registers, where their OR was its worst path after
placement. Route-18's placement of that RTL was then worst on the walk's load (-167.5 ps), whose path ran through the
buffer trees of the context index and the group position into the selects of the 512-bit code vector, so commit
adf490c has each context pick its lanes from a position copy of its own and the context index select among the three
lane sets. All twenty-four runs pass at 4, 8 and 12 lanes on commit adf490c with the figures of the table above, and
`make xcheck` passes on its RTL.
Run `core_reset` writes the four RW command registers and leaves `CMD` holding a refused tear-down, then reads all
five back as 0 after a core reset, as the register map's core-domain text requires (commit 72d1d74); a lost reset of
any of `CMD_STATION`, `CMD_PARAMS` or `AGR_SELECT` fails it.

The flow hands off one SDC per mode that stands alone, and the MAC engine pin order, both written from the final
database by `make views`; sign-off's `ir` is fed from the SoC's bumps; and the M9 straps stand at 8.4 um per rail
(commit 055c2c4). Since commit adc9742 the final views come from the ECO stage, which repairs slew, setup and hold
on extracted parasitics after detailed routing. `signoff/power_sources.toml` was written by `flow/bumps.py` from
route-15's grid stage (commit 8b74b9a), and the grid stages of route-17, route-18 and route-19 give the same points.
`doc/generated/mac_pin_order.csv` is route-15's (commit 68b707c); route-19's outline is wider (S = 340.74 um
against 338.58), so the file must be copied again from route-19's final folder. `make check-handoff`, and with it
`make signoff`, fails while either file differs from the final database's.

Route-14 (RTL of fd80fb2, four of the mends) has the last complete sign-off (`make signoff SIGNOFF_ARGS=--record` on
commit db41ec9): `SIGNOFF OPEN`, 26 checks pass, `slack` and `electrical` open, and the project's own steps pass.
`runs/signoff.csv` holds its figures for sign-off's `record` check. Route-15 (RTL of 8fe6656, five mends) was laid
out to the final views; its sign-off run had judged 20 checks, `slack` and `electrical` open, when it ended with a
working session, and it gave no verdict. `signoff/pending` holds route-15's open rows. Route-16 (RTL of 3400fb0,
seven mends) was stopped in placement and its databases are gone with the machine that held them
(`runs/route_16.rst`).

Route-17 (`runs/route_17.rst`, RTL of 73372e3, nine mends) stopped after its hold stage at WNS -160.9 ps, and its
databases are gone with the machine that held them. Route-18 (`runs/route_18.rst`) laid out the RTL of commit
e706109, with the eleven mends, from 04:25 on 27 December. Its placement ended at WNS -167.5 ps and TNS -218.26 ns,
worst on the walk's load into its context registers, and the run was stopped in the hold stage's setup repair, which
had run 40 minutes from -346.4 ps after the tree. Route-19 (`runs/route_19.rst`) lays out the present RTL (commit
adf490c, the walk's lane pick by context): `make views THREADS=12` started at 06:23 in a clean work tree, with the
flow of commit adc9742 through the balance stage and of commit 6c07565 from the hold stage on. Synthesis gives 144,894
cells and the floorplan S = 340.74 um at 51.84%. Placement ended at 07:55 at WNS -111.5 ps and TNS -19.65 ns on 1,019
endpoints (route-17: -64.2 ps, -7.29 ns; route-15: -32.9 ps, -0.17 ns), still worst on the walk's load, from a
context's position copy through its code select, the bank conflict and the load (1,298.6 ps against 1,210 ps). After
the tree the worst path (-350.4 ps) ran through the enable net of a clock gate that the tree builder had cloned and
moved 90 um away, unbuffered at 737 ps of slew; commit 6c07565 has the hold stage repair slew and capacitance first
(-281.5 ps). The hold stage ended at 08:33 at WNS -236.0 ps, TNS -127.39 ns and hold +3.2 ps, worst on the window's
`w1_any_code`, the selector's offer gate enable and the pointer table's window starts. Of the endpoints failing after
the tree, 97 are clock-gate enables, most of the worst reached from the core reset synchronizer or the window's
stage valid bits. Global routing ended at 09:50 with no overflow at WNS -159.8 ps, TNS -1.31 ns (27 endpoints) and
hold +9.7 ps (route-15: -2.6 ps, -0.01 ns), worst on `w1_any_code`, and the run was stopped in detailed routing so
that the working session could land. Its stage databases through global routing are kept in the cache of its work
tree, at commit 6c07565.
The block is not signed off. At this stage setup is short of route-13's sign-off figure of -79.0 ps at SS in func,
below which the layout must not fall.

- Closed: the specification (`doc/`), both Murphi models (the message model predates the rule for skipped MPDUs, see
  the weaknesses) and the reference model, the RTL at `LANES` = 8 with 4 and 12 tested, the testbench's twenty-four
  runs at each lane count, coverage and mutants above their bars, constraints for `func` and `shift`, the flow's
  stages from synthesis to the final views, the floorplan check, and CI.
- Closed: route-14's complete sign-off (`runs/route_14.rst`), the last layout with one; its figures stand in the
  table above where route-15's sign-off run has none.
- Open: route-19, the layout of the eleven mends, from detailed routing (`runs/route_19.rst`) through the ECO stage
  and the views, then its complete sign-off: `make signoff THREADS=12
  SIGNOFF_ARGS=--record` in route-19's work tree (a clean tree of commit 6c07565 or later with the same RTL and flow
  files, whose stamps then hold), the pin order copied by `make doc/generated/mac_pin_order.csv`, then `runs/signoff.csv`,
  the pending rows and this file from that run. Route-15's open rows stand until then. The last finished layout,
  route-15, carries the RTL of commit 8fe6656 and lacks six of the mends: the late-release reservations and the skip
  marks (99af50a), the flag's win over a void entry (1d8f139), the room count (1d8f139, ceede11), and the credit
  counts and the skip mark's active-only rule (c34963a).
- Open: setup after the tree. Route-19's worst paths after the hold stage are late clock-gate enables (the selector's
  offer gate from the offer decision, the ring counters' gates from the core reset synchronizer), the window's
  `w1_any_code`, which reduces 256 outstanding bits in W1, and the window-start write into the pointer table; at
  global routing `w1_any_code` (-159.8 ps) and the W1 blocking mask are left. Paths
  from the ungated register tree into registers behind a gate lose about 80 ps to the tree (the sent-report entries
  in route-18). None of these has been changed yet; each is a candidate for the next layout, which would then carry
  RTL later than adf490c.
- Open on route-15's layout: setup at SS in func (-82.9 ps), hold at every corner (-5.8 ps at FF) and slew (977
  pins at SS), each in `signoff/pending` with its cause. The flow's repairs work on the global routes' estimate.
  The ECO stage, split into three sessions and run on a copy of route-15's routed database (commit 7123e98), took it
  to -71.6 ps (TNS -0.69 ns), hold +8.6 ps, 2 slew pins at most 321.2 ps and 0 router violations
  (`runs/route_15.rst`, ECO trial); that database has not been signed off. Its worst path is still the W0 to W1 one,
  whose launch and capture clocks part at the tree's root buffer, so the 5% derates cost 62 ps net of pessimism
  credit (`runs/route_15.rst`, Clock-gate subtrees).
- Not done: the late kit update by ECO. No script, configuration or view exists for it.
- Open: run time. From an empty cache route-14's flow needed about 7 h 25 min to the views on the present machine,
  and its complete sign-off 4 h 41 min with the views written again (`routing` last at 14,174 s). The ECO stage adds
  about 1.6 h. The flow and the sign-off together do not fit in one working day from an empty cache.
- Probes outside the build and CI stay in `flow/probes/`, each run by hand on the database its record names:
  `clock_groups.tcl` and `hold_kinds.tcl` at commit 9706aff (`runs/route_11.rst`), `incremental_guides.tcl` and
  `extract_wires.tcl` at b089091 (`runs/route_13.rst`), `gate_arrivals.tcl` at 98b4244 (`runs/route_13.rst`), and
  `gate_trees.tcl` and `tree_timing.tcl` at 4084458 (`runs/route_15.rst`).
- Listed weaknesses: a lifetime check can come sooner than 1024 cycles after a block-ack of its agreement, because
  `quiet` in `rtl/baqm_window.sv` is set for every agreement at the wrap of a free-running 1024-cycle epoch, while
  the interface specification gives the check to an agreement that has had no block-ack for 1024 cycles (seen 263
  cycles after a block-ack in a trial of `skip_raise` on df7bade; the bench does not fail it, and `acked_skip` runs
  a round again once when such a check releases the skipped MPDU as lifetime). Since the reservations, the
  selector's `complete_landed` can no longer be set, because a late release always finds room, and the register
  stays (coverage finds its set branch unreached). The message model (`model/messages.m`) still lets a skipped MPDU
  leave only by its age. At 12 lanes up to twelve slots of a finished walk can leave a few cycles after its context
  is marked drained, which the hazard runs pass but no run aims at. The 12-lane design synthesized to 155,532 cells
  before the last four mends and has not been placed; the 4-lane design has not been synthesized. The surviving
  mutants and their analysis are in `tb/README.rst`; the models' simplifications in `model/findings.rst`; the
  testbench does not drive a late report across a new set-up; the clock tree builder runs without dummy loads
  (CTS-0118); the macros' clock chains are placed by a fitted estimate, not by timing; the four-state check depends
  on the net name `u_core_regs.u_request_sync.d` and on the power-up rule of the integration notes; the window
  macros' grid is tied to their present placement (`runs/grid_window.rst`); the scan swap keeps the reset
  synchronizers' flops, the ring's copy of the core reset among them, plain and out of the chains only by their
  instance names (`_reset.u_stageN`). A void entry holds no credit, and whether a tear-down can finish while such an entry
  still waits at the head of the in-flight FIFO for its skip op, the last in the window's priority, was not checked.
  If it can, and the agreement is set up again before the op and its new window holds the same SN in that slot, the
  op would mark that MPDU as skipped. This comes from reading the selector and the window, and no run aims at it. The testbench's runs took 54 to 60 s together in
  sign-off's function checks with the layout's flow beside them, over sign-off's guide of 40 s.

Figures in this file come from route-14 (commit fd80fb2 and its rebuild at c136203: the flow's stage reports and the
final views; commit db41ec9: its complete sign-off), route-15 (commit 8fe6656: the flow's stage reports and the final
stage's report on the extracted SPEF; commit 68b707c: the checks that its sign-off run had judged; commit 7123e98: the
ECO trial on a copy of its routed database), route-17 (commit 73372e3 and the earlier starts, the flow's stage
reports), route-18 (commit e706109) and route-19 (commit adf490c), the flow's stage reports and
`flow/probes/setup_groups.tcl` on their databases, and the testbench and sign-off's function checks on the commits
that the table names, with sign-off 1.6d. The CI run on commit 9ceae89 passed in 39 minutes (2,354 s), and the one
on 093b7bd in 30 minutes (1,793 s). Trials of `.ci/run` from a clean clone passed on commit
ceede11 in 29 minutes, on 73372e3 in 31 minutes and on f4c7d4b in 32 minutes, beside route-17's flow, on 72d1d74
in 45 minutes with nothing else running, and on 7e889cd in 38 minutes beside route-19's flow.
