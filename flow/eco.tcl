set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. The routed database is extracted in a
# session of its own (flow/extract.tcl gives the reason), and the result after the repair is extracted here only once
# the stage's database is written.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
set ::env(SPEF_OUT) $::env(STAGE_DIR)/before.spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >& $::env(STAGE_DIR)/extract.log
read_parasitics $::env(SPEF_OUT)
set report $::env(STAGE_DIR)/report.txt
close [open $report w]
proc slack_summary {report lines} {
    set handle [open $report a]
    puts $handle [join $lines \n]
    close $handle
    report_wns -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
}
slack_summary $report BEFORE

# SNAPSHOT
# A net is rerouted when its pins, or a cell on it, changed or moved.
proc net_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getName]
        }
        dict set keys [$net getName] [lsort $pins]
    }
    return $keys
}
set before [net_keys $block]
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

# REPAIR
# Slew and capacitance first: route-3's worst setup path at global routing (-178.7 ps) ran through a net with 437 ps
# of slew at its load, after the global-routing stage's own repair. Then setup on the worst fifth of the failing endpoints, and hold with the margin of the
# hold stage. Cells that the repair does not touch are locked, so that legalization moves only new and resized cells.
remove_fillers
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 20 -max_utilization 80
source flow/repair.tcl
source flow/mend.tcl
repair_hold_passes 10 80
lassign [mend_hold_endpoints BUFx2_ASAP7_75t_R 8 10 eco_hold] mended_endpoints mended_buffers
write_db $::env(STAGE_DIR)/repaired.odb

# A resized cell can overlap its neighbours, so only cells that kept their master are locked.
set locked {}
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set after [net_keys $block]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
# Route-8's incremental route ran the default 50 overflow iterations for about an hour, after which the detailed
# router reported 3,282,619 violations a third into its first iteration. Each iteration can rip up nets that keep
# their wires, so only two are run and the rest of the overflow is left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_iterations 2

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
slack_summary $report [list AFTER "hold endpoints mended by hand $mended_endpoints, with $mended_buffers buffers" \
    "rerouted nets $rerouted, macro nets routed again $macro_nets, nets cleared after a stop $retried" \
    "router violations $violations"]
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
    > $::env(STAGE_DIR)/worst_hold.txt
file rename -force $::env(STAGE_DIR)/filled.odb $::env(STAGE_DIR)/eco.odb
