Plan
====

``baqm`` is the transmit block-ack and retry queue manager of one radio. It keeps 64 block-ack agreements, each with a
window of up to 256 outstanding MPDUs, and one 32-bit transmit record for every MPDU it holds. MPDUs come in from the
buffer manager, are offered to the aggregation builder against credits, and go back to the buffer manager once a
block-ack acknowledges them or once they pass their lifetime or retry limit. We build it as one flat level on ASAP7 at
800 MHz, with about 60,000 cells and 20 SRAM macros. A partition boundary would only add budgets and a second abstract
to the paths that cross the L, so we keep it flat.

The number of record lanes is the parameter ``LANES`` (8 planned, 4 and 12 legal). Each lane retires one record per
cycle, so at 8 lanes a full window of 256 MPDUs takes 32 cycles.

Units
-----

=============================================  ===========================================================================
module                                         job
=============================================  ===========================================================================
``baqm_ingest``, ``baqm_agreement_cam``        skid register, header decode, 64-entry flop CAM on station and TID (a second
                                               search port serves enqueue), funnel shift of each bitmap beat into a 256-bit
                                               vector in slot order
``baqm_window``                                op arbiter, the four window macros, two-cycle update with bypass, walk descriptors
``baqm_walk``, ``baqm_lane``                   walk sequencing and ``LANES`` lanes, release, retry and drop decisions
``baqm_record_store``                          sixteen record banks, bank arbitration, word locks, enqueue write merge, read crossbar
``baqm_release``                               eight slots a beat, late-release queue of 16, skid buffer on ``rel_*``
``baqm_selector``                              eligibility, round robin with retries first, credit counter, in-flight FIFO, offer register
``baqm_sent``                                  waiting sent report per agreement, merged with later ones, applied by a window op
``baqm_enqueue``                               lookup, sequence number, capacity check, record write
``baqm_pointer_table``                         window start, next transmit, next sequence and reclaim pointer per agreement, in flops
``baqm_ring_node``, ``baqm_regs``              ring node and register file on ``clk_ring``, commands to the core over a handshake
wrappers                                       ``baqm_sram_*``, ``baqm_clock_gate``, ``baqm_sync`` and ``baqm_reset_sync``, the
                                               only modules that instantiate kit cells or macros
=============================================  ===========================================================================

Memories
--------

Every macro is single port. The sizes are those of the kit's LEF files.

==============  =====================  =====  ============  ===========================================================
memory          macro                  count  size (um)     contents
==============  =====================  =====  ============  ===========================================================
record banks    ``fakeram_256x128``    16     16.72 x 84.0  four records a word
bitmaps         ``fakeram7_64x256``    2      33.25 x 46.8  one row per agreement, one bit per slot (completed, retry-pending)
window state    ``fakeram7_64x28``     2      14.63 x 6.0   window start word, parameter word (window size, retry limit, lifetime)
==============  =====================  =====  ============  ===========================================================

A record is a handle (18 bits), an enqueue time (10 bits) and a retry count (4 bits). The slot of sequence number n is
n mod 256, so a window never moves in memory. Slot s of agreement a lives in bank s[5:2], at address {a, s[7:6]}, in
field s[1:0]. Two consecutive words of one agreement therefore lie in an even and an odd bank, and the even banks
(``u_record_store.g_bank[b]`` with b even) feed lanes 0 to 3 while the odd banks feed lanes 4 to 7.

The bitmap of outstanding MPDUs is stored inverted, as completed slots of the sent range (window
start to next transmit). A sent slot is outstanding while its completed bit is clear, so offering a new MPDU needs no
bitmap write. The code with both bits set, which the first plan left unused, marks a taken retry: offered again and
not yet reported on the air. It counts as outstanding, the window start does not pass it, and the selector's search
for the first retry skips it. Above the highest SN on the air no slot is retry-pending or a taken retry, so there the
same code marks a skipped MPDU (see below). The window unit clears the completed bits that the window start passes, which leaves a slot clean when
the sequence space comes round to it again. No word is read as valid before it is written after reset, because setting
up an agreement writes both of its state words and clears both of its bitmap rows.

Pipeline
--------

