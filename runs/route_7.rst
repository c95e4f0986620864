Route-7: detailed routing to two violations, and the first sign-off on a routed layout
======================================================================================

Route-7 continues route-6 from the build cache, which survived into this session: the global-routing and first
detailed-routing databases of commit fafb2c0 (frozen RTL of commit 0ccfc7b). It runs the detailed-routing stage to
its end, measures timing on extracted parasitics, and runs sign-off on the routed layout.

Detailed routing
----------------

The stage resumes the router from the wires of the ``route_wires`` stage. Its first start (commit e0a3886, fourteen
threads) stopped after 35 minutes, in the router's second iteration, with::

    [ERROR DRT-1231] Pin u_record_store.g_bank\[10\].u_bank.u_macro/rd_out[2] does not have access point
    ...
    Error: detail_route.tcl, 14 DRT-1231

on 17 data pins of the record banks 2 and 10, nets that nothing had changed since the first stage. The stage now takes
the wires off every net on a macro pin (4,552 nets) before the router runs, so that it routes them again from their
guides, and if the router still stops with DRT-1231 it takes off the wires of the nets named in the messages and runs
once more (``flow/macro_nets.tcl``, commit fc88534; the ECO stage uses the same procedures). A test of the message
parsing on the first start's log found the 17 nets.

The second start (commit fc88534, fourteen threads, alone on the machine) routed to two violations. The iterations::

    iteration   violations   minutes
    0           27,044       11.4
    1           23,233       11.4
    2           23,150        7.6
    3            2,441       12.8
    4              834        4.7
    5              395        3.1
    6              184        2.2
    7 to 11        10         6.5 for the five
    12 to 21        2        13 for the ten (two "stubborn tiles" iterations)
    22 to 39        2        10 for the eighteen

The router took 1 h 17 min 29 s in all (10 h 39 min of CPU), peak memory 26.5 GB, after about 15 minutes of pin
access. Route-3's single run from no wires had needed 4 h 30 min to reach 44 violations. The two left are M5 spacing
violations between the net ``_074276_`` and obstructions at (174.96, 168.68) and (212.35, 168.68) um. The stage then
stopped in fill::

    [ERROR DPL-0050] No fillers found for RVTN.
    Error: detail_route.tcl, 22 DPL-0050

The filler list named only the LVT fillers, and the placer fills each gap with the flavor of the cells beside it. It
wrote no database, so the routing was lost. The stage now writes the routed database before anything else
(``routed.odb``) and fills with the fillers of all three flavors (``flow/fill.tcl``, commit 5fb18ce); a test on the
first stage's database placed 1,067,837 fillers in 22 seconds. The third start was killed by the kernel's
out-of-memory killer in its first iteration, at 26.5 GB, while a sign-off run of the first stage's database was using
17 GB beside it. The fourth start (commit 5fb18ce, fourteen threads, beside a sign-off run of the IR check and
later a CI trial) repeated the second start's violation counts iteration by iteration, took 1 h 13 min 16 s in the
router (peak 26.3 GB), placed 1,067,837 fillers and wrote its databases::

    macro nets routed again 4552, nets cleared after a stop 0
    router violations 2

The routed design has 1,956,799 um of wire and 2,189,522 vias.

Timing on extracted parasitics
------------------------------

A probe extracted the first stage's routed database (``extract_parasitics`` with the kit's rules, one thread) and
timed it as the ECO stage does::

    wns max -327.0
    tns max -206745.3
    worst slack min -29.4
    setup endpoints failing 3060
    hold endpoints failing 54

At global routing the same database had read -171.3 ps and TNS -57.39 ns. The worst path is the same one, from
``u_window.w0_hit_write`` to ``u_window.w1_any_code`` through the fan-out tree of BUFx2 stages, whose last four now drive
25 to 34 fF at 147 to 196 ps of slew (425 ps for the four, against 365 ps at global routing). 1,080 pins exceed the
320 ps slew limit at SS (33 at global routing), the worst at 539.6 ps on ``u_window.write_retry[232]``.

