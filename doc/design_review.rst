Design review
=============

The plan was reviewed before any design work, by working concrete cases through it, and was fixed as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - With flops on every macro input, an op writes on the edge at which the op two slots later reads. A block-ack on
       agreement 5 then loses its write, or the next one slides over the same slots and releases handles 100 to 109
       twice.
     - serious
     - A write register after W2, so writes land five edges after the read, on odd edges. W1 bypasses from the W2
       result register and from the write register.
     - ``model/window_pipeline.m``, ``+test=same_agreement``
   * - DR-2
     - A second block-ack two cycles into a 32-cycle walk finds slots 120 to 163 busy and discards their
       acknowledgements, so delivered MPDUs are retried or expire.
     - serious
     - The plan's fix sent acknowledgements of busy slots to the owning walk's late-acknowledge vector. DR-16
       replaced it: a block-ack op waits until the agreement's walk has finished, so it meets no busy slot.
     - ``model/window_pipeline.m``, ``+test=same_agreement``
   * - DR-3
     - Retry-pending slot 5 is offered, and round robin offers it again before its retry-taken op lands. One handle
       takes two credits.
     - serious
     - A retry-in-flight bit per agreement, set by a retry offer and cleared by its retry-taken op.
     - ``model/messages.m``, ``+test=retries``
   * - DR-4
     - Slots 64 to 95, offered for the next PPDU, are charged a failure by the block-ack for 0 to 63. Slot 7 is
       charged again by every block-ack before its retry leaves.
     - serious
     - A failure is charged only to a covered, unacknowledged, sent slot below the highest acknowledged sequence
       number that is not retry-pending. Other sent slots get a lifetime check. DR-21 replaced the highest
       acknowledged number by the highest SN reported on the air.
     - ``model/baqm_ref.py``, ``+test=retries``
   * - DR-5
     - Slot 40 is offered and, before the builder has read it, dropped past its lifetime. The buffer manager reuses
       the buffer while the builder reads it.
     - serious
     - An in-flight FIFO popped in order by ``agg_credit``. In-flight slots are left out of failure and lifetime
       checks, and an acknowledgement of one is released when its credit returns.
     - ``model/messages.m``, ``+test=backpressure``
   * - DR-6
     - A background lifetime walk with no op and no bitmap row releases 39 handles of a silent station that were
       already released.
     - serious
     - A lifetime op of lowest priority reads the bitmaps and gives a lifetime-only descriptor that counts as busy.
     - ``model/window_pipeline.m``, ``+test=retries``
   * - DR-7
     - Tear-down while slots are offered or walks are queued releases handles still at the builder, or twice. A set-up
       of the same index lets enqueues overwrite records that the flush has not read.
     - serious
     - Tear-down clears the CAM entry and stops offers, waits for the walks and credits, then flushes. The index takes
       no set-up until the flush walk has finished.
     - ``model/messages.m``, ``+test=agreements``
   * - DR-8
     - Credits returned while the core is in reset are lost, and later ones pair with the wrong offers. With 8 credits
       the counter ends at 14 or 6.
     - serious
     - The counter resets to zero. A new output ``agg_flush`` is high in core reset, and after it falls the builder
       grants its full count again.
     - ``model/messages.m``, ``+test=core_reset``
   * - DR-9
     - At S = 286 um an arm is 143 um wide and a row of eight banks 133.8 um, which leaves 9.2 um for eight pin edges.
     - serious
     - Both bank groups reach into the corner square, with a channel of at least 12 um in front of every pin edge.
     - floorplan stage and its placed layout picture in ``runs/``, ``flow/check_floorplan.py``
   * - DR-10
     - M2, M4 and M8 all run horizontally, so 3 of about 18 VDD rails reach an M8 strap and most macro supply pins
       stay unconnected.
     - serious
     - Vertical M5 straps collect the rails and cross the macros' M4 pins. M8 and M9 join M5 by via stacks.
     - power grid stage with ``check_power_grid``, ``signoff run --early``, sign-off grid check
   * - DR-11
     - A row of banks draws about 2.1 W/mm2 against a 1.35 W/mm2 average, which gives 3.4 to 3.7 percent of drop
       over the rows.
     - serious
     - Denser M8 and M9 straps over the bank rows, sized for under 2.5 percent. The drop over each row is reported
       from the IR maps.
     - sign-off ir check, own report of the drop over the bank rows (``make ir-rows``, not yet run on a routed design)
   * - DR-12
     - With ``rel_ready`` behind a port flop the release register loads only every second cycle, and a full window
       takes 64 cycles.
     - serious
     - ``rel_ready`` drives only the load enables of the release output register and its skid entry.
     - ``+test=workload`` (``bench_window_cycles``), ``+test=backpressure``, sign-off timing of ``rel_ready``
   * - DR-13
     - The flops alone come to about 11,900, so the first synthesis will be nearer 7,500 um2 than 6,000, and S about
       291 um.
     - minor
     - The plan holds 7,500 um2 until the first synthesis.
     - first synthesis report
   * - DR-14
     - The split of the crossbar by arm holds only at 8 lanes. At 4 or 12 a walk's words alternate between the arms.
     - minor
     - None at 8 lanes. Another count needs a cross-arm word path with its own register stage, as the plan states.
     - first synthesis, and placement if ``LANES`` moves
   * - DR-15
     - The ASAP7 technology LEF carries no capacitance, so raising it there changes nothing.
     - minor
     - The ECO raises M1 to M7 capacitance in the extraction rules and in the flow's wire model.
     - not done: the late kit update has not been applied, and no ECO configuration or sign-off run exists for it
   * - DR-16
     - Found while writing the window unit. With busy masks and late-acknowledge vectors, block-ack 1 queues a
       lifetime check of slot 30. Block-ack 2 covers slot 30 without acknowledging it, finds it busy, and its
       failure charge is lost, against the rule that a failure is charged once per block-ack.
     - serious
     - Checks of one agreement run one at a time: a block-ack, lifetime or flush op waits until the agreement's walk
       has finished. Acknowledgements of in-flight MPDUs keep their slot outstanding until the credit returns.
     - ``+test=same_agreement``, ``+test=random``
   * - DR-17
     - From a second review of the plan. A core reset alone in mid-traffic cleared the synchronizer asynchronously,
       and its output dropped ``rel_valid``, ``ba_ready``, ``enq_ready`` and ``agg_valid`` and raised ``agg_flush``
       with no clock edge. The buffer manager and the MAC engine, still running, can take that edge inside their
       setup window, so a register goes metastable or the two sides disagree on a transfer: a handle freed but not
       counted, or a block-ack beat lost on one side. Port timing never sees the edge.
     - serious
     - Both edges of each reset are synchronized by plain kit flops without asynchronous set or clear. The internal
       reset, the port gates and ``agg_flush`` change only on clock edges, three cycles after the pin. The ring's copy
       of the core reset, which reaches no port, is the one pair of flops with an asynchronous preset and clear.
     - ``+test=core_reset,ring_reset,reset_edges``, sign-off timing of the port outputs
   * - DR-18
     - From the same review, against the first plan's busy masks. A lifetime walk holds slots 0 to 63 busy when a
       block-ack acknowledges 1 to 63 and misses 0. Slot 0 gets no failure check, stays outstanding and not
       retry-pending, holds the window start, and expires without a retry.
     - serious
     - None needed since DR-16. The block-ack waits in the arbiter until the lifetime walk's lane result has landed,
       then finds slot 0 outstanding and not busy, below the highest acknowledged number, and charges its failure.
     - ``model/window_pipeline.m`` (``window_dr16_no_serialization``), ``+test=same_agreement``,
       ``+test=hazards`` (``busy_failure``)
   * - DR-19
     - From the same review. Slot 5 is retry-pending, and a queued block-ack walk gives it a lifetime check. A credit
       returns and the selector offers the retry. The lane then finds slot 5 past its lifetime and releases the handle
       that the builder is reading.
     - serious
     - None needed. A retry of an agreement is not picked while the agreement has a walk, from the cycle after its op
       is granted to its lane result, nor while one of its ops is between WA and the macro write. A retry picked up
       to the grant cycle is in the in-flight snapshot that the op takes in W0, and lanes leave in-flight slots alone.
     - ``model/messages.m`` (``messages_retry_of_checked_slot``), ``model/window_pipeline.m``
       (``window_retry_during_walk``), ``+test=retries``, ``+test=hazards`` (``retry_race``)
   * - DR-20
     - From the same review. Lifetime 600, an MPDU enqueued at tick 0, and no credit until tick 1100. No check read
       unsent records, so at 1100 the selector computes an age of 76 and offers an expired MPDU as fresh. An offer
       whose credit is held as long is likewise young again once its credit returns. A retry-pending MPDU of a
       silent station, which lifetime ops skipped, wraps the same way.
     - serious
     - Every check also reads the unsent and in-flight records of its agreement, and writes an expired one's enqueue
       time back to one past the lifetime. Lifetime ops cover every agreement that holds an MPDU, and retry-pending
       slots. The specification bounds the advance of ``time_base`` between two checks.
     - ``model/test_baqm_ref.py`` (``test_dr20_*``), ``+test=hazards`` (``age_wrap``)
   * - DR-21
     - From the same review. An agreement sends 0 to 9 in its last PPDU and loses 9. The block-ack acknowledges 0 to
       8, so 9 is not below the highest acknowledged number and gets only a lifetime check. No retry and no further
       PPDU is sent, and 9 expires. A block-ack with no bit set charges nothing, so a whole lost PPDU, or a full
       window, expires without one retry.
     - serious
     - The aggregation builder reports each PPDU when it goes on the air (``agg_sent_*``, highest SN and number of
       retries per agreement). A failure is charged to a covered, unacknowledged MPDU up to the highest SN reported
       on the air, instead of below the highest acknowledged one. The limit travels in the walk descriptor and the
       lanes apply it by position. A report waits in one entry per agreement, into which a later report of the same
       agreement merges, because a queue of eight overflowed during a burst of 64 reports while retry-taken ops held
       the window unit, and a lost report leaves MPDUs uncharged.
     - ``model/test_baqm_ref.py`` (``test_dr21_*``, ``test_dr4_*``), ``+test=hazards`` (``tail_loss``,
       ``report_window``), ``+test=agreements``
   * - DR-22
     - From the same review. PPDU A carries 0 to 63 and B, built already, 64 to 127. A's block-ack misses 5, whose
       retry the builder takes for PPDU C while B is on the air. B's block-ack still shows 5 missing, and 5 is below
       127 and no longer retry-pending or in flight, so it is charged a second failure before its retry was sent: a
       duplicate, or a drop after half the permitted attempts.
     - serious
     - A retry offer marks its slot taken, with the unused bitmap code, and the block counts retry offers not yet
       reported. A taken retry is charged no failure. The report that brings the count to zero returns every taken
       slot to plain outstanding.
     - ``model/test_baqm_ref.py`` (``test_dr22_*``), ``+test=hazards`` (``taken_retry``)

The last column names the model, bench run or flow run that covers each finding, and the run table records their
results. The own report of the drop over each bank row (DR-11) has not been run yet. The channel rule of DR-9 is
derived in the plan, where a channel of 12 um is shared by the two pin edges that face it.
