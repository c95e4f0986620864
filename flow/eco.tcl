# SESSIONS
# The routed database is extracted in a session of its own (flow/extract.tcl gives the reason), and the repair runs
# in a second one that ends before the router starts. With the repair in this session, route-15's ECO held 9.3 GB
# before routing (the SPEF of both corners, the resizer and the incremental global route), against 3.5 GB in the
# detailed-routing stage, and the router's first iteration took it past 28 GB at a sixth of its tiles. The router
# here reads the repaired database with its new guides, so the extracted parasitics are read again only once the
# stage's database is written.
set ::env(SPEF_OUT) $::env(STAGE_DIR)/before.spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >& $::env(STAGE_DIR)/extract.log
set ::env(REPAIRED_DB) $::env(STAGE_DIR)/guided.odb
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco_repair.tcl >& $::env(STAGE_DIR)/repair.log

set ::clock_tree_built 1
set ::env(INPUT_DB) $::env(REPAIRED_DB)
source flow/load.tcl
source flow/eco_summary.tcl
set block [ord::get_db_block]
set report $::env(STAGE_DIR)/report.txt

# ROUTE
# The detailed router leaves a net that has neither wires nor guides unrouted, and says nothing.
proc nets_without_route {block with_guides} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL" || ($with_guides && [llength [$net getGuides]] > 0)} continue
        lappend names [$net getName]
    }
    return $names
}
set missing [nets_without_route $block 1]
if {[llength $missing]} {
    error "[llength $missing] nets have neither wires nor guides, such as [lrange $missing 0 4]"
}
source flow/macro_nets.tcl
set macro_nets [clear_macro_net_wires $block]
set retried [route_clearing_blocked_pins $block $::env(STAGE_DIR)/log.txt -output_drc $::env(STAGE_DIR)/drc.rpt \
    -droute_end_iter 40 -verbose 1]
set missing [nets_without_route $block 0]
if {[llength $missing]} {
    error "[llength $missing] nets are left without wires, such as [lrange $missing 0 4]"
}

write_db $::env(STAGE_DIR)/routed.odb
source flow/fill.tcl
filler_placement $filler_cells
global_connect
check_placement -verbose

# The stage's database is written before the extraction; it takes the stage's name once the report is written.
write_db $::env(STAGE_DIR)/filled.odb

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/after.spef
read_parasitics $::env(STAGE_DIR)/after.spef
set violations [regexp -all {violation type} [read [open $::env(STAGE_DIR)/drc.rpt]]]
slack_summary $report [list AFTER "macro nets routed again $macro_nets, nets cleared after a stop $retried" \
    "router violations $violations"]
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
    > $::env(STAGE_DIR)/worst_hold.txt
file rename -force $::env(STAGE_DIR)/filled.odb $::env(STAGE_DIR)/eco.odb