Ingest registers the header, searches the CAM in the next cycle and then reads the agreement's window start from the
pointer table. Each bitmap beat is rotated by the starting sequence number mod 256 and merged into a 256-bit vector in
slot order. Only bits whose sequence number falls within the 256 numbers from that window start are kept. The last
beat hands the vector, the agreement, the window start it used and the failure mask to the window unit. The failure
mask is the part of the window that the bitmap covers, less the acknowledged slots. The covered numbers and the
window are arcs of at most 1024 and 256 of the 4096 numbers, so they meet in one piece. Its bounds are registered a
cycle after the header, and the cycle that loads the op has only the range decode.

The state words hold, beside the window start, the highest SN on the air (modulo 1024) and the number of retry offers
not yet reported on the air (nine bits, the start word's spare bits and three of the parameter word's). The retry-taken
op adds one to the count. A sent report waits in ``baqm_sent`` for a window op of its own, which lowers the count,
raises the highest SN on the air when the report's lies further into the window, and returns the taken retries to plain
outstanding when the count reaches zero. Every op pulls a highest SN that the window start has passed to the start less
one, so it stays within 257 of the window start and ten bits compare it with a report. The walk descriptor carries where
the slots beyond the highest SN on the air begin, and a lane treats a failure code there as a lifetime check, so the
limit costs W1 nothing.

``baqm_sent`` holds one entry per agreement (pending bit, highest SN and retries, 21 bits), and a report for an
agreement whose entry is pending merges into it: the retries add, saturating at 511, and the highest SN is the later of
the two modulo 4096. A queue in arrival order would fill during a burst of 64 reports, one for each agreement of a PPDU,
while retry-taken ops hold the arbiter, and a lost report leaves MPDUs uncharged and taken retries exempt for good. The
arbiter takes a pending entry round robin from a registered pick. The grant copies the entry into a register, which
follows the op to W1, and clears its pending bit, so a report arriving after the grant starts a fresh entry and none is
applied twice. The table costs about 1,400 flops, and a synthesis of ``baqm_sent`` alone gives about 7,800 cells
against 900 for the queue.

The window unit runs one op every two cycles. Op kinds in order of priority are retry taken, sent report, lane result,
late release, block-ack, configuration (set-up, tear-down, flush and parameters from the ring), lifetime and skip. Retry-taken
ops go first because a report counts the retry that they record, and reports go next so that a block-ack is applied
after every report that came before it; both are rare next to the ops of a walk. Macro reads are taken on even edges and
writes on odd edges.

=====  ===================================================================================================
stage  work
=====  ===================================================================================================
WA     macro addresses from flops for both bitmaps and both state words, read taken at edge e (even)
W0     macro data registered at e + 1
W1     bypass, masks and classification of every slot, registered at e + 2
W2     first-outstanding search from the window start, slide, write data into the W2 result register at e + 3,
       pointer table and selector update, walk descriptor
WR     write register loaded at e + 4, which drives the macro write inputs, so the write is taken at e + 5 (odd)
=====  ===================================================================================================

W1 and W2 are the two cycles from registered SRAM data to write-back and bypass. An op two cycles behind one on the
same agreement takes the W2 result register in its W1. An op four cycles behind takes the write register, because its
read at e + 4 came before the write at e + 5. An op six cycles behind reads the written row.

A walk reads ``LANES``/4 consecutive words a cycle from the even word at or below the window start, up to the word
of the last held slot (next sequence less one). There are three walk contexts: one draining its last words through
the lanes, one running and one queued. A lane releases acknowledged MPDUs, drops those past lifetime or retry limit,
and for a failure within its limits raises the retry count and writes the word back. One lane-result op at the end of
the walk sets the completed bits of dropped slots and the retry-pending bits of retried slots, and slides the window.

The enqueue time is 10 bits, so the age of an MPDU that waits unsent, or in flight, for more than 1024 ticks would
wrap round to young (DR-20). The codes cover only the sent range, and the walk descriptor carries where the unsent
slots begin, so that a lane can tell them by position. A lane that finds an unsent or in-flight MPDU past its
lifetime cannot release it. It writes the enqueue time back as the time base less the lifetime less one, so that the
age is one past the lifetime, and the selector or a later check then treats it as expired. These write-backs share
the path of the retry counts, so a walk that may write one, because it holds unsent or in-flight slots, marks every
group as a possible write-back for the bank conflict check. That flag is per walk and stays off the path from the
codes to the bank conflict.

Checks of one agreement run one at a time. A block-ack, lifetime or flush op for an agreement waits in the arbiter
while that agreement still has a walk, so a check never meets a slot that an earlier check has not finished with.
This replaces the busy masks and late-acknowledge vectors of the first plan (design-review finding DR-16). Back-to-back
block-acks for one agreement then leave a gap of about 15 cycles a window, while block-acks spread over several
agreements keep the lanes full.

