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
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# The stock clock estimate of 51 ohm/um is for M2; clock nets run on M5 and above.
set_wire_rc -clock -layer M5

# LIBRARY AND LAYERS
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
