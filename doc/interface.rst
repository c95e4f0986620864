Interface specification
=======================

The block ``baqm`` keeps the transmit block-ack agreements of one radio. It takes new MPDUs from the buffer manager,
assigns their sequence numbers, offers them to the aggregation builder against credits, applies the compressed
block-acks of the receive MAC to each agreement's window, and releases every handle back to the buffer manager exactly
once: when it is acknowledged, when it passes its lifetime or retry limit, when its enqueue is refused, or when its
agreement is torn down. This document gives what is seen at the ports and registers, fully enough to verify the block
from. The register layout is in the ring register map document.

Terms
-----

- *Agreement*: one station (11 bits) and TID (4 bits) pair, held at an index from 0 to 63.
- *Sequence number* (SN): 12 bits, all arithmetic modulo 4096. "a below b" for two numbers of one window means that a
  comes first counting from the window start.
- *Window start* (``ws``), *next transmit* (``ntx``), *next sequence* (``nseq``): per agreement. MPDUs from ``ws`` to
  ``ntx`` have been offered at least once (the *sent range*); MPDUs from ``ntx`` to ``nseq`` wait for their first offer.
- *Held*: an MPDU is held from its enqueue until its release. An agreement holds at most 256 MPDUs.
- *In flight*: an offer whose credit has not yet returned.
- *On the air*: an MPDU whose PPDU the aggregation builder has reported sent (see Sent reports).
- *Time*: the 10-bit ``time_base`` input, in units that the SoC chooses. The *age* of an MPDU is
  ``(time_base - enqueue time) mod 1024``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk_core``
     - core clock, 800 MHz; every port but the ring and scan is synchronous to it
   * - ``clk_ring``
     - register ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - core reset, active low, asynchronous; both edges are synchronized to ``clk_core`` (three flops)
   * - ``rst_ring_n``
     - ring reset, active low, asynchronous; both edges are synchronized to ``clk_ring`` (three flops)

Each domain can be reset alone. A reset pin is sampled by its domain's clock, which must run while the pin is low, and
the pin must stay low for at least two cycles of that clock.

The core enters reset on the second rising edge of ``clk_core`` after the first edge that samples ``rst_core_n`` low,
and leaves it on the second edge after the first one that samples it high. If the pin changes clear of an edge, that is
the third edge after the change, so the core enters and leaves reset within three cycles of it. While the core is in reset, ``ba_ready``, ``enq_ready``,
``rel_valid`` and ``agg_valid`` are low and ``agg_flush`` is high. These outputs change only on ``clk_core`` edges.
Until the core enters reset, every port works as before and its transfers count. ``agg_credit`` is ignored while
``agg_flush`` is high. A core reset clears every agreement, pointer, credit and counter of the core domain: the MPDUs
held when the core enters reset are lost and are never released, and the aggregation builder drops the offers of this
block that it still holds. The ring keeps running and answers an access to a core register with status 1 (core in
reset).

The ring is in reset over the same edges of ``clk_ring`` with respect to ``rst_ring_n``. While it is, ``ring_out_valid``
is low and frames on ``ring_in_*`` are dropped. A frame sampled on the edge at which the ring leaves reset is dropped. Traffic on the core ports continues. A command that was crossing to the
core when the ring reset came is either executed whole or dropped whole; no register is half written. Its response is
lost.

After either reset ends, the first transfer may be offered in the first cycle: valid may be high at once, and the
transfer completes when ready is high.

Block-ack ingest
----------------

Valid/ready stream from the receive MAC, registered at the port. A beat is taken on a rising edge of ``clk_core`` with
``ba_valid`` and ``ba_ready`` high. A block-ack is one header beat followed by one to eight bitmap beats. ``ba_last`` is
high on the last bitmap beat and low on every other beat.

.. list-table:: Header beat (``ba_data``)
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - station
   * - 14:11
     - TID
   * - 26:15
     - starting sequence number (SSN)
   * - 28:27
     - bitmap size: 0 = 64 bits (one beat), 1 = 256 (two beats), 2 = 512 (four beats), 3 = 1024 (eight beats)
   * - 127:29
     - reserved, ignored

Bit ``i`` of the bitmap is bit ``i mod 128`` of bitmap beat ``i / 128`` and acknowledges SN ``(SSN + i) mod 4096``.
A 64-bit bitmap uses bits 63:0 of its one beat. A bitmap *covers* the SNs from SSN to SSN + size - 1.

