# PROBE: CLOCK ARRIVAL BY CLOCK GATE
# Groups the clk_core flops by the clock gate above their leaf net (through the tree's buffers), or by the root net for
# the ungated tree, and prints each group's count and its least, mean and greatest late arrival at the slow corner on
# the SPEF given, ordered by the mean. On route-13's final database the 829 gates' means ran from 463.6 to 625 ps and
# the ungated tree's 1,891 flops from 555.9 to 640.1 ps (mean 583.7). Run from the project's root on a final folder:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/final/baqm.odb SPEF=build/flow/final/baqm.spef \
#   openroad -no_init -no_splash -exit -threads 1 flow/probes/gate_arrivals.tcl
set ::clock_tree_built 1
source flow/load.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set block [ord::get_db_block]
proc driver_of {net} {
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { return [$t getInst] } }
    return ""
}
set cache [dict create]
proc gate_of {net} {
    global cache
    set start [$net getName]
    if {[dict exists $cache $start]} { return [dict get $cache $start] }
    while {1} {
        set d [driver_of $net]
        if {$d eq ""} { set g "root:[$net getName]"; break }
        set m [[$d getMaster] getName]
        if {[string match ICG* $m]} { set g [$d getName]; break }
        if {![string match BUF* $m]} { set g "other:$m"; break }
        set net [[$d findITerm A] getNet]
    }
    dict set cache $start $g
    return $g
}
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set t [$inst findITerm CLK]
    if {$t eq "NULL" || [$t getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq "" || [get_name [get_property $pin clocks]] ne "clk_core"} continue
    dict lappend groups [gate_of [$t getNet]] [expr {[get_property $pin arrival_max_rise]}]
}
set rows {}
dict for {g v} $groups {
    set n [llength $v]
    lappend rows [list $g $n [tcl::mathfunc::min {*}$v] [expr {[tcl::mathop::+ {*}$v]/$n}] [tcl::mathfunc::max {*}$v]]
}
foreach r [lsort -real -index 3 $rows] { puts [format "GATE %-48s %6d  least %7.1f  mean %7.1f  greatest %7.1f" {*}$r] }
