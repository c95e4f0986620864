source flow/platform.tcl
read_db $::env(INPUT_DB)
read_corners

# CONSTRAINTS
# Stages after the clock tree set ::clock_tree_built first, so that the SDC propagates clocks and counts the port
# budgets from the registers' mean arrival. The clock tree stage reads the constraints again once the tree is built.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_wire_model

    # The flow leaves scan_en free, which the func mode holds low, so that repair buffers it (one load on every
    # flop) and the shift paths are timed and hold-repaired with the functional ones. scan_mode stays low: it only
    # bypasses the reset synchronizers, and freeing it puts the reset ports on the valid outputs under the reset's
    # 1250 ps bound.
    unset_case_analysis [get_ports scan_en]

    # The func SDC drops the paths from scan_in, so no stage would repair their hold, and sign-off's shift mode, which
    # times them from the registers' mean arrival with no hold budget, found scan_in[0] at -58.0 ps at SS on
    # route-7's routed layout. Once the tree is built their hold is timed as in the shift mode.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_path_exceptions -from [get_ports {scan_in[*]}]
        set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
            scan_in[4] scan_in[5] scan_in[6]}]
        set_input_delay {*}[at_mean_arrival clk_ring] -min 0 [get_ports {scan_in[7]}]
    }
}

# WIRE MODEL
# Route-7's extracted wire capacitance was 1.20 times the placement estimate and 1.06 times the global-routing estimate
# from the kit's values (every 37th net with two or more pins, 4,324 nets), so the signal wire value and the layer values
# are scaled by those factors. The stock clock estimate of 51 ohm/um is for M2, and clock nets run on M5 and above.
proc set_wire_model {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set placement_scale 1.20
    set routing_scale 1.06
    set file [open $platform_dir/setRC.tcl]
    set scaled 0
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
            set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $routing_scale}]
            incr scaled
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
            set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $placement_scale}]
            incr scaled
        }
    }
    close $file
    if {$scaled != 7} {
        error "expected M2 to M7 and the signal wire in $platform_dir/setRC.tcl, found $scaled values"
    }
    set_wire_rc -clock -layer M5
}
read_constraints

# LIBRARY AND LAYERS
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