An MPDU acknowledged while its offer is in flight stays outstanding, so the window start waits for it. The lane flags
its in-flight entry, and when the credit returns a late-release op releases it and completes its slot. If the credit
has returned before the lane reaches the slot, the lane releases it itself. A late release waits for the port in a
queue of 16 in ``baqm_release``. Each flag keeps an entry of that queue. A group of lanes waits, as it does for the
port, while it may flag more entries than are free. The wait is decided a cycle ahead into a flop, so the walk's
advance does not pass through the count. Flagged entries and queued releases together never exceed the FIFO's 16, so
the group waits only while the port holds queued releases, and at most a cycle longer. An acknowledged entry at the
head of the in-flight FIFO therefore always finds room, and a held port stalls the checks but never the offers,
however many late releases wait.

A flag wins over a void entry. When a check flags an entry that the selector has voided as expired, the MPDU leaves
by the late release with reason *acknowledged*, and the slot is completed by the late-release op. If the flag lands
on the edge that grants the entry's skip op, the selector asks the late-release op as well and pops the entry once
that op lands.

Lifetime ops age, in turn, the agreements with a lifetime below 1023 that hold MPDUs and have had no block-ack in
the last 1024 cycles, and never one with a block-ack waiting at ingest. They give every outstanding slot a lifetime
code, retry-pending ones included, as the specification's rule 4 asks. A new MPDU that the selector skips as expired
stays in the sent range until the agreement's next check, which releases it with reason *lifetime* whatever its age.
Before its void entry leaves the FIFO, the selector sends a skip op, granted last of all ops, which marks the slot
with both bits. The op carries the SN's upper bits and marks nothing once the slot holds another MPDU, has been
released, or lies at or below the highest SN on the air. Beyond the highest SN on the air the lanes treat a failure
code as a lifetime check, so W2 gives the failure code there to the marked slots and the lifetime code to every other
slot with either code, and a lane releases a slot with the failure code beyond the highest SN on the air. An
agreement that holds a mark is aged in turn whatever its lifetime. A report that raises the highest SN on the air
past a mark clears it in W2, so the MPDU is then one on the air like any other, and the report that brings the retry
count to zero clears the taken retries up to its highest SN.

The selector keeps per agreement the first retry-pending slot, the pointers and a retry-in-flight bit. Every offer
enters the in-flight FIFO (agreement and slot, as deep as the credit count, at most 16), and ``agg_credit`` pops it in
order.

From the last bitmap beat to the updated window at the selector we count three cycles of ingest, one of arbitration,
four through WA to W2 and one into the pointer table. That is 9 cycles against the specification's 12. The pointer
table takes the new window start straight from W2. The selector's pick, its record read and the offer register add
the rest, and the testbench measures 16 cycles from the last bitmap beat to the first offer that the moved window
allows, which is the specification's bound.

Placement added register stages where latency allowed:

- Walk and selector requests are registered inside the record store before they claim a bank, and selector reads
  wait in a two-entry queue, so a walk word reaches the lanes one cycle later and a record read for an offer takes
  one cycle more.
- The window unit's retry-table writes are registered on arrival in the selector, so a retry offer of an agreement
  waits one more cycle after each of its ops.
- The reclaim pointer is written from a register one cycle after the window start, so enqueue room grows a cycle
  later.
- One-hot copies of the selector's pick and of the walk's bank select drive the wide multiplexers, and the ingest
  skid select is copied per byte.
- The valid and ready outputs are gated by their own copy of the reset synchronizer's last stage.

Hazards
-------

================================================  =====================================================================
case                                              resolution
================================================  =====================================================================
a macro read and write on one edge                reads on even edges, writes on odd edges through the write register
ops on one agreement two and four cycles apart    W1 bypass from the W2 result register and from the write register
ingest used a window start that an op then moves  the vector carries the start it used, and W1 clears the slots between
                                                  that start and the current one
enqueue reuses a slot not yet read by a walk      capacity counts from the reclaim pointer (the window start as of the last
                                                  finished walk), and a full agreement refuses the MPDU
a block-ack meets slots still in the lanes        checks of one agreement run one at a time, so the op waits in the
                                                  arbiter until the agreement's walk has finished (DR-16, DR-18)
