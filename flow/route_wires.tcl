set ::clock_tree_built 1
source flow/load.tcl

# FIRST ROUTER ITERATIONS
# The detailed router's first iterations route every net and take most of its time: route-3's first three took 2 h 14
# min of its 4 h 30 min to 44 violations, and route-4g's first two 88 minutes at ten threads. The first two form a
# stage of their own, whose database holds the wires, so that a session that ends during the later iterations keeps
# them: the detailed-routing stage starts from these wires. A router run on a routed database keeps its wires and
# works where violations are; on a small design of the platform a second run started at the first run's violations (13
# against 63 from no wires) and ended at none.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
    -droute_end_iter 1 -verbose 1

# REPORT
set report $::env(STAGE_DIR)/report.txt
set violations [regexp -all {violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
set handle [open $report w]
puts $handle "router violations after the first two iterations $violations"
close $handle
write_db $::env(STAGE_DIR)/route_wires.odb