A block-ack is discarded whole, and counted in ``BA_ERRORS``, when ``ba_last`` is high on its header beat or on any beat
before the one that its size code makes last, or low on that beat. After a missing ``ba_last`` the block discards
beats up to and including the next beat with ``ba_last`` high, and counts them once, with it, in ``BA_ERRORS``. A block-ack whose station and TID match no active
agreement is discarded and counted in ``BA_MISSES``. Every other block-ack is counted in ``BA_ACCEPTED`` and applied to
its agreement as below. A block-ack cut by a core reset is not resumed: after the reset the block takes the next beat
as a header, so the rest is discarded and counted once in ``BA_ERRORS``, or in ``BA_MISSES`` if its first beat frames
as a header of the right length.

Applying a block-ack
~~~~~~~~~~~~~~~~~~~~

Only bits whose SN lies within the 256 SNs from the agreement's window start are used; the rest are ignored. Each held
MPDU in the sent range that is not yet acknowledged is then treated by the first rule that matches:

1. In flight and acknowledged: released with reason *acknowledged* when its credit returns.
2. Acknowledged: released with reason *acknowledged*.
3. Covered, not acknowledged, not retry-pending, not a taken retry, not in flight, and on the air (its SN not above the
   highest SN reported sent): a *failure*. If its age is past the lifetime it is released with reason *lifetime*.
   Otherwise, if its retry count has reached the retry limit, it is released with reason *retry limit* and that count.
   Otherwise its retry count rises by one and it becomes *retry-pending*. A retry limit of 0 therefore drops an MPDU
   at its first failure, and the count never exceeds 15.
4. Not in flight: a *lifetime check*. If its age is past the lifetime, or it is skipped (see Selection), it is
   released with reason *lifetime*.
5. Otherwise (in flight and not acknowledged) it is not released, and its age is held as below.

"Past the lifetime" means age greater than the agreement's lifetime, so a lifetime of 1023 never expires. A failure
is charged once per block-ack, never to an MPDU that is retry-pending, a taken retry or in flight, and never to an MPDU
above the highest SN on the air (it has not been sent yet). The MPDUs lost at the end of a PPDU are therefore charged
by its block-ack, and a block-ack with no bit set charges every covered MPDU on the air.

The window start then moves forward past every MPDU that has been released, up to ``ntx``. An MPDU released while
lower SNs are still held does not move it.

The updated window start, and with it the room for new offers, reaches the selector within 12 ``clk_core`` cycles of
the last bitmap beat, when nothing else contends. The first offer that the moved window allows then leaves within
16 cycles of that beat, provided a credit is free. A block-ack for the same agreement may follow two cycles after the
previous one (header and one bitmap beat) and is applied to the result of the earlier one. An acknowledgement that
meets an MPDU whose check from an earlier block-ack is still in progress is not lost: the MPDU is released once, with
reason *acknowledged* if the earlier check did not release it first.

Lifetime checks and age
~~~~~~~~~~~~~~~~~~~~~~~

The MPDUs of a silent station still expire. The block gives each agreement that holds an MPDU, has a lifetime below
1023 or holds a skipped MPDU, and has had no block-ack for 1024 cycles a *lifetime check* in turn, when no other check
is waiting. It applies rule 4 to every MPDU
of the sent range that is not in flight, retry-pending ones included, and holds the age of the others as below. While
no block-ack arrives, ``rel_ready`` stays high and no check holds an age, this reaches every such agreement at least
once in the time that the table under Release gives for the lane count (3000 ``clk_core`` cycles at 8 lanes), so a
sent MPDU past its lifetime and not in flight is released with reason *lifetime* within that time.

The age is 10 bits wide and would wrap round to young for an MPDU that waits longer than 1024 ticks. Every check
(block-ack or lifetime check) therefore also reads the MPDUs of its agreement that it cannot release, those in flight
and those waiting for their first offer (``ntx`` to ``nseq``). If one of them is past its lifetime, its enqueue time
becomes ``time_base - lifetime - 1`` (mod 1024), with the ``time_base`` of the check, so that its age is one past the
lifetime again. A new MPDU held so is skipped by the selector when its turn comes, and one in flight is released with
reason *lifetime* by the first check after its credit returns.

This holds as long as ``time_base`` advances by at most ``1022 - lifetime`` ticks between two checks of the
agreement. Without block-acks, and with no age held, that means at most ``1022 - lifetime`` ticks in that time. A check that
holds ages writes those records back, which costs about four cycles per record word in each half of the record
banks. When all 64 agreements hold 256 MPDUs whose age is held, for example while the builder returns no credits, a
round of lifetime checks takes up to 11,000 cycles, and the limit is then ``1022 - lifetime`` ticks in 11,000 cycles.

