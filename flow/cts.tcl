source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder gives macros a branch of their own and clocked them about 150 ps ahead of the flops in the same
# kit, which turns into hold buffers on every macro input. The macros' clock pins are taken off before the tree is
# built, and each gets a tree buffer of its own, fed from the tree at the level of the clock gates.
#
# The macros ask 50 ps of hold on every input, and their inputs come from flops behind clock gates (the arms'
# write data, the window's write registers). Joined to the nearest leaf of the register tree, which the builder
# delays to match the gated flops, the macros missed hold by 58 to 160 ps (2,411 inputs before hold repair in run
# route-1, which took most of its 15,028 hold buffers). Their inputs had 600 to 909 ps of setup slack at the slow
# corner and their outputs 143 to 602 ps, so clocking a macro one gate's delay ahead of the gated flops costs no
# path that is short of time. A macro fed from the clock gates' own level missed nothing (bank 5, +110 ps).
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    lappend macro_clocks [list $inst [$term getNet]]
    $term disconnect
}

# TREE
# BUFx12f buffers on M4 to M7, with the wire estimate of M5 that load.tcl sets. The builder finds no layout for
# its dummy load cell in this database (CTS-0118), so leaves are balanced without dummy loads. The tree nets keep
# the default spacing rule: with the double-spacing rule on its root nets, global routing spent a run switching the
# rule off net by net on congested clock nets (GRT-0273) instead of routing.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# The tree's root net above a tree net, through the tree's buffers.
proc root_net {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Tree nets driven by a tree buffer, by root net, with the buffer that drives each.
set tree_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            dict set tree_nets [[root_net $net] getName] [$net getName] [$term getInst]
        }
    }
}

# Clock arrival with the tree built; the earliest arrival is the fast corner's, where hold binds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc gated_mean {block} {
    set arrivals {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [string match *clk_core_regs [$clock getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin ne "" && [get_name [get_property $pin clocks]] eq "clk_core"} {
            lappend arrivals [get_property $pin arrival_min_rise]
        }
    }
    return [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
lassign [gated_mean $block] gated_count gated_mean_before

# Each macro is fed from the tree net that is estimated to clock it 65 ps ahead of the mean gated flop. The new
# buffer joins a net at the net's pin nearest the macro's clock pin, so the estimate adds to that pin's arrival the
# new buffer (26 ps) and its wire, 0.5 ps/um plus 0.0035 ps/um2 of Manhattan distance, fitted to macros fed 7 to
# 150 um from a clock-gate net on the route-1 database. A macro far from every pin of the nearest clock-gate nets
# (up to 150 um for the north-west banks) takes an earlier net, which reaches it sooner.
set macro_lead_ps 65.0
set target [expr {$gated_mean_before - $macro_lead_ps}]
set sink_pins [dict create]
dict for {root nets} $tree_nets {
    dict for {name driver} $nets {
        set pins {}
        foreach term [[$block findNet $name] getITerms] {
            if {![$term isInputSignal]} continue
            set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            if {$pin eq ""} continue
            lassign [$term getAvgXY] found x y
            lappend pins [list $x $y [get_property $pin arrival_min_rise] $term]
        }
        dict set sink_pins $root $name $pins
    }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set joined {}
foreach pair $macro_clocks {
    lassign $pair inst root
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found pin_x pin_y
    if {![dict exists $sink_pins [$root getName]]} {
        error "no tree net under [$root getName] for [$inst getName]"
    }
    set best ""
    set best_error 1e18
    dict for {name pins} [dict get $sink_pins [$root getName]] {
        foreach entry $pins {
            lassign $entry x y arrival sink
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set estimate [expr {$arrival + 26.0 + 0.5 * $distance + 0.0035 * $distance ** 2}]
            if {abs($estimate - $target) < $best_error} {
                set best $name
                set best_error [expr {abs($estimate - $target)}]
                set best_distance $distance
                set best_estimate $estimate
                set best_x $x
                set best_y $y
            }
        }
    }
    set feed [$block findNet $best]
    set name "clkbuf_macro_[llength $joined]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    # Beside the macro's clock pin, in the channel that its pin edge faces, when the feed's pin is near; beside the
    # feed's pin when that is further than 40 um, so that the new buffer, not the feed net, drives the long wire.
    # Detailed placement legalizes it.
    if {$best_distance > 40} {
        set x $best_x
        set y $best_y
    } else {
        set box [$inst getBBox]
        set x [expr {int($pin_x + (abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -3 * $dbu : $dbu))}]
        set y [expr {int($pin_y)}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend joined [list $inst $feed $best_distance $best_estimate]
}

# WRITE
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lassign [gated_mean $block] gated_count gated_mean
set report [open $::env(STAGE_DIR)/report.txt w]
puts $report [format "clk_core flops outside the ungated register tree: %d, mean earliest (fast corner) clock arrival %.1f ps" \
    $gated_count $gated_mean]
puts $report "macro clock pins, each on a buffer of its own, with the earliest arrival in ps (estimated and found)"
puts $report "and the lead on that mean:"
foreach entry $joined {
    lassign $entry inst feed distance estimate
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_min_rise]
    puts $report [format "%-44s fed from %-40s %5.1f um away  estimate %6.1f  arrival %6.1f  lead %5.1f" \
        [$inst getName] [$feed getName] $distance $estimate $arrival [expr {$gated_mean - $arrival}]]
}
close $report
write_db $::env(STAGE_DIR)/cts.odb