a covered slot sent after the answered PPDU       only slots up to the highest SN that the builder has reported on the
                                                  air are charged a failure (DR-21)
a retry-pending slot covered again                not charged again
a taken retry covered by an earlier PPDU's        not charged while the agreement has a retry offer not yet reported
block-ack                                         on the air; the report that counts the last one returns it to
                                                  plain outstanding (DR-22)
an MPDU unsent or in flight for over 1024 ticks   every check reads it, and one past its lifetime gets its enqueue
                                                  time written back to one past the lifetime (DR-20)
two retry offers of one MPDU                      the retry-in-flight bit allows one retry offer per agreement until its
                                                  retry-taken op lands
a drop or release of an MPDU still offered        in-flight slots are left out of failure and lifetime checks, and an
                                                  acknowledgement of one is released by a late-release op when its credit returns
two read-modify-writes of one record word         the record store locks a word from its read to its write
an offer of a record still in the merge buffer    next sequence moves only after the record write is done
a retry offer of an MPDU the lanes may drop       retry-pending is set only by a lane result, after the check, and no
                                                  retry of an agreement is picked while it has a walk or an op in WA
                                                  to WR (DR-19)
tear-down with MPDUs outstanding                  the CAM entry is cleared and offers stop, and the flush op runs once the
                                                  walks have finished and the credits have returned. The index takes no
                                                  set-up until the flush walk has finished
enqueue with no agreement                         released at once with reason refused, and counted
core reset alone with credits outstanding         the counter resets to zero, and ``agg_flush`` makes the builder drop its
                                                  pending offers and grant again
================================================  =====================================================================

Decided by the models
---------------------

Two Murphi models check the block's ordering and replay rules: a message model of the buffer manager, block, receive
MAC and aggregation builder, and a cycle-by-cycle model of the window pipeline. Their sizes, run times, what they leave
out and each counterexample are in the model-checking findings. The rules that the counterexamples decided are part
of this specification:

- An in-flight entry acknowledged by a block-ack keeps its credit and stays in the in-flight FIFO until its late
  release has completed the slot.
- The selector offers no retry of an agreement while a check of that agreement is queued or running, or while one of
  its ops is in W1 or W2.
- Every op that completes a slot clears its retry-pending bit, and the slide clears both bits of every slot it passes.
- The retry-taken op must not change the bits of a later MPDU in the same slot. The message model gives the op the
  sequence number for that. The RTL works by slot, which the revised window pipeline model shows safe once the
  retry-taken op goes ahead of block-acks. Since DR-22 the op marks the slot taken instead of clearing its
  retry-pending bit, and both models now do the same.
- Each walk descriptor carries the window start that its own op left, and the reclaim pointer moves to it when the
  check finishes.
- A lane result sets completed bits only for its own drops, never for a slot that its walk released as acknowledged.
- No offer is made before the grant burst after a core reset has ended.
- A credit pulse in the cycle in which W1 flags its entry pops the entry with the new flag.
- The arbiter holds block-ack and lifetime ops while the walk contexts are full.
- A retry-taken op goes ahead of block-acks. The revised window pipeline model, which runs checks of one agreement one
  at a time (DR-16), found that a retry-taken op waiting behind a block-ack of the same agreement let the block-ack
  read the retry-pending bit of an MPDU whose retry had already returned, so its failure was not charged. Since DR-22
  the retry-taken op also goes ahead of lane results and late releases, and sent reports come second. Both models have
  this order. A retry of an agreement is picked only while it has no walk, so a retry-taken op meets a lane result or
  a late release of its agreement only for a retry picked in the cycle its check was granted, which that check treats
  as in flight; either order then leaves the same bits.
- A retry counts as taken from its retry-taken op, not from its pick. A sent report applied in between counts only the
  retries recorded before it (interface specification, Sent reports).
- The host sets an agreement index up again only after the builder has sent or dropped every offer of the old
  agreement and reported it (integration notes, Aggregation builder). A late report of the old agreement would
  otherwise be applied to the new one.

The message model still describes acknowledgements of busy slots with the first plan's late-acknowledge vectors; the
findings say what that leaves out.

Clocks, resets and crossings
----------------------------

``clk_core`` (1250 ps) clocks everything but the ring node and the register file, which run on ``clk_ring``
(10000 ps). The two clocks are asynchronous. In the ``shift`` mode both run at 10000 ps.

