source flow/platform.tcl
set failures {}
set figures {}

proc fail {text} {
    puts "OWN-CHECKS FAIL $text"
    exit 1
}

# A Tcl error anywhere below is a failure of the check, not a crash without a verdict.
try {
    # DATABASE
    set database $::env(FINAL_DB)
    if {![file isfile $database]} {
        fail "no database $database"
    }
    read_db $database
    set block [ord::get_db_block]

    # SLVT SHARE
    # Standard cells are those of class CORE, so taps, fillers and macros are left out, as in the placement report.
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr cells
        }
    }
    if {$cells == 0} {
        fail "no standard cells in $database"
    }
    set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "SLVT share      %.1f%% (%d of %d standard cells; LVT %d, RVT %d), at most 35%%" $slvt \
        [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R]]
    if {$slvt > 35.0} {
        lappend failures [format "SLVT %.1f%% over 35%%" $slvt]
    }
    lappend figures [format "SLVT %.1f%%" $slvt]

    # STARTING UTILIZATION
    set report_path $::env(FLOORPLAN_REPORT)
    if {![file isfile $report_path]} {
        fail "no floorplan report $report_path"
    }
    set handle [open $report_path]
    set report [read $handle]
    close $handle
    foreach {key pattern} {side {side S um\s+([\d.]+)} die {die area um2\s+([\d.]+)} utilization {utilization\s+([\d.]+)%}} {
        if {![regexp -line "^$pattern\$" $report -> value]} {
            fail "$report_path has no line for $key"
        }
        set floorplan($key) $value
    }
    puts [format "utilization     %.2f%% at floorplan, 52 +/- 1; side S %.3f um, die area %.1f um2" \
        $floorplan(utilization) $floorplan(side) $floorplan(die)]
    if {abs($floorplan(utilization) - 52.0) > 1.0} {
        lappend failures [format "utilization %.2f%% outside 51 to 53%%" $floorplan(utilization)]
    }
    lappend figures [format "utilization %.2f%%" $floorplan(utilization)]

    # TIMING SESSION
    # One slow corner with propagated clocks, and the final parasitics when they exist.
    foreach lib [concat [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] $macro_libs] {
        read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    if {[file isfile $::env(FINAL_SPEF)]} {
        read_spef $::env(FINAL_SPEF)
        puts "parasitics      $::env(FINAL_SPEF)"
    } else {
        estimate_parasitics -placement
        puts "parasitics      estimated from placement, no $::env(FINAL_SPEF)"
    }

    # PORT REGISTERS
    # A port register is a flop or latch that a group's input ports reach, or that drives one of its output ports,
    # through any logic. Clock gates and macros are not counted, so the flops behind a clock gate that a ready input
    # enables count only where they also drive a port.
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [get_name [get_cells -of_objects $pin]]
        set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        dict set clock_pins $inst $pin
    }

    proc port_registers {prefix} {
        global clock_pins
        set found [dict create]
        set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
        set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
        set pins {}
        if {[llength $inputs]} {
            lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
        }
        if {[llength $outputs]} {
            lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[catch {get_name [get_cells -of_objects $pin]} inst]} continue
            if {[dict exists $clock_pins $inst]} {
                dict set found $inst [dict get $clock_pins $inst]
            }
        }
        return $found
    }

    # LATENCY AND SKEW
    # Latency is the late arrival of the rising clock edge at the register's clock pin, from the clock port. Every
    # flop of the design takes the rising edge.
    set groups {ba_ agg_ enq_ rel_ time_ ring_}
    set latency [dict create]
    set empty {}
    foreach group $groups {
        set registers [port_registers $group]
        if {[dict size $registers] == 0} {
            lappend empty $group
        }
        dict for {inst pin} $registers {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                fail "$inst in group $group has [llength $clocks] clocks"
            }
            set arrival [get_property $pin arrival_max_rise]
            dict lappend latency [list [get_name $clocks] $group] $arrival
            dict set latency [list [get_name $clocks] all] $inst $arrival
        }
    }

    proc summary {values} {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        return [format "%9d %9.1f %9.1f %9.1f %9.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
    }

    puts [format "%-9s %-6s %9s %9s %9s %9s %9s" clock group registers "min ps" "mean ps" "max ps" "skew ps"]
    foreach clock {clk_core clk_ring} {
        foreach group $groups {
            if {[dict exists $latency [list $clock $group]]} {
                puts [format "%-9s %-6s %s" $clock $group [summary [dict get $latency [list $clock $group]]]]
            }
        }
        if {[dict exists $latency [list $clock all]]} {
            puts [format "%-9s %-6s %s" $clock all [summary [dict values [dict get $latency [list $clock all]]]]]
        } else {
            lappend failures "no port register on $clock"
        }
    }
    if {[llength $empty]} {
        lappend failures "no port register for [join $empty {, }]"
    }
    lappend figures "port registers in [expr {[llength $groups] - [llength $empty]}] of [llength $groups] groups"

    # VERDICT
    if {[llength $failures]} {
        fail [join $failures "; "]
    }
    puts "OWN-CHECKS PASS [join $figures {, }]"
} on error message {
    fail "could not run: $message"
}
