set ::clock_tree_built 1
source flow/load.tcl
source flow/eco_summary.tcl
set block [ord::get_db_block]
read_parasitics $::env(SPEF_OUT)
set report $::env(STAGE_DIR)/report.txt
close [open $report w]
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

set handle [open $report a]
puts $handle "hold endpoints mended by hand $mended_endpoints, with $mended_buffers buffers"
puts $handle "rerouted nets $rerouted"
close $handle
write_db $::env(REPAIRED_DB)
