source flow/platform.tcl
read_db $::env(INPUT_DB)

# CORNERS
# The macros have only a typical view, which stands in at both corners.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}

# CONSTRAINTS
# Stages after the clock tree set ::clock_tree_built first, so that the SDC propagates clocks and counts the port
# budgets from the registers' mean arrival. The clock tree stage reads the constraints again once the tree is built.
proc read_constraints {} {
    global platform_dir
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl

    # The flow leaves scan_en free, which the func mode holds low, so that repair buffers it (one load on every
    # flop) and the shift paths are timed and hold-repaired with the functional ones. scan_mode stays low: it only
    # bypasses the reset synchronizers, and freeing it puts the reset ports on the valid outputs under the reset's
    # 1250 ps bound.
    unset_case_analysis [get_ports scan_en]

    # The stock clock estimate of 51 ohm/um is for M2; clock nets run on M5 and above.
    set_wire_rc -clock -layer M5
}
read_constraints

# LIBRARY AND LAYERS
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
