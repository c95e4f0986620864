set ::clock_tree_built 1
source flow/load.tcl

# SETUP AND HOLD REPAIR AFTER THE TREE
# The port budgets follow the tree, so the SDC is read with propagated clocks before repair.
estimate_parasitics -placement

# The tree builder clones a clock gate whose registers lie far apart and moves each copy to its registers, which leaves
# the enable net unbuffered over the new distance. Route-19's balance database had 33 slew violations, among them the
# enqueue lookup gate's enable at 737 ps, and its worst setup path (-350.4 ps) ran through it; a design repair first
# took the worst slack to -281.5 ps.
repair_design

# Setup is repaired first on the tree's real latencies (in run route-1 the worst slack fell from -171.8 ps before
# the tree to this stage), on the worst twentieth of the failing endpoints, which sets the worst slack in a fraction
# of the time of all of them. Hold is repaired here too, so that the router has the hold buffers to route. The misses
# are short paths between branches of the tree and the macros' 50 ps hold on their inputs, less the lead that the
# tree stage gives the macros' clocks.
repair_timing -setup -repair_tns 5 -max_utilization 75
source flow/repair.tcl
repair_hold_passes 10 75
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