Each reset is synchronized in its own domain by ``baqm_reset_sync``, three plain kit flops (``DFFHQNx1``) without
asynchronous set or clear, so both its assertion and its release reach the domain on the third clock edge. The logic
behind it uses the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The valid
and ready outputs of a domain are gated by a copy of the synchronizer's last stage, so they fall on the same edge as
the logic enters reset, and no port accepts a transfer while the logic behind it is in reset. ``agg_credit`` is
ignored and ``agg_flush`` is high over the same time. Every change of these outputs is launched by a clock edge and
meets its port budget. An asynchronous assertion would reach the MAC engine and the buffer manager at any time, inside
their setup window, where one of their registers could go metastable or two of them could disagree on whether a
transfer took place. The ring keeps a copy of the core reset in ``baqm_reset_stretch``, two kit flops
(``DFFASRHQNx1``) that the core's synchronized reset presets and clears at once and that release on the second ring
edge after it. A core reset shorter than a ring period therefore still reaches the ring, and only a synchronizer reads
the copy. ``scan_mode`` bypasses the synchronizers and the copy.

A core reset alone clears the CAM, the pointers, the credit counter and the counters. The ring keeps running and
answers an access to a core register with status 1. A ring reset alone leaves traffic running.

====================================  ===============  ===============================================================
crossing                              direction        scheme
====================================  ===============  ===============================================================
``rst_core_n``, ``rst_ring_n``        pin to domain    ``baqm_reset_sync``
command (address, data, write)        ring to core     four-phase handshake, request through ``baqm_sync``, data held until acknowledge
response (read data, status)          core to ring     acknowledge through ``baqm_sync``, data held until the request falls
core in reset                         core to ring     ``baqm_reset_stretch``, then ``baqm_sync``, read as ``RING_STATUS`` bit 0 and as status 1
ring's view of the core reset         ring to core     ``baqm_sync``, which arms the core side after a core reset
====================================  ===============  ===============================================================

The data of the handshake are stable for at least two receiving cycles before the synchronized request or acknowledge
arrives. Their paths carry the specification's 1.25 ns maximum delay, which keeps skew well inside that.

Two cases need care at the crossing:

- The ring side's command register has no reset. A ring reset then drops only the request, and the core executes the
  whole command or none of it.
- After its own reset the core side takes a request only once the ring's view of the core reset has risen and fallen
  again, and the request has been seen low after that. An earlier request is acknowledged with status 1 and not
  executed. The ring learns of a short core reset some ring cycles late and can raise a request for an access that it
  took before the reset, which would otherwise run after the reset on the cleared registers.

The clock tree is built from the south edge. Clock gates (``ICGx*`` behind ``baqm_clock_gate``, test enable on
``scan_en``) cover every register group of 16 bits or more with one enable. The macros hang on the register tree, so
that their clock arrives with the flops around the W0 and WR registers.

Scan
----

Flops are mapped to plain D flops in synthesis and swapped to ``SDFH`` cells by an OpenDB script after floorplan. They
are stitched by location after global placement into eight chains. Chain 7 holds the ``clk_ring`` flops and chains 0
to 6 share the rest evenly, so no chain changes clock. No chain ends on the first stage of a synchronizer. The
``SDFH`` cells have only an inverted output, so the data invert at every stage of a chain.

Floorplan
---------

The outline is an L. Its bounding square has side S, and the MAC engine holds the north-east quarter. We take the
origin at the south-west corner. The L is drawn as a polygon die and core.

S follows from the starting utilization of 52 percent over the L. The cell area is an estimate until the first
synthesis.

=================================  ==================================
macros, 16 x 1,404.48 um2          22,471.68 um2
macros, 2 x 1,556.10 um2           3,112.20 um2
macros, 2 x 87.78 um2              175.56 um2
cells (estimate)                   7,500 um2
total placed area                  33,259.44 um2
L area at 52 percent               63,960 um2
S = sqrt(63,960 / 0.75)            292.0 um
S, rounded to two rows (0.54 um)   291.6 um
L area (0.75 x 291.6\ :sup:`2`)    63,772.92 um2
utilization                        52.2 percent
=================================  ==================================

At 291.6 um the notch is 145.8 um square and every edge lies on the row grid (0.27 um) and the site grid (0.054 um).

The first synthesis gave 16,395 um2 of cells instead of 7,500, so the flow sizes S from the synthesized area at the
same 52 percent. With the sent-report table and the age hold of the design review (DR-17 to DR-22) the cells grew to
17,751 um2, and S with them.

