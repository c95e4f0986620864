set ::clock_tree_built 1
source flow/load.tcl

# GLOBAL ROUTE
# A quarter of each layer's tracks is kept back, as the kit's own setting does, for the detailed router's vias
# and pin access.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 10 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion_after_repair.rpt
check_placement -verbose

# REPORT
estimate_parasitics -global_routing
set report $::env(STAGE_DIR)/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
    > $::env(STAGE_DIR)/worst_hold.txt
write_db $::env(STAGE_DIR)/global_route.odb
