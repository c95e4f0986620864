Route-5: the frozen RTL through make from the new power grid to global routing
==============================================================================

Route-5 is the next run that make made after the power grid change of commit 6dd58d3 (M5 to M8 via stacks held to
two rows of cuts). Synthesis, floorplan, macros and pins were unchanged, so ``make`` reran the flow from the grid
stage: grid, scan swap, global placement, stitching, placement, clock trees, reordering of the chains, the balance
stage, hold repair and global routing, each at eight threads with the command that flow.mk gives it, in the build
cache, beside run route-4g's detailed routing at ten threads. It was stopped after global routing, since detailed
routing (about four hours) would not have ended in the session.

Grid and placement
------------------

The grid stage took four minutes; ``check_power_grid`` passes on both nets. Its 327 PDN-0110 warnings ("No via
inserted between M4 and M5") all lie at x = 17.712 and 336.312 um. A script read the macros' outlines from the grid
database: those two lines are the east edges of the mirrored banks 0 and 8 on the west edge (x from 1.08 to 17.8 um)
and of bank 15 and the retry bitmap on the east edge (to 336.4 um), where an M5 strap overlaps the end of the
macros' M4 supply pins by 0.04 um only, too little for a cut. The other M5 straps over those macros connect the
pins, and ``check_power_grid`` finds no unconnected piece.

Global placement took 10 minutes and placement with repair 30. Placement ended at -12.5 ps and TNS -1.03 ns
(route-3: -15.5 ps), with 142,443 standard cells, 14.7 percent SLVT. The clock trees, the reordering and the balance
stage took ten minutes together; the balance stage's figures at the port registers (least, mean and greatest arrival of
each port group at both corners) are within 12 ps of route-4's.

Hold stage
----------

Setup repair after the tree started from -139.5 ps with 2,757 failing endpoints (route-4: -125.8 ps, 2,014) and
ended at -48.0 ps::

    final |      17 |     813 |      115 |     24 |    54 |    +0.0% |  -47.968 |   -44782.9 |   -20990.1 |   1208 |

The worst path runs from ``u_agreement_ctrl.flush_pointer[3]`` into the sent-report table
(``u_sent.g_entry[26].high_q[11]``): 1,124 ps of logic and wire, launched by the ungated register tree at 600 ps
(behind 14 delay buffers at its root) and captured behind the entry's clock gate at 488 ps. The 112 ps between the
two is the spread between the gated branches and the ungated tree that route-3's record describes; no stage of the
flow evens it out yet.

The first hold repair gave up with RSZ-0064 at -50.3 ps after 1,093 buffers (route-4's one call had reached +10.0 ps
with 7,351)::

        0 |       0 |       0 |            0 |    +0.0% | -122.962 | -66342.625 | time_now[0]$_DFF_P_/D
    final |       0 |    1093 |            0 |    +1.1% | -50.252 | -5622.747 | u_ingest.port_data[67]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A probe listed the 260 hold misses left in that database: 126 on ``ba_data`` inputs, 33 on ``enq_data``, 21 on
``agg_sent_data`` and 10 on ``time_base``, all into port registers whose clock at the fast corner comes 80 ps after
the mean arrival that the SDC's input budgets count from (388.7 against 308.2 ps for ``u_ingest.port_data[67]``),
while their setup slack was 576 ps. A second ``repair_timing -hold`` on that database went on and reached -18.4 ps.
The hold, global-routing and ECO stages now call the repair again while it raises the worst slack (commit 27d513d),
and the stage was run again::

    hold repair pass 1: worst hold slack -50.3 ps (-123.0 ps before)
    hold repair pass 2: worst hold slack -18.4 ps (-50.3 ps before)
    hold repair pass 3: worst hold slack -18.4 ps (-18.4 ps before)

The one endpoint left is the scan input of ``u_selector.g_entry[8].static_q[0]`` (setup slack 968 ps). A probe put
one BUFx2 in front of that pin alone and took it to +1.6 ps; the ECO stage now does that for whatever the repair
leaves (commit 4e90bda). The stage report::

    wns max -48.6
    tns max -21299.8
    worst slack min -18.4

The stage took 65 minutes beside the detailed router.

The global-routing stage started after the hold stage and was cut off, with the run, when the machine was shut down;
the build cache did not survive on the machine that followed.