=================================  ===================  ===================  ===================
figure                             RTL of 2f58af8       RTL of f2fb72b       RTL of 0ccfc7b
=================================  ===================  ===================  ===================
cells after synthesis              16,394.8 um2         17,750.7 um2         17,786.7 um2
macros                             25,759.4 um2         25,759.4 um2         25,759.4 um2
S                                  332.10 um            336.96 um            337.50 um
bounding square (S\ :sup:`2`)      110,290.4 um2        113,542.0 um2        113,906.3 um2
die area (the L)                   82,717.8 um2         85,156.5 um2         85,429.7 um2
core area                          81,287.8 um2         83,705.5 um2         83,976.4 um2
starting utilization               51.86 percent        51.98 percent        51.86 percent
=================================  ===================  ===================  ===================

The figures come from the floorplan stages of runs route-1, place-6 and route-3. The frozen RTL (0ccfc7b) writes the
sent-report table's entries as registers of their own, which synthesis maps to 469 more cells (36 um2).
Taps add about 165 um2 (one ``TAPCELL_ASAP7_75t_R`` every 25 um of the 140,800 um of rows), which the sign-off count
of utilization includes. The cells fill only about 20 percent of the area beside the macros, so wiring at the macro
pins sets the channels, not cell area.

Bank channels
~~~~~~~~~~~~~

Every macro has all its signal pins on its west edge (in R0), on M4. For a bank that is a long edge, with 267 pins
along 84 um. Banks stand R0 or MY only, and two banks whose pin edges face each other share one channel.

- A shared channel carries along its length about 280 wires: the word selected from its two banks (128), the arm's
  registered write bus (128), and the addresses and enables of both banks.
- M3, M5 and M7 give 64 vertical tracks per um. We count 40, 70 and 80 percent of them as free of cell pins and power
  straps, which leaves 38 tracks per um, so the wires need 7.3 um.
- The platform's 2 um macro halo on each side brings that to 11.3 um, and we take 12 um.
- The cells that belong in the channel fit in it. The crossbar and bank interface (the record store's 12,000 cells,
  about 1,500 um2, so about 190 um2 a channel) and the hold buffers on the macro inputs (about 5 per input, 276 inputs a
  channel, about 120 um2) need 7.1 um at 52 percent over 84 um.

Traffic that runs further than a channel goes over the banks on M5 to M7, which the bank LEF leaves free.

A pair of banks facing each other across a channel is 2 x 16.72 + 12 = 45.44 um wide. Four banks in a row are two such
pairs standing back to back, 90.88 um, and eight banks in a row are 181.76 um.

Arm widths
~~~~~~~~~~

Each arm is S/2 = 145.8 um wide. A row of eight banks needs 181.76 um, so it does not fit in an arm alone. Widening the
arms to 181.76 um would make S 363.5 um and the utilization 33.6 percent. Both bank groups therefore reach into the
corner square, which otherwise holds only the window unit.

============================  ================================  ================================================================
region                        box (um)                          contents
============================  ================================  ================================================================
even banks, two rows of four  x 0 to 90.88, y 123.6 to 291.6    flush with the west and north edges, 22.2 um into the corner
                                                                square. Lanes 0 to 3 and their half of the crossbar in the two
                                                                channels
selector strip                x 90.88 to 145.8, y 145.8 to      selector and in-flight FIFO beside the vertical notch edge,
                              291.6                             pointer tables toward the corner
odd banks, one row of eight   x 109.84 to 291.6, y 0 to 84      flush with the south and east edges, 36.0 um into the corner
                                                                square. Lanes 4 to 7 and their half of the crossbar in the
                                                                four channels
odd lane band                 x 109.84 to 291.6, y 84 to 99     lanes 4 to 7 and the rest of their crossbar
window unit                   x 100.8 to 203.25, y 99 to 145.8  the two bitmap macros either side of the inner corner, pins
                                                                facing the window logic between them (x 134.05 to 170.0),
                                                                and the two state macros beside them
ingest band                   x 203.25 to 291.6, y 99 to 145.8  ingest and CAM below the horizontal notch edge where ``ba_*`` enter
even lane band                x 0 to 100.8, y 99 to 123.6       lanes 0 to 3 and the rest of their crossbar
west edge                     x 0 to 40, y 20 to 99             enqueue and release
south edge                    x 0 to 109.84, y 0 to 20          ring node and registers, time base registers, reset
                                                                synchronizers, scan ports
