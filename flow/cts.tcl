source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder gives macros a branch of their own and clocked them about 150 ps ahead of the flops in the same
# kit, which turns into hold buffers on every macro input. The macros' clock pins are taken off before the tree is
# built. Each then gets a tree buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf
# buffer of the register tree, so it is clocked about when the flops of that leaf are.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    lappend macro_clocks [list $inst [$term getNet]]
    $term disconnect
}

# TREE
# BUFx12f buffers on M4 to M7, with the wire estimate of M5 that load.tcl sets. The builder finds no layout for
# its dummy load cell in this database (CTS-0118), so leaves are balanced without dummy loads.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

# The leaf buffers of a root net are the tree buffers whose output reaches flops' clock pins. The tree holds
# buffers only, so every net in it keeps the root's polarity.
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set clocks_flops 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                set clocks_flops 1
            }
        }
        if {$clocks_flops && $net ne $root} {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lappend leaves [$term getInst]
                }
            }
        }
    }
    return $leaves
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set joined {}
foreach pair $macro_clocks {
    lassign $pair inst root
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_buffers $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of [$root getName] for [$inst getName]"
    }
    set feed [[$best findITerm A] getNet]
    set name "clkbuf_macro_[llength $joined]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    # Beside the pin, in the channel that the macro's pin edge faces; detailed placement legalizes it.
    set box [$inst getBBox]
    set offset [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -3 * $dbu : $dbu}]
    $buffer setLocation [expr {int($pin_x + $offset)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend joined [format "%-48s fed from %-44s %6.1f um" [$inst getName] [$feed getName] \
        [expr {double($best_distance) / $dbu}]]
}

# WRITE
estimate_parasitics -placement
detailed_placement
check_placement -verbose
set report [open $::env(STAGE_DIR)/report.txt w]
puts $report "macro clock pins, each on a buffer of its own:"
puts $report [join $joined \n]
close $report
write_db $::env(STAGE_DIR)/cts.odb
