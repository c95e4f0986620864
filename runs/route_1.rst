route-1: clock trees, scan order and hold repair of the place-5 database
=========================================================================

The RTL of commit 2f58af8 ran again through placement on eight threads, with the figures of place-5 (WNS -14.9 ps,
132,427 cells), and then through the new stages of commit fd637fe: clock trees, scan chains reordered by clock leaf,
hold repair and global routing. Global routing did not converge and was stopped, so nothing was routed in detail.

Clock trees
-----------

The tree builder found 771 clock nets and made 3,607 ``BUFx12f_ASAP7_75t_L`` buffers on M4 to M7, 217 of them delay
buffers that balance the ungated flops against the 767 clock gates. It stops on its dummy load cell (CTS-0118, no
layout found in the database), so leaves are balanced without dummy loads.

The first attempt joined each macro's clock pin to the nearest leaf net of the register tree. For four even banks the
nearest leaf lay about 100 um away, and the wire alone took 195 ps::

    51.7  406.6 ^ clkbuf_leaf_92_clk_core_regs/Y (BUFx12f_ASAP7_75t_L)
   195.5  602.0 ^ u_record_store.g_bank[0].u_bank.u_macro/clk (fakeram_256x128)
                -231.1   slack (VIOLATED)     fast corner, hold at wd_in[11]

Each macro now gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer,
so it is clocked about when that leaf's flops are. The 50 ps library hold at the macro inputs is left to hold
repair.

Scan order and hold
-------------------

Clock arrival at the flops of the stage's database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - slow corner (ps)
     - fast corner (ps)
   * - behind a clock gate
     - 19,521
     - 523 to 660, mean 597
     - 287 to 354, mean 320
   * - on the ungated tree
     - 1,744
     - 598 to 730, mean 625
     - 326 to 418, mean 341
   * - ``clk_ring``
     - 277
     - 211 to 231
     - 98 to 114

The chains were stitched by location before the tree existed, so many neighbours in a chain hang on branches up to
130 ps apart at the fast corner, and a scan path is one wire from QN to SI.
A new stage after the tree reorders each chain by clock leaf, keeping its flops, its first flop and its last, so that
most scan paths stay inside one leaf.

.. list-table::
   :header-rows: 1

   * - after the tree, fast corner
     - chains by location
     - chains by clock leaf
   * - endpoints missing hold
     - 15,132
     - 7,294
   * - hold TNS (ns)
     - -293.5
     - -227.5
   * - worst hold slack (ps)
     - -188.8
     - -169.2

Hold repair then inserted 15,028 buffers (2.3 percent of the area) and ended at +5.0 ps after legalization. Setup,
which waits for global routing's parasitics, stood at WNS -171.8 ps and TNS -63.4 ns with placement parasitics, the
worst path again the walk's position counter (``u_walk.act_position[5]`` to ``u_walk.r_meta[32]``). In the first
attempt, a setup repair right after the tree took 25 minutes to go from -160.6 ps to -39.0 ps.

The scan shift simulation (``make scan-shift`` on the hold stage's database with the reordered chain table) shifts
every bit of all eight chains through with the right polarity::

    chain 0: length 3038, polarity true, 0 of 3070 bits wrong, 0 links off the table, PASS
    chain 7: length 273, polarity true, 0 of 5835 bits wrong, 0 links off the table, PASS
    SCAN SHIFT PASS

Its trace first counted each chain's last link as off the table, because repair had buffered ``scan_en`` and the
trace knew the output gates' enable only as the port's own net; it now follows the enable back through buffers.

The own check of clock arrival at the port registers (``make own-checks`` on the hold stage's database, placement
parasitics, slow corner) finds the spread about each port group's mean that sign-off's ``clocks`` check will judge::

    clk_core  ba_   132 regs  min 638.3  mean 652.6  max 704.0  skew 65.7 ps
    clk_core  agg_   44       642.0      657.0      819.2       177.2
    clk_core  enq_   36       640.4      654.1      818.5       178.1
    clk_core  rel_  275       639.6      648.0      704.0        64.4
    clk_ring  ring_ 124       215.3      228.2      241.3        26.0

The ``enq_`` outlier is ``u_enqueue.ready_q``, 165 ps after its group's mean; the ``agg_`` one was not traced.

Global routing
--------------

With a quarter of each layer's tracks held back (M2 to M7), global routing ran its overflow iterations at two to
three minutes each and had reached 14 of 50 after 50 minutes, so it was stopped. A second session with three
iterations spent its time switching off the clock nets' double-spacing rule one net at a time (GRT-0273 on 22 clock
nets). The congestion map has not been read yet. Candidates are the 15,000 hold buffers added to logic that density
0.70 had already gathered, the clock nets' spacing rule, and the channels between the banks' pin edges.

Not run: detailed routing, the final views, GDS, the full sign-off, IR drop and hold at routed parasitics.