============================  ================================  ================================================================

The flow departs from this table in one place. Route-2's global routing overflowed over the retry bitmap, where M6 is
the only horizontal layer left above a macro and the wiring between the window unit and ingest crossed it (run
route-2). The retry bitmap therefore stands flush with the east edge of the south arm, pins facing west into the
ingest band, and the window unit has the room east of the completed bitmap to itself. The bitmap's paths had 682 ps
(inputs) and 826 ps (outputs) of setup slack at the slow corner in run route-1, which pays for the longer wires.

Every bus that crosses from one arm to the other gets a register stage at the arm boundary. Lanes 4 to 7 send their
release slots west through such a stage. The split of the crossbar by arm holds at 8 lanes. At 4 or 12 lanes a walk's
words alternate between the arms, and a cross-arm word path with its own register stage is then needed.

Power grid
----------

The cells' M1 and M2 rails run horizontally. Thin vertical M5 straps (0.12 um at 5.4 um per rail) collect them and
cross the macros' horizontal M4 supply pins. Horizontal M8 straps at 25.2 um per rail, 12.6 um over the two bank
groups, and vertical M9 straps at 8.4 um per rail carry the current. All are 1.6 um wide. M8 joins M5 by via stacks
at their crossings, with the cut pitches from the sign-off tool's ASAP7 notes (0.078 um between M6 and M7, 0.114 um
between M8 and M9).

- Each M5 strap meets each M8 strap in a stack that cuts the M6 tracks under it, and M6 is the only horizontal signal
  layer over the macros. The stacks therefore hold two rows of cuts (eight over the window-state macros), and M5 stands
  at 2.5 times the kit's 2.16 um.
- M9 carries no signals, so it is three times denser than M8. Two M9 straps of a rail then lie under most bumps.

We take the block as fed from the SoC's bumps on M9, 50 um apart per rail and interleaved, given to sign-off as
``power.sources`` with points on every strap under a 16 um bump. The block is one level, so the whole 3 percent is its
own, counted from those points.

=========================  =====  ===========  =========
source                     count  each (mW)    total (mW)
=========================  =====  ===========  =========
``fakeram_256x128``        16     3.0          48.0
``fakeram7_64x256``        2      2.0          4.0
``fakeram7_64x28``         2      0.5          1.0
logic (estimate)                               30
total                                          83
=========================  =====  ===========  =========

Sign-off's power check read 117 mW on route-13's routed layout, so the logic draws about 64 mW. Drops are quoted
against the ir check's typical supply of 0.7 V, where 3 percent is 21 mV and our sizing target of 2.5 percent is
17.5 mV. Currents are taken at 0.63 V, 11 percent above the current at 0.7 V for the same power.

- The block draws 117 mW over the die's 85,430 um2, which is 186 mA per rail and 2.18 uA/um2 at 0.63 V.
- A bank draws 3.0 mW over 1,404 um2, which is 3.39 uA/um2.

Fed over every strap, sign-off's ir check read 15 mV (2.15 percent) at the window macros, 8.1 mV over the odd bank row
and 7.6 mV over the even one on route-13's layout. Feeding from the bumps adds the spread over the M8 and M9 mesh.
We take a disc of a bump's area (R = 50/sqrt(pi) = 28.2 um) fed over radius a, with uniform load J and sheet
resistance Rs. The drop is Rs J / 2 x (R\ :sup:`2` ln(R/a) - (R\ :sup:`2` - a\ :sup:`2`)/2). M8 and M9 have
0.4 ohm a square in sign-off, so 1.6 um straps at pitch p act as 0.4 p / 1.6 ohm a square in their own direction, and
the mesh as the geometric mean of its two directions. Three points on each of two straps under a bump act as a disc
of about 6 um.

==========================================  ===========  ===========  ============  ===============
region and mesh                             Rs (ohm/sq)  every strap  bump spread   worst, of 0.7 V
==========================================  ===========  ===========  ============  ===============
window macros, M8 25.2 um, M9 8.4 um        3.6          15.0 mV      3.4 mV        2.6 percent
bank rows, M8 12.6 um, M9 8.4 um            2.6          8.1 mV       3.7 mV        1.7 percent
window macros, M8 and M9 25.2 um, a = 3.5   6.3          15.0 mV      8.7 mV        3.4 percent
==========================================  ===========  ===========  ============  ===============

With M9 at the M8 pitch, one strap lies under a bump and the drop at the window macros would exceed the limit, which is
why M9 is denser. The ir check decides, and we report the drop over each bank group from its maps.

