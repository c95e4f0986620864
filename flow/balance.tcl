set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS
# The own check's rule: flops and latches that a group's input ports reach or that drive its output ports, clock
# gates and macros left out.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_name [get_lib_cells -of_objects $cell]]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    dict set register_pins [get_full_name $cell] $pin
}

set groups {ba_ agg_ enq_ rel_ time_ ring_}
set group_pins [dict create]
set port_pins [dict create]
foreach group $groups {
    set ends {}
    set inputs [get_ports -quiet -filter "direction == input" ${group}*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}*]
    if {[llength $inputs]} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs]} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    dict set group_pins $group {}
    foreach end $ends {
        if {[catch {get_full_name [get_cells -of_objects $end]} name] || ![dict exists $register_pins $name]} continue
        dict set group_pins $group $name [dict get $register_pins $name]
        dict set port_pins $name [dict get $register_pins $name]
    }
}

set core_pins [dict filter $port_pins script {name pin} {expr {[get_name [get_property $pin clocks]] eq "clk_core"}}]
set other_pins [dict filter $register_pins script {name pin} {
    expr {![dict exists $port_pins $name] && [get_name [get_property $pin clocks]] eq "clk_core"}
}]

# CLOCK TREE
source flow/clock_leaves.tcl

# The net above a tree net through the tree's buffers: a clock gate's output or the clock port's net.
proc tree_root {net} {
    while {[is_buffer [set inst [driver $net]]]} {
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Instances clocked under a net, through the tree's buffers.
proc sinks_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[sinks_below [[$inst findITerm Y] getNet]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

proc clock_term {name} {
    global port_pins
    return [[sta::sta_to_db_inst [get_cells -of_objects [dict get $port_pins $name]]] findITerm CLK]
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# A buffer and the nets above it that are left without a load.
proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [is_buffer [set inst [driver $net]]]} {
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
        incr ::removed
    }
}

# Clock gates whose every register is a port register.
set gates [dict create]
dict for {name pin} $core_pins {
    set gate [driver [tree_root [[clock_term $name] getNet]]]
    if {$gate ne ""} {
        dict lappend gates [$gate getName] $name
    }
}
dict for {gate_name names} $gates {
    if {[llength [sinks_below [[[$block findInst $gate_name] findITerm GCLK] getNet]]] != [llength $names]} {
        dict unset gates $gate_name
    }
}
set rest [dict keys $core_pins]
dict for {gate_name names} $gates {
    set rest [lmap name $rest {if {$name in $names} continue; set name}]
}

# ARRIVAL BY WIRE ESTIMATE AND CORNER
# The clock nets are not routed yet, and the flow's M5 estimate and the kit's stock clock RC (which the own check
# uses without a SPEF) put the port registers of the restitch database 56 to 121 ps apart. Both are measured, and
# each choice below takes the worse of the two.
proc late_arrival {pin corner} {
    # The property brings the arrival search up to the pin, which the path iterator does not.
    get_property $pin arrival_max_rise
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$arrival eq "" || $time > $arrival} {
            set arrival $time
        }
    }
    $paths finish
    return $arrival
}

