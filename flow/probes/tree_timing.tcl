# PROBE: TIMING AFTER THE TREE
# Prints the worst setup slack and its violators at the slow corner and the hold violators at the fast corner, on
# placement parasitics, for comparing tree stages before any repair. Run from the project's root:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/cts/cts.odb \
#   openroad -no_init -no_splash -exit -threads 6 flow/probes/tree_timing.tcl
set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement

proc violators {kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 -group_path_count 200000 \
        -endpoint_path_count 1]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list [llength $paths] $total]
}

set setup_worst [sta::worst_slack_cmd max]
lassign [violators max slow] setup_count setup_total
lassign [violators min fast] hold_count hold_total
set hold_worst [sta::worst_slack_cmd min]
# Path slack comes in the libraries' unit (ps), the worst slack in seconds.
puts [format "TIMING setup slow: worst %.1f ps, %d endpoints, total %.2f ns" \
    [expr {$setup_worst * 1e12}] $setup_count [expr {$setup_total / 1e3}]]
puts [format "TIMING hold fast: %d endpoints, total %.2f ns; worst hold over corners %.1f ps" \
    $hold_count [expr {$hold_total / 1e3}] [expr {$hold_worst * 1e12}]]
report_checks -path_delay max -format full_clock_expanded -digits 1
