# PROBE: CLOCK GATE SUBTREES
# Prints, for every clk_core clock gate and for the ungated tree, the count of its flops and their least, mean and
# greatest late clock arrival at the slow corner, with the arrival at the gate's clock pin, the gate's own delay, the
# tree buffers above the gate (delay buffers among them) and its subtree (buffer levels, buffers, gate fanout and the
# gate's distance from its flops' centre). GATES names the gates that get their subtree printed level by level.
# Placement parasitics unless SPEF is given. Run from the project's root on a stage after the tree:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/cts/cts.odb GATES="u_window.u_w0_gate u_window.u_w1_gate" \
#   openroad -no_init -no_splash -exit -threads 6 flow/probes/gate_trees.tcl
set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }

proc late {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return 0.0 }
    return [get_property $pin arrival_max_rise]
}

# GATE OF EACH LEAF NET
set gate_cache [dict create]
proc gate_of {net} {
    global gate_cache
    set start [$net getName]
    if {[dict exists $gate_cache $start]} { return [dict get $gate_cache $start] }
    while {1} {
        set inst [driver_of $net]
        if {$inst eq ""} { set gate "root:[$net getName]"; break }
        if {[is_gate $inst]} { set gate [$inst getName]; break }
        if {![is_buffer $inst]} { set gate "other:[[$inst getMaster] getName]"; break }
        set net [[$inst findITerm A] getNet]
    }
    dict set gate_cache $start $gate
    return $gate
}

# FLOP ARRIVALS BY GATE
set arrivals [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_gate $inst]} continue
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [get_name [get_property $pin clocks]] ne "clk_core"} continue
    set gate [gate_of [$term getNet]]
    dict lappend arrivals $gate [get_property $pin arrival_max_rise]
    lassign [$term getAvgXY] found x y
    dict lappend centres $gate [list $x $y]
}

# ABOVE THE GATE
proc above {inst} {
    set buffers 0
    set delays 0
    set gates 0
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[is_buffer $driver]} {
            incr buffers
            if {[string match delaybuf* [$driver getName]]} { incr delays }
            set net [[$driver findITerm A] getNet]
        } elseif {[is_gate $driver]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list $buffers $delays $gates]
}

# BELOW THE GATE
# Returns the buffer count, the deepest buffer level to a flop and the flops by level.
proc below {net} {
    set buffers 0
    set levels [dict create]
    set front [list [list $net 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[is_buffer $inst]} {
                    incr buffers
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                } elseif {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
                    dict incr levels $depth
                }
            }
        }
        set front $next
    }
    return [list $buffers $levels]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

set rows {}
dict for {gate values} $arrivals {
    set count [llength $values]
    set row [list $gate $count [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        lappend row - - - - - - - - -
    } else {
        set clock_in [late "$gate/CLK"]
        set clock_out [late "$gate/GCLK"]
        lassign [above $inst] buffers_above delays_above gates_above
        set out_net [[$inst findITerm GCLK] getNet]
        lassign [below $out_net] buffers_below levels
        set xs [lmap point [dict get $centres $gate] {lindex $point 0}]
        set ys [lmap point [dict get $centres $gate] {lindex $point 1}]
        lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
        set distance [expr {(abs([mean $xs] - $gate_x) + abs([mean $ys] - $gate_y)) / $dbu}]
        lappend row $clock_in [expr {$clock_out - $clock_in}] $buffers_above $delays_above $gates_above \
            [tcl::mathfunc::max {*}[dict keys $levels]] $buffers_below [expr {[llength [$out_net getITerms]] - 1}] $distance
    }
    lappend rows $row
}
puts "GATE name flops least mean greatest gate_clk gate_delay buffers_above delay_buffers gates_above levels buffers fanout distance_um"
foreach row [lsort -real -index 3 $rows] {
    puts "GATE [join [lmap value $row {expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}}] { }]"
}
set gate_means {}
foreach row $rows {
    if {[lindex $row 5] ne "-"} { lappend gate_means [lindex $row 3] }
}
set average [mean $gate_means]
set variance [mean [lmap value $gate_means {expr {($value - $average) ** 2}}]]
puts [format "SPREAD gates %d  least mean %.1f  greatest mean %.1f  mean of means %.1f  deviation %.1f ps" \
    [llength $gate_means] [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means] $average [expr {sqrt($variance)}]]

# NAMED SUBTREES
if {[info exists ::env(GATES)]} {
    foreach gate $::env(GATES) {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} { puts "TREE $gate not found"; continue }
        lassign [below [[$inst findITerm GCLK] getNet]] buffers levels
        puts "TREE $gate flops by buffer level: [lsort -integer -stride 2 $levels]"
        set net [[$inst findITerm CLK] getNet]
        set path {}
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} { lappend path "[$net getName](port)"; break }
            lassign [[$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "Y"}]] getAvgXY] found x y
            lappend path [format "%s(%.1f ps, %.0f %.0f um, fanout %d)" [$driver getName] \
                [late "[$driver getName]/[expr {[is_gate $driver] ? "GCLK" : "Y"}]"] [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}] [expr {[llength [$net getITerms]] - 1}]]
            if {![is_buffer $driver]} break
            set net [[$driver findITerm A] getNet]
        }
        lassign [[$inst findITerm GCLK] getAvgXY] found x y
        puts [format "TREE %s at %.0f %.0f um, clock pin %.1f ps, output %.1f ps" $gate [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [late "$gate/CLK"] [late "$gate/GCLK"]]
        puts "TREE $gate above: [join [lreverse $path] { -> }]"
    }
}

# NAMED FLOPS
if {[info exists ::env(FLOPS)]} {
    foreach flop $::env(FLOPS) {
        set inst [$block findInst $flop]
        if {$inst eq "NULL"} { puts "FLOP $flop not found"; continue }
        puts [format "FLOP %s behind %s: %.1f ps late, %.1f ps early" $flop [gate_of [[$inst findITerm CLK] getNet]] \
            [late "$flop/CLK"] [get_property [get_pins "$flop/CLK"] arrival_min_rise]]
    }
}