# {estimate {corner {name arrival}}} for pins by name; the flow's estimate is left in force.
proc measure {pins} {
    global platform_dir
    set found [dict create]
    foreach estimate {stock flow} {
        if {$estimate eq "flow"} {
            set_wire_model
        } else {
            source $platform_dir/setRC.tcl
        }
        estimate_parasitics -placement
        foreach corner {slow fast} {
            dict for {name pin} $pins {
                dict set found $estimate $corner $name [late_arrival $pin $corner]
            }
        }
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Signed distance from the target at the slow corner, under the estimate where it is larger.
proc offset {arrivals name target} {
    set worst 0.0
    foreach estimate {stock flow} {
        set error [expr {[dict get $arrivals $estimate slow $name] - [dict get $target $estimate]}]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

# BEFORE
set before [measure $port_pins]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set other_before [dict map {name pin} $other_pins {get_property $pin arrival_max_rise}]
set slew_before [dict map {name pin} $register_pins {get_property $pin slew_max_rise}]

# LATE CLOCK GATES
# A gate whose registers arrive after the other port registers under both estimates is swapped to its SLVT twin,
# and the buffers below it to BUFx12f SLVT. On the offer gate of u_selector this took about 25 ps off the
# registers' arrival in the restitch database, and the gate's own enable check gained 26 ps.
proc tree_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [is_buffer $inst]} {
            lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc unit_mean {arrivals estimate names} {
    return [mean [lmap name $names {dict get $arrivals $estimate slow $name}]]
}

set faster {}
dict for {gate_name names} $gates {
    set late 1
    foreach estimate {stock flow} {
        if {[unit_mean $before $estimate $names] <= [unit_mean $before $estimate $rest]} {
            set late 0
        }
    }
    if {!$late} continue
    set gate [$block findInst $gate_name]
    foreach inst [concat $gate [tree_buffers [[$gate findITerm GCLK] getNet]]] {
        set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
    lappend faster $gate_name
}
set planned $before
if {[llength $faster]} {
    set planned [measure $core_pins]
}

# CLOCK GATE DELAY
# Each other gate is delayed as a whole by BUFx12f stages beside its first tree buffer. A stage adds about 16 ps at
# the slow corner under either estimate (the ingest, enqueue and release gates of the restitch database). The stage
# counts bring the means of the gates' registers and of the other port registers closest together under the worse
# estimate, found one gate at a time over a few rounds.
set stage_ps 16.0
set units [dict merge [dict create rest $rest] $gates]
foreach estimate {stock flow} {
    dict for {unit names} $units {
        dict set unit_means $unit $estimate [unit_mean $planned $estimate $names]
    }
}

proc spread {stages} {
    global unit_means stage_ps
    set worst 0.0
    foreach estimate {stock flow} {
        set means [lmap {unit values} $unit_means {
            expr {[dict get $values $estimate] + ([dict exists $stages $unit] ? [dict get $stages $unit] * $stage_ps : 0)}
        }]
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means])}]
    }
    return $worst
}

set stages [dict create]
foreach gate_name [dict keys $gates] {
    if {$gate_name ni $faster} {
        dict set stages $gate_name 0
    }
}
for {set round 0} {$round < 4} {incr round} {
    dict for {gate_name count} $stages {
        set best_count $count
        set best_spread [spread $stages]
        for {set trial_count 0} {$trial_count <= 8} {incr trial_count} {
            set trial [dict replace $stages $gate_name $trial_count]
            if {[spread $trial] < $best_spread - 0.1} {
                set best_count $trial_count
                set best_spread [spread $trial]
            }
        }
        dict set stages $gate_name $best_count
    }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {gate_name count} $stages {
    set gate [$block findInst $gate_name]
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lassign [$term getAvgXY] found x y
        }
    }
    set driven $net
    for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_port_[$gate getId]_$k"]
        set above [odb::dbNet_create $block "clkbuf_port_[$gate getId]_${k}_net"]
        $above setSigType CLOCK
        $output disconnect
        $output connect $above
        [$buffer findITerm A] connect $above
        [$buffer findITerm Y] connect $driven
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set driven $above
    }
}

# REGISTERS OFF THE TARGET
# A port register more than 10 ps off the target under either estimate moves to the tree net of its own branch
# (the same clock gate, or the ungated tree) whose nearest sink arrives closest to the target. Only leaf nets, whose
# every sink is a register, qualify, since a branch net's slew is sized for buffer inputs. On the ungated tree the
# reach is 25 um. Under a gate it is 15 um, because moves of 20 um and more stretched the ingest gate's leaf nets to
# 80 ps of slew. A net takes at most four moved registers, so that its other sinks move by 5 ps at most.
set net_sinks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_buffer [driver $net]]} continue
    set points {}
    set leaf 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            set leaf 0
        }
        lassign [$term getAvgXY] found x y
        lappend points [list $x $y [pin_name $term]]
    }
    dict set net_sinks [$net getName] [list [tree_root $net] $leaf $points]
}

set candidates [dict create]
set nearest_pins [dict create]
dict for {name pin} $core_pins {
    set term [clock_term $name]
    set net [$term getNet]
    set root [tree_root $net]
    set ungated [expr {[driver $root] eq ""}]
    set reach [expr {($ungated ? 25 : 15) * $dbu}]
    lassign [$term getAvgXY] found px py
    dict set candidates $name {}
    dict for {candidate record} $net_sinks {
        lassign $record candidate_root leaf points
        if {$candidate_root ne $root || $candidate eq [$net getName] || !$leaf} continue
        set best_distance $reach
        set best_sink ""
        foreach point $points {
            lassign $point x y sink
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_sink $sink
            }
        }
        if {$best_sink eq ""} continue
        dict lappend candidates $name [list $candidate $best_sink]
        dict set nearest_pins $best_sink [get_pins $best_sink]
    }
}
set shifted [measure [dict merge $core_pins $nearest_pins]]
set target [dict create]
foreach estimate {stock flow} {
    dict set target $estimate [mean [lmap name [dict keys $core_pins] {dict get $shifted $estimate slow $name}]]
}

