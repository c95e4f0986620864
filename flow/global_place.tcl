source flow/load.tcl

# SYNTHESIS BUFFERS
# ABC's buffering (buffer -c in the kit's speed script) splits each high-fanout net into a serial chain of buffers
# with ten loads apiece, placed without knowing where the loads are. Route-11's hold database held 11,589 of them in
# chains up to 18 deep, and its worst routed setup path (-192.3 ps at SS) ran through ten of them on the fan-out of
# u_window.w0_hit_write, with wires of about 200 um between them. They are taken out before placement, so that the
# placement stage's repair buffers those nets as trees from the cells' places.
remove_buffers

# GLOBAL PLACEMENT
# Cells fill about a third of the free rows, so the target density sets how tightly logic gathers at its
# macros and ports rather than whether it fits. Placement is not timing-driven: each timing-driven pass repaired the
# 127,000 nets virtually for about 25 minutes, and the placement stage repairs them for real.
global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPORT
estimate_parasitics -placement
set report $::env(STAGE_DIR)/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
write_db $::env(STAGE_DIR)/global_place.odb