Enqueue
-------

Valid/ready stream from the buffer manager, registered at the port, at most one beat a cycle. Sustained, the block takes
about one enqueue every 5.3 to 6.0 cycles: 16,384 enqueues took 85,600 to 98,200 cycles, with the agreements in turn
or one after another.

.. list-table:: Enqueue beat (``enq_data``)
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - station
   * - 14:11
     - TID
   * - 32:15
     - buffer handle
   * - 63:33
     - reserved, ignored

An enqueue for an active agreement that holds fewer than 256 MPDUs is accepted: the MPDU gets SN ``nseq``, its retry
count is 0, its enqueue time is ``time_base`` as sampled between the cycle of the beat and four cycles later, and
``nseq`` advances by one. Enqueues of one agreement get consecutive SNs in the order of their beats. Room counts from
the agreement's reclaim pointer, which is the window start, or while a check of the agreement runs, the window start
at which that check began, so a slot is reused only after its record has been read. An enqueue whose station and TID match no active agreement, or whose
agreement is full, is *refused*: its handle is released with reason *refused*, agreement field 0 and retry count 0, and
it is counted in ``ENQ_REFUSED_MISS`` or ``ENQ_REFUSED_FULL``. Accepted enqueues are counted in ``ENQ_ACCEPTED``.

``enq_ready`` is low in reset and may fall whenever the record store or the release path is busy.

Credit link
-----------

.. list-table:: Offer (``agg_data``, valid in the cycle that ``agg_valid`` is high)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - agreement index
   * - 17:6
     - SN
   * - 35:18
     - buffer handle
   * - 39:36
     - retry count (failures charged so far; 0 on the first transmission)
   * - 40
     - retry flag (1 when the MPDU is offered again after a failure)
   * - 63:41
     - zero

``agg_valid`` is high for one cycle per offer. There is no ready: each offer uses one credit, and no offer is made
without one. ``agg_credit`` is a one-cycle pulse. The credit counter is zero after reset. After ``agg_flush`` falls, the
builder grants its credits as a burst of pulses on consecutive cycles, at most 16. The block makes no offer before the
first cycle without a pulse that follows the burst. From then on each pulse returns one credit, for the oldest offer in
flight, once the builder has read that offer's buffer, so credits return in offer order. A pulse with no offer in
flight after the burst, or a seventeenth pulse of a burst, is ignored and counted in ``CREDIT_ERRORS``. A pulse and an
offer in the same cycle are both counted.

``agg_flush`` is high while the core is in reset (see Clocks and resets). On it the builder drops the offers of this block
that it holds and returns no credit for them, and after it falls it grants its credits again.

Sent reports
~~~~~~~~~~~~

.. list-table:: Sent report (``agg_sent_data``, valid in the cycle that ``agg_sent_valid`` is high)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - agreement index
   * - 17:6
     - highest SN of this agreement's MPDUs in the PPDU
   * - 26:18
     - number of retry offers (retry flag 1) of this agreement in the PPDU, 0 to 256
   * - 31:27
     - zero

When a PPDU goes on the air, the builder gives one beat on ``agg_sent_*`` for each agreement that the PPDU carries,
with at least one cycle between two beats. There is no ready. The MPDUs of one agreement go on the air in the order
of their offers, and every offer whose credit has returned goes on the air exactly once, unless ``agg_flush`` rises
first.

For each active agreement the block keeps the highest SN on the air and the number of retry offers that no report has
yet counted. Both start at set-up, as SSN less one and 0. A report raises the highest SN on the air to its own when
that lies further into the window, and lowers the count by its number of retries. Every MPDU of the agreement from
the window start up to the highest SN on the air counts as on the air. A highest SN that the window start has passed
leaves no MPDU on the air.

A retry offer makes its MPDU a *taken retry*, which a block-ack treats as any other outstanding MPDU except that it
charges it no failure. The report that brings the count to zero makes every taken retry a plain outstanding MPDU
again, so that the next block-ack charges it like the others. A retry is therefore charged only by a block-ack that
follows the report of its PPDU. If the builder sends some of the taken retries of an agreement and keeps others, all
of them stay exempt until the report that counts the last: a missed retry is then charged by a later block-ack, never
lost.

