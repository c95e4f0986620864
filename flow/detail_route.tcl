set ::clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
# The layers are the signal range that flow/load.tcl sets (M2 to M7); the router's own layer options are gone.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

# FILL
# Only plain fillers go in after routing: a decap cell's own shapes can break spacing to the wires already there.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# REPORT
set report $::env(STAGE_DIR)/report.txt
set violations [regexp -all {violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
set handle [open $report w]
puts $handle "router violations $violations"
close $handle
report_design_area >> $report
write_db $::env(STAGE_DIR)/detail_route.odb