set movers {}
dict for {name pin} $core_pins {
    set error [expr {abs([offset $shifted $name $target])}]
    if {$error > 10.0} {
        lappend movers [list $name $error]
    }
}
set moved 0
set removed 0
set added [dict create]
foreach entry [lsort -real -decreasing -index 1 $movers] {
    lassign $entry name error
    set best ""
    foreach candidate [dict get $candidates $name] {
        lassign $candidate net_name sink
        if {[dict exists $added $net_name] && [dict get $added $net_name] >= 4} continue
        set candidate_error [expr {abs([offset $shifted $sink $target])}]
        if {$candidate_error < $error - 3.0} {
            set best $net_name
            set error $candidate_error
        }
    }
    if {$best eq ""} continue
    set term [clock_term $name]
    set old_net [$term getNet]
    $term disconnect
    $term connect [$block findNet $best]
    remove_unloaded $old_net
    dict incr added $best
    incr moved
}

# PLACEMENT
detailed_placement
check_placement -verbose

# AFTER
set after [measure $port_pins]
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set other_after [dict map {name pin} $other_pins {get_property $pin arrival_max_rise}]
set slew_after [dict map {name pin} $register_pins {get_property $pin slew_max_rise}]

# REPORT
proc summary {arrivals estimate corner names} {
    set values [lmap name $names {dict get $arrivals $estimate $corner $name}]
    return [format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

proc worst_slew {slews names} {
    return [tcl::mathfunc::max {*}[lmap name $names {dict get $slews $name}]]
}

set report [open $::env(STAGE_DIR)/report.txt w]
puts $report "Late clock arrival at the port registers in ps, with M5 clock wires (flow) and with the kit's stock clock RC"
puts $report "as the own check takes it without a SPEF (stock). The core rows hold every clk_core port register."
puts $report [format "%-8s %-6s %-6s %9s   %-23s   %-23s" estimate corner group registers "before: min mean max" "after: min mean max"]
foreach estimate {flow stock} {
    foreach corner {slow fast} {
        foreach group [concat $groups core] {
            set names [expr {$group eq "core" ? [dict keys $core_pins] : [dict keys [dict get $group_pins $group]]}]
            puts $report [format "%-8s %-6s %-6s %9d   %s   %s" $estimate $corner $group [llength $names] \
                [summary $before $estimate $corner $names] [summary $after $estimate $corner $names]]
        }
    }
}
puts $report ""
foreach gate_name $faster {
    puts $report "$gate_name: [llength [dict get $gates $gate_name]] port registers, gate and its tree buffers swapped to SLVT"
}
dict for {gate_name count} $stages {
    puts $report [format "%s: %d port registers, %d BUFx12f stage%s added after the gate" $gate_name \
        [llength [dict get $gates $gate_name]] $count [expr {$count == 1 ? "" : "s"}]]
}
puts $report "port registers moved to another tree net: $moved; tree buffers removed: $removed"
set changes [lmap name [dict keys $other_pins] {expr {abs([dict get $other_after $name] - [dict get $other_before $name])}}]
puts $report [format "other clk_core registers (%d), slow corner, flow: mean %.1f ps before and %.1f after, largest change %.1f ps" \
    [dict size $other_pins] [mean [dict values $other_before]] [mean [dict values $other_after]] [tcl::mathfunc::max {*}$changes]]
puts $report [format "worst clock pin slew at the slow corner, flow: port registers %.1f ps before and %.1f after, all registers %.1f and %.1f" \
    [worst_slew $slew_before [dict keys $port_pins]] [worst_slew $slew_after [dict keys $port_pins]] \
    [worst_slew $slew_before [dict keys $register_pins]] [worst_slew $slew_after [dict keys $register_pins]]]
puts $report [format "worst slack, flow: setup %.1f ps before and %.1f after, hold %.1f ps before and %.1f after" \
    [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
close $report
write_db $::env(STAGE_DIR)/balance.odb