The block applies each report a few cycles after it arrives, ahead of block-acks. A block-ack therefore counts every
report that arrives no later than its header beat. It may also count a report that arrives later, while it waits inside
the block for its check to start. The builder reports a PPDU when it goes on the air, well before its block-ack can
arrive, so this matters only when the next PPDU of an agreement goes on the air before the block-ack of the previous one
has been applied. The block counts a retry offer when it records the retry as taken, a few cycles after it chooses the
retry and before the retry appears on ``agg_valid``. A report applied between the choice and the record does not count
the new retry, and if it brings the count to zero, the agreement's earlier taken retries become plain outstanding MPDUs
again. They have all been reported on the air, so a later block-ack charges them correctly.

A report waits in the block until the window unit applies it, which takes longer while the block records retry
offers. The block keeps one waiting report per agreement, so every report is applied and none is lost. A report that
arrives while an earlier one of its agreement still waits is merged into it. Their numbers of retries add (a sum
above 511 is held at 511), and the merged highest SN is the new report's if that lies less than 2048 SNs after the
earlier one's, modulo 4096, and the earlier one's otherwise. The merged report is then applied as one report. Once
the block has begun to apply a waiting report, a new report of the same agreement waits on its own and is applied
after it.

A report is ignored and counted in ``SENT_ERRORS`` when its agreement index is idle, or when its number of retries is
larger than the agreement's count, both as found when the report is applied. Merged reports are ignored together and
counted once. An agreement that is being torn down still takes reports. Each report holds up the block-acks behind it
by two cycles, which at one report per agreement and PPDU is too little to measure.

Selection
~~~~~~~~~

An agreement is eligible when it is active and either has a retry-pending MPDU and no retry offer that has not yet taken effect, or has an
MPDU waiting for its first offer (``ntx`` below ``nseq``) that lies within the window size of the window start. Retries
go first within an agreement: the retry offered is the retry-pending MPDU with the lowest SN. Agreements are served
round robin. A retry offer clears the MPDU's retry-pending state and makes it a taken retry; the next retry offer of
the same agreement waits until that has taken effect, so one MPDU is never offered twice at once. New MPDUs of an agreement are offered in SN order,
each once. A new MPDU that is already past its lifetime when its turn comes is not offered: ``ntx`` moves past it and
it is *skipped*. The next check of the agreement releases every skipped MPDU with reason *lifetime* and retry count 0,
whatever lifetime that check uses. A sent report whose highest SN reaches a skipped MPDU before that check puts it on
the air, and it is then treated as any other MPDU on the air. Offers are counted in ``OFFERS`` and retry offers in
``RETRY_OFFERS``. The block makes at most one offer a cycle.

Release
-------

Valid/ready stream to the buffer manager. ``rel_data`` holds eight 32-bit slots; slot ``k`` is bits ``32k+31:32k``.

.. list-table:: Release slot
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - buffer handle
   * - 21:18
     - retry count
   * - 27:22
     - agreement index (0 for a refused enqueue)
   * - 30:28
     - reason: 1 acknowledged, 2 lifetime, 3 retry limit, 4 refused, 5 flushed
   * - 31
     - slot valid

A beat has at least one valid slot, and an invalid slot is all zero. ``rel_valid`` and ``rel_data`` hold until the beat
is taken. The handles released by one check leave in ascending SN order, slot 0 first within a beat. The order between
checks, agreements, refusals and late releases is free. ``rel_ready`` may stay low for any time: the checks stall, no
handle is lost, and ``enq_ready`` may fall, while the offers go on. Releases are counted by reason in ``REL_ACKED``, ``REL_LIFETIME``,
``REL_RETRY_LIMIT`` and ``REL_FLUSHED``.

Each lane retires one record a cycle and a beat carries eight handles, so a fully acknowledged window of 256 MPDUs
leaves in 32 cycles once its check starts at 8 or 12 lanes, and in 65 at 4, where the first and last record words of
a window that starts off a multiple of four are partial. While ``rel_ready`` stays high:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - back-to-back block-acks over several agreements, per full window on average
     - expired sent MPDUs released (Lifetime checks and age) within
   * - 4
     - 66 cycles
     - 5500 cycles
   * - 8
     - 32.5 cycles
     - 3000 cycles
   * - 12
     - 32.5 cycles
     - 3000 cycles

Register ring
-------------

A frame is a cycle with ``ring_in_valid`` high; ``ring_in_data`` carries it. The node registers every frame and passes it
on one ``clk_ring`` cycle later on ``ring_out_*``.

