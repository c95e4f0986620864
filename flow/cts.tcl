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

# LEAVES
# Done before the chains are reordered by leaf and before the macros' feeds are chosen from the tree's arrivals.
source flow/clock_leaves.tcl
lassign [buffer_branch_registers $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]] branch_registers branch_nets
lassign [repair_leaves $block] leaves_moved leaves_split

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

# Each macro is fed from the tree net that is estimated to clock it 65 ps ahead of the mean gated flop. Its clock
# runs from the net's pin nearest the macro's clock pin through a chain of tree buffers at most 30 um apart: a single
# buffer 40 to 215 um away left 100 to 526 ps of slew at the macro (route-1 placement), and sign-off allows 60 ps at
# the typical corner. The estimates, fitted on the same database: one buffer beside the macro, fed over a feed net's
# wire of d um, adds 26 + 0.5 d + 0.0035 d^2 ps to the arrival at the feed's pin (macros 7 to 90 um from a
# clock-gate net); a chain of n buffers over d um adds 8 + n (10 + 0.37 d / n) ps (chains of 2 to 7 over 27 to
# 181 um arrived 20 ps a stage).
set macro_lead_ps 65.0
set stage_um 30.0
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
            lappend pins [list $x $y [get_property $pin arrival_min_rise]]
        }
        dict set sink_pins $root $name $pins
    }
}

proc chain_estimate {arrival distance stage_um} {
    set stages [expr {max(1, int(ceil($distance / $stage_um)))}]
    if {$stages == 1} {
        return [expr {$arrival + 26.0 + 0.5 * $distance + 0.0035 * $distance ** 2}]
    }
    return [expr {$arrival + 8.0 + $stages * (10.0 + 0.37 * $distance / $stages)}]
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
            lassign $entry x y arrival
            set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
            set estimate [chain_estimate $arrival $distance $stage_um]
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

    # The chain: buffer k of n stands at k/n of the way from the feed's pin to the macro's clock pin, along the
    # horizontal leg first; a chain of one stands beside the macro's pin, in the channel that its pin edge faces.
    # Detailed placement legalizes them.
    set stages [expr {max(1, int(ceil($best_distance / $stage_um)))}]
    set box [$inst getBBox]
    set end_x [expr {int($pin_x + (abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -3 * $dbu : $dbu))}]
    set end_y [expr {int($pin_y)}]
    set dx [expr {$end_x - $best_x}]
    set dy [expr {$end_y - $best_y}]
    set total [expr {abs($dx) + abs($dy)}]
    set feed [$block findNet $best]
    set driven $feed
    set index [llength $joined]
    for {set k 0} {$k < $stages} {incr k} {
        if {$stages == 1} {
            set x $end_x
            set y $end_y
        } else {
            set along [expr {double($total) * $k / $stages}]
            if {$along <= abs($dx)} {
                set x [expr {int($best_x + ($dx < 0 ? -$along : $along))}]
                set y $best_y
            } else {
                set x $end_x
                set y [expr {int($best_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx)))}]
            }
        }
        set name "clkbuf_macro_${index}_$k"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driven $net
    }
    $term connect $driven
    lappend joined [list $inst $feed $best_distance $best_estimate $stages]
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
puts $report "registers on branch nets given a leaf buffer: $branch_registers on $branch_nets nets"
puts $report "leaf buffers moved to their registers' centre: $leaves_moved; leaf nets split: $leaves_split"
puts $report "macro clock pins, each on a chain of its own, with the earliest arrival in ps (estimated and found),"
puts $report "the lead on that mean and the slow corner's slew at the pin:"
foreach entry $joined {
    lassign $entry inst feed distance estimate stages
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [get_property $pin arrival_min_rise]
    puts $report [format "%-44s fed from %-36s %5.1f um, %d stages  estimate %6.1f  arrival %6.1f  lead %5.1f  slew %5.1f" \
        [$inst getName] [$feed getName] $distance $stages $estimate $arrival [expr {$gated_mean - $arrival}] \
        [get_property $pin slew_max_rise]]
}
close $report
write_db $::env(STAGE_DIR)/cts.odb
