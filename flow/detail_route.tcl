set ::clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
# The router starts from the wires of the route_wires stage (its first two iterations) and works where they break
# the rules. The layers are the signal range that flow/load.tcl sets (M2 to M7); the router's own layer options are
# gone. Route-3's router, in one run from no wires, went from 84,856 violations to 44 in 16 iterations (4 h 30 min at
# ten threads, beside other runs), held 44 for three iterations of ten minutes each, mostly on one thread, and
# reached 10 in its 23rd and 5 in its 33rd, both in "stubborn tiles" iterations; the iterations from the 23rd to the
# 35th took 35 minutes in all. The stage therefore stops after its 40th iteration and writes what is left to its
# report, and every fourth iteration writes its violations to a report of its own, so that where they lie can be read
# while it runs.
source flow/macro_nets.tcl
set block [ord::get_db_block]
set macro_nets [clear_macro_net_wires $block]
set retried [route_clearing_blocked_pins $block $::env(STAGE_DIR)/log.txt -output_drc $::env(STAGE_DIR)/drc.rpt \
    -output_maze $::env(STAGE_DIR)/maze.log -droute_end_iter 40 -drc_report_iter_step 4 -verbose 1]
# The routed database is written before anything else, so that a later step that stops does not cost the routing.
write_db $::env(STAGE_DIR)/routed.odb
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

source flow/fill.tcl
filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORT
set report $::env(STAGE_DIR)/report.txt
set violations [regexp -all {violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
set handle [open $report w]
puts $handle "macro nets routed again $macro_nets, nets cleared after a stop $retried"
puts $handle "router violations $violations"
close $handle
report_design_area >> $report
write_db $::env(STAGE_DIR)/detail_route.odb
