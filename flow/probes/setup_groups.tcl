# PROBE: FAILING SETUP ENDPOINTS BY REGISTER GROUP
# Counts the failing setup endpoints at the slow corner by register group (instance name with bit and array indices
# taken out), and prints for the worst path of each group its slack, the launch and capture clock arrivals and the
# data delay between them, on placement parasitics. Run from the project's root:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/hold/hold.odb CLOCKS=propagated \
#   openroad -no_init -no_splash -exit -threads 6 flow/probes/setup_groups.tcl
if {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
source flow/load.tcl
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 200000 \
    -endpoint_path_count 1]
set groups [dict create]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    regsub {/[^/]+$} $pin {} inst
    regsub -all {\\?\[[0-9]+\\?\]} $inst {[]} group
    regsub {\$_[A-Z0-9_]+_$} $group {} group
    set slack [get_property $path slack]
    set worst_path [list [get_full_name [get_property $path startpoint]] $pin \
        [get_property [lindex [get_property $path points] end] arrival]]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack $worst_path]
    }
    lassign [dict get $groups $group] count worst kept
    incr count
    if {$slack <= $worst} {
        set worst $slack
        set kept $worst_path
    }
    dict set groups $group [list $count $worst $kept]
}

# Slack and arrivals come in the libraries' unit (ps). The clock columns are the late arrival at the launch
# register's clock pin and the early one at the capture register's, and the data column the arrival at the endpoint.
proc clock_arrival {pin_name kind} {
    regsub {/[^/]+$} $pin_name {} inst
    set clock_pin [get_pins -quiet "$inst/CLK"]
    if {$clock_pin eq ""} {
        return 0.0
    }
    return [get_property $clock_pin $kind]
}

puts [format "SETUP slow: %d failing endpoints in %d groups" [llength $paths] [dict size $groups]]
puts [format "%8s %6s %8s %8s %8s  %s" slack count launch capture data "group (start of the worst path)"]
set rows {}
dict for {group entry} $groups {
    lassign $entry count worst kept
    lassign $kept start end arrival
    lappend rows [list $worst $count [clock_arrival $start arrival_max_rise] [clock_arrival $end arrival_min_rise] \
        $arrival $group $start]
}
foreach row [lsort -real -index 0 $rows] {
    puts [format "%8.1f %6d %8.1f %8.1f %8.1f  %s (%s)" {*}$row]
}
