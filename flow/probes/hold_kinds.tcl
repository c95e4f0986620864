# PROBE: WHERE THE HOLD MISSES ARE
# Counts the endpoints whose hold slack is under the flow's 10 ps hold margin, the ones that the hold repair works
# on, by kind: scan inputs fed from a register on the same clock leaf net or on another one, data inputs fed from a
# register, and endpoints fed from an input port. Prints a count, the worst slack and a 10 ps histogram for each.
# Run from the project's root on a database from the tree stage on:
#   INPUT_DB=build/flow/balance/balance.odb FLOW_SDC=constraints/func.sdc openroad -exit flow/probes/hold_kinds.tcl
set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement
if {![llength [get_cells -quiet clkbuf_*]]} { error "no clock tree buffer (clkbuf_*) in this database: run the probe on one from the tree stage on" }

proc clock_net {pin} {
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} { error "no CLK pin on [get_full_name [$pin instance]]" }
    return [get_full_name [$clock_pin net]]
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10]
set counts {}
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    set from_port [get_property $start is_port]
    if {[get_property $end lib_pin_name] eq "SI"} {
        if {$from_port} {
            set kind "scan input from a port"
        } elseif {[clock_net $start] eq [clock_net $end]} {
            set kind "scan input, same leaf"
        } else {
            set kind "scan input, other leaf"
        }
    } elseif {$from_port} {
        set kind "from an input port"
    } elseif {[get_property $end lib_pin_name] eq "D"} {
        set kind "data input from a register"
    } else {
        set kind "other: macro and clock-gate inputs"
    }
    dict update counts $kind entry {
        dict incr entry count
        if {![dict exists $entry worst] || $slack < [dict get $entry worst]} { dict set entry worst $slack }
        dict incr entry [expr {int(floor($slack / 10.0)) * 10}]
    }
}
puts "hold endpoints under 10 ps: [llength $paths]"
dict for {kind entry} $counts {
    puts [format "%-28s %6d  worst %7.1f ps" $kind [dict get $entry count] [dict get $entry worst]]
    set bins {}
    foreach key [lsort -integer [lsearch -all -inline -regexp [dict keys $entry] {^-?[0-9]+$}]] {
        lappend bins "$key:[dict get $entry $key]"
    }
    puts "    slack bins (ps, lower edge:count) $bins"
}
if {![llength $paths]} { error "no hold path under 10 ps was found, so nothing was counted" }
