place-1: first global placement of the full design
==================================================

The RTL of commit 3e75679 went through synthesis (124,763 cells), the L floorplan (S = 331.56 um, 51.9 percent
starting utilization), macros, pins, the power grid, the scan swap and timing-driven global placement. Global
placement took 57 minutes on four threads, most of it in the two timing-driven passes, each of which repaired the
130,000 nets virtually.

Endpoint slack after global placement, grouped by register (``report_checks -format end`` on the placed database)::

    -404  16 u_record_store.bank_ce[]    from u_walk.act_word through the bank arbitration, BUFx24 across the arm
    -266  16 u_record_store.bank_we[]
    -242   4 u_selector.read_pointer[]
    -235 128 u_record_store.bank_addr[]
    -219 256 u_window.w1_retry[]         from u_window.w0_hit_result, the W1 bypass select
    -153   6 u_cam.a_index_q[]           from u_ingest.a_error through the CAM compare

The worst item, ``ring_out_valid`` at -3432 ps, was a constraint fault: the reset's ``set_max_delay`` of 1250 ps
also covered the reset's gating of the valid outputs, whose output delay of 4500 ps left a negative requirement.

The bank controls were computed in one cycle from the walk's word counter, the selector's pick and the release
unit's ready, and then driven across the arm to the odd banks. Commit 3b48978 registers the walk and selector
requests inside the record store before arbitration, keeps the walk's next word in its own register, queues
selector reads, gives each W1 bypass choice its own range decode and enables the CAM search from flops.

The run also showed that timing-driven global placement costs too much at this size, so the flow's global
placement became routability-driven only, and the placement stage does the real repair.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (3e75679, global placement)
     - place-3 (3b48978, placement with repair)
   * - WNS (ps)
     - -404
     - -169
   * - TNS (ns)
     - -223
     - -125
   * - global placement time
     - 57 min (4 threads)
     - 6 min (6 threads)
