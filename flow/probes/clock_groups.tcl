# PROBE: CLOCK ARRIVAL BY TREE
# Groups the clk_core registers by the tree that clocks them: the ungated register tree (leaf nets named after
# clk_core_regs), the gated subtrees (leaf nets behind a clock gate), and the rest, and prints each group's count and
# its least, mean and greatest arrival at each corner (midway between early and late, as the port budgets count it).
# Run from the project's root on a database from the tree stage on:
#   INPUT_DB=build/flow/hold/hold.odb FLOW_SDC=constraints/func.sdc openroad -exit flow/probes/clock_groups.tcl
set ::clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement

if {![llength [get_cells -quiet clkbuf_*]]} { error "no clock tree buffer (clkbuf_*) in this database: run the probe on one from the tree stage on" }
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk_core]} { error "no clk_core register has a propagated arrival" }
set groups {}
dict for {pin corners} [dict get $latencies clk_core] {
    set net [get_full_name [$pin net]]
    if {[string match *clk_core_regs* $net]} {
        set group "ungated register tree"
    } elseif {[string match *clk_core* $net]} {
        set group "other clk_core nets"
    } else {
        set group "behind a clock gate"
    }
    dict for {corner time} $corners { dict lappend groups "$group|$corner" [expr {$time * 1e12}] }
}
foreach key [lsort [dict keys $groups]] {
    lassign [split $key |] group corner
    set values [dict get $groups $key]
    puts [format "%-24s %-5s %6d registers  least %6.1f  mean %6.1f  greatest %6.1f ps" $group $corner \
        [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
