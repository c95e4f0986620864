First synthesis and the lane count
==================================

We synthesized the full RTL of commit 3e75679 with ``flow/synth.tcl`` (slow-corner Liberty, Vt set LVT RVT SLVT, flops
kept to ``DFFHQN``) at each legal value of ``LANES``. The runs at 4 and 12 lanes used the same script with
``VERILOG_PARAMS="-G LANES=N"`` and the reset synchronizer of commit 3b48978 (kit flops with an asynchronous clear);
the run at 8 lanes is the flow's own (``runs/synth_first.txt``), with a synchronous-clear stand-in for the reset
synchronizer that differs by a few cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - standard cells
     - cell area (um2)
     - flops
     - clock gates
     - workload ``window_cycles``
   * - 4
     - 122,035
     - 15,456.3
     - 19,551
     - 696
     - 65.2
   * - 8
     - 124,763
     - 15,980.5
     - 20,724
     - 702
     - 32.18
   * - 12
     - 138,790
     - 17,418.5
     - 20,698
     - 704
     - 44.2

The ``window_cycles`` figures at 4 and 12 lanes come from bench builds with the parameter changed in a scratch copy,
on the same RTL.

The first synthesis lands at about 125,000 cells, not the 50,000 that the requirements estimate. The flops alone are
20,700, where the plan counted 11,900: the three walk contexts with their two-bit slot codes, the pointer table with
its read ports, the in-flight FIFO and the W1 and W2 vectors of 256 bits each account for most of the difference. The
specification's planned size in the locked limits is 100,000 cells, and the size check allows 1.5 times that.

Four lanes would come nearest 50,000 cells, but a full window then takes 64 cycles and the locked goal of 32.5 cycles
per window fails. Twelve lanes add 14,000 cells and, since a walk's words then alternate between the arms, need the
cross-arm word path of design-review finding DR-14; they are also slower in the workload, because the release port
takes eight handles a beat. We therefore keep ``LANES`` at 8, the smallest count that meets the throughput goal.
