Ring register map
=================

Every register is 32 bits wide at a byte address that is a multiple of four. Bits that a table does not name read as
zero and ignore writes. A write to a read-only register, or an access to an address not listed, is answered with status
2 and changes nothing. Registers from 0x100 up are in the core domain. While the core is in reset, and until four
``clk_ring`` cycles after it leaves reset (``RING_STATUS`` bit 0 shows it), an access to one of them is answered with
status 1 and changes nothing. A core reset returns them to their reset values.

Ring domain
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x42410001
     - block identifier (0x4241) and version (0x0001)
   * - 0x004
     - ``SCRATCH``
     - RW
     - 0
     - free for software; cleared by a ring reset only
   * - 0x008
     - ``RING_STATUS``
     - RO
     - 1
     - bit 0: core in reset (synchronized to ``clk_ring``)

Agreement commands (core domain)
--------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x100
     - ``CMD_STATION``
     - RW
     - 0
     - 10:0 station, 14:11 TID
   * - 0x104
     - ``CMD_PARAMS``
     - RW
     - 0
     - 8:0 window size (1 to 256), 12:9 retry limit, 22:13 lifetime in time-base units
   * - 0x108
     - ``CMD_SSN``
     - RW
     - 0
     - 11:0 starting sequence number of a set-up
   * - 0x10C
     - ``CMD``
     - RW
     - 0
     - write: 1:0 opcode (1 set-up, 2 set parameters, 3 tear-down; 0 does nothing), 13:8 agreement index. Read: 13:8
       index of the last command, 18:16 its result (0 done, 1 index not idle, 2 station and TID already in use,
       3 invalid window size, 4 index not active), 31 busy
   * - 0x110
     - ``AGR_SELECT``
     - RW
     - 0
     - 5:0 agreement index read by ``AGR_WINDOW`` and ``AGR_QUEUE``
   * - 0x114
     - ``AGR_WINDOW``
     - RO
     - 0
     - 11:0 window start, 23:12 next transmit, 25:24 state (0 idle, 1 active, 2 tearing down)
   * - 0x118
     - ``AGR_QUEUE``
     - RO
     - 0
     - 11:0 next sequence, 23:12 reclaim pointer
   * - 0x11C
     - ``CREDITS``
     - RO
     - 0
     - 4:0 credits free, 12:8 offers in flight

A command is executed when ``CMD`` is written with a nonzero opcode. It uses the values that ``CMD_STATION``,
``CMD_PARAMS`` and ``CMD_SSN`` hold at that moment. ``CMD`` reads busy from the write until the command's result is
set, which takes at most 16 ``clk_core`` cycles. A write to ``CMD`` while it is busy is answered with status 3 and is not
executed. A tear-down is done, and ``CMD`` no longer busy, once the agreement stops matching; its flush follows in the
background and ``AGR_WINDOW`` shows state 2 until it ends.

Counters (core domain)
----------------------

Each counter is 32 bits, read-only, wraps, and is cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - counts
   * - 0x120
     - ``ENQ_ACCEPTED``
     - enqueues accepted
   * - 0x124
     - ``ENQ_REFUSED_MISS``
     - enqueues refused for want of an agreement
   * - 0x128
     - ``ENQ_REFUSED_FULL``
     - enqueues refused because the agreement held 256 MPDUs
   * - 0x12C
     - ``BA_ACCEPTED``
     - block-acks applied
   * - 0x130
     - ``BA_MISSES``
     - block-acks with no agreement
   * - 0x134
     - ``BA_ERRORS``
     - block-acks discarded for a misplaced ``ba_last``
   * - 0x138
     - ``OFFERS``
     - offers made, retries included
   * - 0x13C
     - ``RETRY_OFFERS``
     - retry offers made
   * - 0x140
     - ``CREDIT_ERRORS``
     - credit pulses ignored
   * - 0x144
     - ``REL_ACKED``
     - handles released as acknowledged
   * - 0x148
     - ``REL_LIFETIME``
     - handles released past their lifetime
   * - 0x14C
     - ``REL_RETRY_LIMIT``
     - handles released at their retry limit
   * - 0x150
     - ``REL_FLUSHED``
     - handles released by a tear-down
   * - 0x154
     - ``SENT_ERRORS``
     - sent reports ignored: an idle agreement index, or more retries than are taken (merged reports count once)
