# PROBE: DOES AN INCREMENTAL GLOBAL ROUTE KEEP THE GUIDES, AND THE ROUTER THE WIRES?
# On a routed database with no change: removes the fillers, runs an incremental global route with the ECO stage's
# layer adjustments, counts the nets whose guides changed, then runs the detailed router's first iteration. On
# route-11's routed database no guide changed, and the router had no violation at half of its first iteration (the
# probe was stopped there, at 28 GB with three threads). Run from the project's root on a routed database:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/detail_route/detail_route.odb STAGE_DIR=/tmp/probe \
#   openroad -no_init -no_splash -exit -threads 4 flow/probes/incremental_guides.tcl
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
proc guide_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set g {}
        foreach guide [$net getGuides] {
            set b [$guide getBox]
            lappend g "[[$guide getLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
        }
        dict set keys [$net getName] [lsort $g]
    }
    return $keys
}
set before [guide_keys $block]
puts "nets with guides before: [llength [lsearch -all -not [dict values $before] {}]]"
remove_fillers
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_iterations 2
set after [guide_keys $block]
set changed 0; set empty 0
dict for {name g} $after {
    if {$g eq {}} {incr empty}
    if {![dict exists $before $name] || [dict get $before $name] ne $g} {incr changed}
}
puts "PROBE nets with changed guides $changed, nets without guides after $empty, of [dict size $after]"
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 0 -verbose 1
