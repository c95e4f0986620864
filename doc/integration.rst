Integration notes
=================

The SoC has one ``baqm`` per radio, three in all. Each is a hard block with an L outline, and the radio's MAC engine
sits in the north-east quarter of its bounding square, in the notch. Port behaviour is given in the interface
specification and the register layout in the ring register map. These notes cover what the SoC needs around them.

Clocks and resets
-----------------

===============  =========================================================================================
port             use
===============  =========================================================================================
``clk_core``     800 MHz packet fabric clock, taken from the LPDDR5-6400 memory clock
``clk_ring``     100 MHz register ring clock, asynchronous to ``clk_core``
``rst_core_n``   core reset, active low, asynchronous, asserted and released inside after three ``clk_core`` edges
``rst_ring_n``   ring reset, active low, asynchronous, asserted and released inside after three ``clk_ring`` edges
===============  =========================================================================================

Either reset can be asserted at any time and alone. Assertion and release both need the domain's clock to run, and
a reset must stay low for at least two cycles of it. At power-up we hold both resets until both clocks are stable
and then release them in either order. The block bounds the path from each
reset pin to its synchronizer to 1.25 ns.

A core reset alone has effects outside the block that the SoC must handle:

- The MPDUs held at that moment are lost and never released. The buffer manager must reclaim the buffers that it had
  enqueued to this block.
- ``agg_flush`` tells the aggregation builder to drop this block's offers (see below).
- The ring keeps running, and an access to a core register is answered with status 1.

A ring reset alone leaves traffic running. A command that was crossing to the core is executed whole or dropped, and
its response is lost, so the ring master must treat a request without a response as lost and read back before it
repeats a command.

If the aggregation builder is reset, the block's core must be reset with it. The block waits for one credit for every
offer in flight, and a builder that forgets its offers would leave the block waiting.

Aggregation builder
-------------------

The credit link leaves on the vertical notch edge. ``agg_valid``, ``agg_data`` and ``agg_flush`` are outputs and
``agg_credit``, ``agg_sent_valid`` and ``agg_sent_data`` are inputs, all on ``clk_core`` with 450 ps budgets.

``agg_flush`` rises on a ``clk_core`` edge three cycles after ``rst_core_n`` falls and falls on an edge three cycles
after the reset is released, within the link's output budget like every other output. While it is high the builder
drops every offer of this block that it holds and returns no credit for them, and the block ignores ``agg_credit``.

After ``agg_flush`` falls the builder grants its credits as one burst of ``agg_credit`` pulses on consecutive cycles,
at most 16. The first cycle without a pulse ends the burst, and the block makes no offer before it. From then on each
pulse returns the credit of the oldest offer in flight once the builder has read that offer's buffer.

======  =============  ==============  ====================================================
cycle   ``agg_flush``  ``agg_credit``  block
======  =============  ==============  ====================================================
0       1              0               in reset, no offers
1       0              0               counter at zero
2 to 9  0              1               burst of 8 credits
10      0              0               burst ended, the first offer may go out
======  =============  ==============  ====================================================

A gap inside the burst ends it early. A pulse with no offer in flight, or a seventeenth pulse of a burst, is ignored
and counted in ``CREDIT_ERRORS``, so the builder must give its grant without gaps.

The block charges a failure only to MPDUs that the builder has reported on the air, so the builder must give a sent
report for every PPDU, one beat for each agreement it carries, when the PPDU starts on the air, with a free cycle
between beats. A builder that sends MPDUs without reporting them leaves every lost MPDU to expire without a retry,
and one that reports more retries than it was offered has the report ignored and counted in ``SENT_ERRORS``. The block
holds one waiting report per agreement and merges a later report of the same agreement into it, so a burst of reports
is never lost, even while records of retry offers keep the window unit busy.

A report names only the agreement index. Tear-down waits for the agreement's credits, not for its MPDUs to go on the
air, so the builder can still send a flushed MPDU and report it after the index is idle. The host must therefore not
set an index up again until the builder has sent, or dropped, every offer of the old agreement and given its report.
A late report that finds the index set up again is applied to the new agreement. It can then charge a failure to a new
MPDU that was never sent, or lower the new agreement's count of taken retries.