Timing plan
-----------

Port budgets count from the mean clock arrival at the port registers. The drivers are ``BUFx2_ASAP7_75t_L`` and the
loads 5 fF.

================================  ==========  ==========  ===================================
ports                             clock       budget      left inside after setup uncertainty
================================  ==========  ==========  ===================================
``ba_*``, ``agg_*``               clk_core    450 ps      760 ps
``enq_*``, ``rel_*``              clk_core    650 ps      560 ps
``time_base``                     clk_core    600 ps in   610 ps
``ring_*``                        clk_ring    4.5 ns      5.2 ns
``scan_*`` (shift)                both        5.0 ns      4.7 ns
================================  ==========  ==========  ===================================

Inputs and outputs are registered at the port with one flop between the pin and any logic. ``rel_ready`` is the
exception. It drives only the load enables of the release output register and its skid entry (514 flops), because a
ready seen one cycle late would halve the release rate. After setup and OCV about 500 ps remain for that fan-out.

The macros have only a typical view, so they carry a 10 percent derate, and their 218 ps clock-to-output becomes
240 ps. Macro inputs come from flops (the record write data from one registered bus per arm), and macro outputs reach
a flop in the same cycle through at most the crossbar's selection. Flops and the clock tree are LVT, SLVT goes where
paths need it (at most 35 percent of cells), and RVT where leakage recovery allows.

=============================================  ======================================================================
long path                                      stage
=============================================  ======================================================================
first-outstanding search over 256 bits         W2 alone, from the vector that W1 registers
W1 bypass select                               W1, ahead of the masks, from macro data, W2 result register or write register
CAM search, 64 entries of 15 bits, two ports   its own ingest cycle, between the header register and the match register
bank to lane through the crossbar              macro output (240 ps), a 2:1 select in the channel and a 4:1 select
                                               along the group, at most 180 um of wire
cross-arm buses                                a register stage at the arm boundary, so no cycle carries more than about
                                               150 um of wire and its logic. They are the release slots of lanes 4 to 7,
                                               the odd write bus, walk descriptors, and the window unit to ingest and
                                               selector
=============================================  ======================================================================

Placed timing at the slow corner, with scan, clock gates, OCV and uncertainty, must be within 5 percent of the period
(62.5 ps) before routing is tried. Hold uses 8 ps of uncertainty and is checked at the fast corner too.

Sizes and margins
-----------------

======================================  ====================  =====================================
item                                    value                 margin or source
======================================  ====================  =====================================
S and notch                             336.96 um, 168.48 um  51.98 percent after synthesis
shared bank channel                     12 um                 7.3 um of wires, 2 x 2 um halo
even bank group                         90.88 x 168 um        54.9 um left for the selector
odd bank row                            181.76 x 84 um        61.8 um left above it in the south arm
M8 pitch per rail                       25.2 um, 12.6 over    two rows of cuts in the M5 to M8 stacks
                                        banks
M9 pitch per rail                       8.4 um                worst estimate 2.6 against 3 percent
update to selector                      9 cycles              3 cycles inside the 12 allowed
full window at 8 lanes                  32 cycles             32.5 allowed on average
macro clock-to-output, derated          240 ps                10 percent on 218 ps
``rel_ready`` fan-out                   about 500 ps          560 ps left by the 650 ps budget
======================================  ====================  =====================================

First synthesis
---------------

Until the first synthesis we hold the following estimate. S is fixed from its area and enters the limits as a die
area goal at RTL freeze. Each group of four lanes moves the count by about 3,500 cells. At 12 lanes the walk also
packs the releasing slots of its three word groups into beats of eight, and synthesis gives 155,532 cells and
19,936.6 um2 against 136,787 and 17,780.5 um2 at 8 lanes (RTL of commit fd80fb2).

==============================================  ====================
unit                                            cells (estimate)
==============================================  ====================
CAM with two search ports                       4,000
ingest                                          4,500
window unit with bypass and write registers     15,000
walk queue, late-acknowledge vectors, lanes     7,000
record store with crossbar                      12,000
pointer tables                                  6,000
selector with in-flight FIFO                    6,500
enqueue, release, ring and registers            5,000
total, 8 lanes, before repair                   60,000 (7,500 um2)
==============================================  ====================

The flops that the units need already come to about 11,900, which is why we hold 7,500 um2 rather than 6,000.