A second probe compared the wire capacitance of every 37th signal net with two or more pins (4,175 of 154,462):
9.8 pF extracted against 8.1 pF from the flow's placement estimate, a ratio of 1.20. The flow's RC per unit length
(the platform's layer values, which every stage from placement on uses) is 20% below what the extraction gives for
the routed wires, so every repair up to global routing worked against nets lighter than they come out. The cure is
to scale the flow's layer capacitances to the extraction before placement; that reruns every stage from placement and
is left to the next run.

Sign-off on the first stage's database
--------------------------------------

To find what sign-off makes of a routed layout before the detailed-routing stage ended, the final views, GDS and
Liberty were written from the first stage's database into a folder of their own (``make signoff
FINAL_SOURCE=build/flow/route_wires/route_wires.odb FINAL_DIR=build/flow/final_trial SIGNOFF_DIR=build/signoff/trial
THREADS=4``, commit 59c5366). That database still has the first stage's 23,265 router violations and no fill, so its
routing, LVS and DRC results say nothing about the finished layout. The final stage took 8 minutes, the GDS 8 and each
Liberty view about 3. The sign-off run was stopped after 43 minutes to give the detailed-routing stage its memory; by
then it gave::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv, coverage, bench, parasitics, corners,
          power, macros
    N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
    FAIL  lvs          38,438 n-wells reach no tap (no fill); 1,292 shorts (the router's)
    FAIL  electrical   1,080 pins over the slew limit at SS, 13 to 15 over the capacitance limit at each corner
    FAIL  slack        setup/func/SS -0.327 ns, 3,060 endpoints; hold/func/SS -29.4 ps, hold/func/FF -9.7 ps
                       (52 endpoints); hold/shift/SS -58.0 ps from scan_in[0] to an SI pin

Sign-off's setup slack equals the probe's, to the picosecond.

The scan inputs' hold in shift mode had never been repaired: the func SDC drops paths from ``scan_in`` (scan_en is low
there), and the flow reads only the func SDC. The ECO stage now times the scan inputs as the shift mode does before its
hold repair (commit adba967); on the first stage's database that shows three endpoints, at -55.4, -38.0 and -9.3 ps.

The IR check ran on its own (``--only ir``)::

    FAIL  ir           0 of 2 items passed, 2343 s
            fail drop/VDD: 3.202 % (at most 3), 22.4 mV at u_window.u_param.u_macro (147.391, 180.24)
            fail drop/VSS: 3.7753 % (at most 3), 26.4 mV at u_window.u_start.u_macro (147.391, 171.216)

and the project's own check of the drop over each bank row (DR-11) ran on its maps for the first time::

    group            box (um)                        VDD mV  VSS mV  worst %  bar %
    even bank row    1.1 166.3 93.9 334.6              7.42    7.68     1.10    2.5
    odd bank row     150.7 2.2 336.4 86.2              9.78    9.50     1.40    2.5
    window macros    117.5 118.8 336.4 183.1          22.41   26.43     3.78    3.0
    IR-ROWS FAIL window macros 3.78% over 3.0%

The bank rows meet DR-11's 2.5%; the drop peaks over the window unit's macros in the middle of the die, the farthest
point from the M9 pins, and exceeds the specification's 3% on both rails. The grid over the window macros needs more
metal; that changes the grid stage and every stage after it.

Sign-off on the routed layout
-----------------------------

``make -j 4 signoff THREADS=10 FINAL_SOURCE=build/flow/detail_route/detail_route.odb FINAL_DIR=build/flow/final_routed
SIGNOFF_DIR=build/signoff/routed SIGNOFF_ARGS=--record`` (commit 11ea7be) wrote the final views from the detailed-routing
stage's database, without the ECO stage, in about 15 minutes, and started sign-off at 23:15. The final stage's report
on extracted parasitics::

    wns max -334.1
    tns max -209245.4
    worst slack min -27.0

with 1,143 pins over the slew limit and 16 over the capacitance limit at SS. Sign-off's lines as far as they had come
when this record was written (seconds from the start of the run)::

    PASS  lock, size (71 s), design (82 s), structure (108 s), bench (138 s), coverage (362 s), equiv (387 s),
          gatesim 24 of 24 (843 s), grid (847 s), mutants (1131 s), rtl 7 of 7 (2965 s), drc 3 of 3 (3141 s),
          lvs 7 of 7 (4175 s), power 4 of 4 (4532 s)
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt

The drc check ran the kit's deck on 232 of the die's 1,156 windows, as sign-off draws them, and does not judge 119,276
markers in 16 rules that stock blocks break too. The lvs check traces metal and vias to the cells' pins, since the kit
has no LVS deck. The rtl check rests 48 of 73,872 compare points on 20,000 random cycles and proves the rest. The
timing, routing and IR checks were still running at 00:36, 81 minutes into the run; the session's time ran out
before the verdict.

The project's own checks ran on the same database, beside sign-off::

    SCAN SHIFT PASS   eight chains (3,302 to 3,303 flops, and 273 on clk_ring), 0 bits wrong
    XCHECK PASS       rtl and the routed netlist: 6 control outputs known in all 800 core cycles after both resets
    OWN-CHECKS PASS   SLVT 13.7% (21,466 of 157,109 standard cells), utilization 51.86%, port registers in 6 of 6
                      groups (core: 593.5 to 637.0 ps about a mean of 612.9 ps; ring: 209.3 to 227.2 ps)

What the next run changes: the flow's layer capacitance scaled to the extraction from placement on, so that repair
before routing sees the routed loads; more grid metal over the window macros; and the ECO stage, which now routes the
macro-pin nets again, fills with all three flavors and repairs the scan inputs' hold.