.. list-table:: Ring frame
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - write data (request) or read data (response)
   * - 47:32
     - byte address of a 32-bit register
   * - 53:48
     - tag, returned unchanged in the response
   * - 55:54
     - status in a response: 0 done, 1 core in reset, 2 no such register, 3 busy; 0 in a request
   * - 61:56
     - hop count
   * - 62
     - write (1) or read (0)
   * - 63
     - response (1) or request (0)

A request with a hop count of zero is taken by this node: its slot leaves empty (``ring_out_valid`` low). A request with
a larger hop count leaves with the hop count less one. A response leaves unchanged. The node answers a taken request in
the first empty slot once the access is done, with the request's write, address and tag, hop count 0 and the response bit set. A
request taken while an earlier one is still being answered is answered at once in its own slot with status 3 (busy).
Registers of the ring domain answer within four cycles. Registers of the core domain cross to ``clk_core`` and back by a
four-phase handshake and answer within 20 ``clk_ring`` cycles. Read data of a write response, and of a response with a
nonzero status, is zero.

Agreement commands
~~~~~~~~~~~~~~~~~~

Commands are written through the ``CMD_*`` registers of the ring register map. The outcome of each command is read back
from ``CMD``.

.. list-table::
   :header-rows: 1

   * - command
     - accepted when
     - effect
   * - set-up
     - the index is idle, the station and TID are in no other active agreement, the window size is 1 to
       256
     - the agreement becomes active with ``ws``, ``ntx``, ``nseq`` and the reclaim pointer at the given SSN, no MPDU held
   * - set parameters
     - the index is active, the window size is 1 to 256
     - window size, retry limit and lifetime apply to every check and offer that follows
   * - tear-down
     - the index is active
     - the agreement stops matching block-acks and enqueues at once, and no further offer of it is made. Once its checks
       have finished and all its credits have returned, every MPDU it still holds is released with reason *flushed*,
       and the index becomes idle.

A refused command changes nothing and leaves its reason in ``CMD``. When several apply, ``CMD`` gives the first of:
index state (1 or 4), station and TID in use (2), window size (3). A set-up of an index whose tear-down has not
finished is refused.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two block-acks for one agreement, two or more cycles apart
     - applied in arrival order, the second to the result of the first
   * - a block-ack acknowledging an MPDU whose earlier check is still running
     - released once: by the earlier check if that drops it, otherwise with reason *acknowledged* after it
   * - a block-ack acknowledging an MPDU in flight
     - released with reason *acknowledged* when its credit returns, never before
   * - a block-ack and an enqueue for one agreement
     - independent: a block-ack acts only on the sent range
   * - a block-ack or enqueue and a tear-down of its agreement
     - the order is free: every handle is released once, with reason acknowledged or flushed for an MPDU, and an enqueue
       is accepted and later flushed, or refused
   * - set parameters and traffic of the same agreement
     - each check and offer uses either the old or the new parameters whole
   * - a retry offer and a block-ack for the same MPDU
     - the MPDU is in flight from the offer, so rule 1 applies
   * - a sent report and a block-ack of one agreement
     - the block-ack counts the report if it arrives no later than the header beat; a later report may or may not
       count, until the block-ack's check starts
   * - two sent reports of one agreement
     - merged while both wait and applied as one, otherwise applied in arrival order
   * - a sent report and a retry offer of one agreement
     - the retry counts as taken from its record, a few cycles after it is chosen and before it appears on
       ``agg_valid``; a report applied before the record counts only the retries recorded before it
   * - a retry offer and a check of the same agreement
     - the retry is offered before the check reads the window, and the check treats it as in flight, or after the
       check has finished; never in between, so the check never releases a retry that the builder holds
   * - a block-ack and a lifetime check of the same agreement
     - one is applied to the result of the other, in either order; the block-ack charges its failures either way
   * - an enqueue and a check writing the same record word, or several units using one record bank
     - all take effect; their order is free and not visible at the ports
   * - an offer and a credit pulse in the same cycle
     - both counted
   * - a ring command and a core reset
     - the command is refused with status 1, or done before the reset; a set-up done before the reset is lost with it

Scan
----

``scan_mode`` high bypasses the reset synchronizers, and ``scan_en`` high shifts the eight chains from ``scan_in[c]`` to
``scan_out[c]``. Chain 7 holds the ``clk_ring`` flops and chains 0 to 6 the ``clk_core`` flops. In functional use both
are tied low, and ``scan_out`` carries no meaning.
