source flow/load.tcl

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
