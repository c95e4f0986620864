Route-18: the eleven mends, stopped in the hold stage
=====================================================

Route-18 laid out the RTL of commit e706109 with the flow of commit adc9742, route-17's flow. The RTL adds two mends
to route-17's nine (commit c34963a). The selector's credit pointer no longer laps a full in-flight FIFO whose head is
void (``credit_lap``), and a skip op marks a slot only while its agreement is active, so that an MPDU voided at a
tear-down leaves flushed (``teardown_skip``). Commit e706109 also changes two of route-17's worst paths without
changing the function. The walk's context registers load through a data enable instead of ``u_walk.u_act_gate``, and
the OR of the 256 skip marks ends in sixteen group registers. ``make views THREADS=12`` started at 04:25 on 27
December in a clean work tree, in a new cache. Times are the stage databases' file times (UTC).

Synthesis to stitching
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - figures
   * - synthesis
     - 04:32
     - 145,763 standard cells, 18,731.3 um2, 23,976 flops, 847 clock gates; LVT 17.9%, RVT 69.6%, SLVT 12.6%
       (route-17: 144,364 cells, 18,608.9 um2, 23,951 flops, 848 gates)
   * - floorplan, macros, pins
     - 04:32
     - S = 340.740 um, die 87,077.8 um2, utilization 51.97% (route-17: 340.200 um, 51.99%)
   * - power grid
     - 04:35
     - ``flow/bumps.py`` on this database writes the same 207 VDD and 162 VSS feed points as the committed
       ``signoff/power_sources.toml``
   * - global placement
     - 04:39
     - WNS -35,231.1 ps on the unbuffered nets, before any repair (route-17: -63,141.0 ps)
   * - stitching
     - 04:40
     - seven chains of 3,384 or 3,385 flops on ``clk_core`` and 273 on ``clk_ring``; 1,982 flops may be
       synchronizer first stages and end no chain

Placement
---------

Placement with repair ran from 04:40 to 06:13, 93 minutes, and ended at WNS -167.5 ps and TNS -218.26 ns on the
flow's estimate (route-17: -64.2 ps, -7.29 ns), with 145,916 standard cells and LVT 19.9%, RVT 70.3%, SLVT 9.9%.
``repair_design`` inserted 11,786 buffers in 2,648 nets. The first setup repair started from -1,394.6 ps on 7,123
endpoints and ended at -249.9 ps on 5,514 (route-17: -1,033.7 ps on 7,586 to -79.0 ps on 1,472), and the second
ended at -158.7 ps on 2,802. ``flow/probes/setup_groups.tcl`` on the placement database counts 2,929 failing
endpoints in 57 register groups. The worst are the walk's own registers, then the sent-report entries::

     slack  count  group (start of the worst path)
    -167.5      4  u_walk.act_limit[]            (u_walk.act_ctx[1])
    -163.7      5  u_walk.act_position[]         (u_walk.act_ctx[1])
    -159.4      1  u_selector.p1_retry           (u_selector.p1_agreement[3])
    -142.9     10  u_walk.act_lifetime[]         (u_walk.act_position[1])
    -135.6    768  u_sent.g_entry[].high_q[]     (u_selector.p1_agreement[1])
    -135.6    576  u_sent.g_entry[].retries_q[]  (u_selector.p1_agreement[1])
    -113.4    388  u_pointer_table.g_entry[].ws_q[]  (u_window.w1_ws[5])

The walk's path ran from ``act_ctx`` through 245 ps of buffers that drive the context select of the 512-bit code
vector, and from ``act_position`` through 430 ps of buffers that drive the slot selects of all three contexts, then
through the bank conflict and the load to the 57 context registers that now take it as a data enable (1,341.8 ps
against 1,210 ps). Route-17 had the same logic in front of one clock-gate enable, which placement's ideal clocks
timed at -23.8 ps. The repair left the sent-report entries at -135.6 ps, where route-17's placement left them at
-16.4 ps; that the walk's paths took the repair's effort is likely, since the repair works on the worst tenth, but it
was not traced. Commit adf490c has each context pick its lanes from
a position copy of its own, and the context index then selects among the three lane sets.

Tree, balance and hold
----------------------

The tree and restitch stages ended at 06:15 (344 leaf buffers moved to their registers, 188 leaf nets split) and the
balance stage at 06:20, at setup -346.4 ps and hold -119.8 ps before the hold stage's repairs. The probe on the
balance database (propagated clocks) counts 5,154 failing endpoints in 90 groups, worst in the enqueue CAM's result
registers (``u_cam.b_hit_q``, -346.4 ps from ``u_enqueue.rec_slot[2]``), then the selector's pick (-243.1 ps on 64
endpoints), the sent-report entries (-217.6 ps on 1,344) and the pointer table's window starts (-209.0 ps on 488).
The sent-report paths kept their placement data delay (1,314 ps) and lost 82 ps of slack to the tree, between a
launch on the ungated tree and a capture behind the entries' gates. The probe's capture column is the earliest
arrival over both corners, so the split of those 82 ps into skew and derate was not read.

The hold stage's setup repair, on the worst twentieth of the failing endpoints, had run 40 minutes from -346.4 ps
without finishing when the run was stopped at 07:05 (route-17's whole hold stage took 20 minutes), since the layout
of adf490c had started beside it. No database after the balance stage was written.
