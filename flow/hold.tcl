set ::clock_tree_built 1
source flow/load.tcl

# HOLD REPAIR AFTER THE TREE
# The port budgets follow the tree, so the SDC is read with propagated clocks before repair.
estimate_parasitics -placement

# Setup waits for global routing's parasitics. Hold is repaired here, so that the router has the hold buffers to
# route. The misses are the macros' 50 ps hold on their inputs and short paths between branches of the tree.
repair_timing -hold -hold_margin 10 -max_utilization 75
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report $::env(STAGE_DIR)/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
    > $::env(STAGE_DIR)/worst_hold.txt
write_db $::env(STAGE_DIR)/hold.odb