Buffer manager
--------------

Enqueue (``enq_*``, 64 bits in) and release (``rel_*``, 256 bits out) sit on the west edge with 650 ps budgets. Both
are valid/ready streams.

- A release beat holds up to eight handles. To release a full window of 256 MPDUs in 32 cycles the buffer manager
  must take a beat every cycle.
- ``rel_ready`` may stay low for any time. The block stalls its checks, loses no handle, and may drop ``enq_ready``.
- ``rel_ready`` must therefore never wait for ``enq_ready`` or for an enqueue to be accepted, or the two sides can
  wait on each other.
- ``rel_ready`` drives the release output register directly, so it should come from a flop on the buffer manager's
  side.
- Refused enqueues come back on the release port with reason refused, not as a separate response.

Time base
---------

``time_base[9:0]`` is a binary count on ``clk_core`` (600 ps budget) that steps by one per time unit. The unit is the
SoC's choice, and the lifetimes written to ``CMD_PARAMS`` are in the same unit. Ages are taken modulo 1024, so lifetimes
up to 1022 units expire and a lifetime of 1023 means that the MPDUs never expire. For example, a unit of 1 TU (1024 us)
gives lifetimes up to about one second.

Register ring
-------------

The ring node runs on ``clk_ring`` with 4.5 ns budgets and passes every frame on one cycle later. The master addresses
this block through the hop count of a request. Every node ahead of it on the ring lowers the count by one, and the node
that sees a count of zero takes the request, so the master sends the number of nodes between itself and this block.
Responses pass every node unchanged.

- A taken request leaves its slot empty. The response goes into the first empty slot once the access is done, so the
  master must leave empty slots on the ring.
- Ring registers answer within 4 cycles and core registers within 20 ``clk_ring`` cycles.
- A second request to this block before the first is answered comes back at once with status 3. The tag matches
  responses to requests.

Scan
----

In functional use ``scan_en`` and ``scan_mode`` are tied low. In the ``shift`` mode both clocks run at 100 MHz and the
scan ports have 5.0 ns budgets. ``scan_mode`` bypasses the reset synchronizers. There are eight chains from
``scan_in[c]`` to ``scan_out[c]``. Chain 7 holds the ``clk_ring`` flops and chains 0 to 6 the ``clk_core`` flops. The
scan flops have only an inverted output, so the data invert at every stage. Chain lengths and polarity are read from
the stitched netlist.

Outline and pins
----------------

The bounding square is 337.50 um, and the notch is its north-east quarter. Signals use M1 to M7. M8 and M9 carry
power only.

=====================================  ============================================================  ====
interface                              edge                                                          pins
=====================================  ============================================================  ====
block-ack ingest (``ba_*``)            horizontal notch edge, east half (top of the south arm)       131
credit link (``agg_*``)                vertical notch edge, north half (east side of the west arm)   100
enqueue and release                    west edge, below the record banks                             324
time base, ring, clocks, resets, scan  south edge, west of the record banks                          162
=====================================  ============================================================  ====

The order of the pins that face the MAC engine is written from the final database with the other views, and copied into
the generated file ``doc/generated/mac_pin_order.csv``. The MAC engine must match that order on its own south and west edges.

We take the block as fed from the SoC's bumps on M9, 50 um apart per rail and interleaved. The block's own static drop
is held within 3 percent from those bumps. The SoC's drop above the bumps adds to it and is the SoC's own share.

Hand-off views
--------------

The Makefile builds these views for the routed database. The late kit update is not done: no view, ECO script or
configuration exists for it.

==============  ===========================================================================================
view            contents
==============  ===========================================================================================
GDS             full layout
LEF             abstract with the L outline, pins, and obstructions
Liberty         one per corner, SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V)
netlist         Verilog after routing, with the scan chains stitched
SPEF            extracted parasitics of the routed block
SDC             one per mode, ``func`` and ``shift``, each standing alone
==============  ===========================================================================================

The ring register map and the MAC engine pin order go with them. The macros have only a typical timing view, which
we derate by 10 percent at every corner, so Liberty figures on paths through a macro are estimates.
