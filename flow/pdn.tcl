source flow/platform.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BANK BANDS
# The even banks span a band of x over the west arm and the odd banks a band of y along the south edge.
set even_x {1e9 -1e9}
set even_y {1e9 -1e9}
set odd_x {1e9 -1e9}
set odd_y {1e9 -1e9}
foreach inst [$block getInsts] {
    if {![regexp {u_record_store\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro} [$inst getName] -> bank]} continue
    set box [$inst getBBox]
    set group [expr {$bank % 2 ? "odd" : "even"}]
    set ${group}_x [list [expr {min([lindex [set ${group}_x] 0], [$box xMin] / double($dbu))}] \
                        [expr {max([lindex [set ${group}_x] 1], [$box xMax] / double($dbu))}]]
    set ${group}_y [list [expr {min([lindex [set ${group}_y] 0], [$box yMin] / double($dbu))}] \
                        [expr {max([lindex [set ${group}_y] 1], [$box yMax] / double($dbu))}]]
}
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# CORE GRID
# Cell rails on M1 and M2 are collected by thin M5 straps, which also cross the macros' M4 supply pins. M8
# and M9 carry the current from the bumps and meet M5 in via stacks. Signals keep M1 to M7.
set strap_width 1.6
set strap_spacing 2.0
set base_pitch 25.2
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $base_pitch -offset 2.0

# The SoC's bumps are 16 um across and stand 50 um apart per rail. At a third of the M8 pitch, two M9 straps of the
# bump's rail lie under most bumps and one under every other, and M9 carries no signals.
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch [expr {$base_pitch / 3}] \
    -offset 2.0

# A row of banks draws about 2.1 W/mm2 against 1.4 on average, so extra M8 straps halve the pitch over the bank
# bands.
foreach {layer band origin} [list M8 $odd_y $core_y M8 $even_y $core_y] {
    lassign $band low high
    set offset [expr {2.0 + $base_pitch / 2 + $base_pitch * ceil(($low - $origin - 2.0 - $base_pitch / 2) / $base_pitch)}]
    set count [expr {int(floor(($high - $origin - $offset - 2 * $strap_width - $strap_spacing) / $base_pitch)) + 1}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing -pitch $base_pitch \
        -offset $offset -number_of_straps $count
}

# The band's VSS straps pass 0.8 um below u_window.u_start and 4.2 um above it, so one more runs along its top
# edge. pdngen dropped such a strap without a message at 2.0 um from the VDD strap below; at 2.6 um it is kept.
set start_top [expr {[[[$block findInst u_window.u_start.u_macro] getBBox] yMax] / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $base_pitch -offset [expr {$start_top - $core_y + 0.2}] \
    -number_of_straps 1 -nets VSS

# Cut pitches keep the stacked V6 and the V8 arrays within the kit's spacing rules. Each M5 strap meets each M8
# strap in a via stack through M6 and M7; filling the whole 1.6 um of the M8 strap, the stacks cut every M6 track
# under it every 5.4 um, and M6 is the only horizontal signal layer over the macros. On route-4's hold database,
# global routing with this grid left 782 overflows (M6 733, nearly all under M8 straps); with the stacks held to
# two rows of cuts it left 32 (M6 18).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# WINDOW STATE GRID
# A 64x28 macro draws as much as a 64x256 from a seventeenth of its area. With two rows of cuts the stacks over
# them left 3.2 % of drop on VDD and 3.8 % on VSS, so here they fill the M8 strap, which costs M6 tracks only
# across these macros. pdngen removes the core grid's stacks anywhere in this grid's area but builds its own only
# where a strap crosses a macro, so the halo stops short of the VSS strap 0.8 um below u_window.u_start.
# A stack's M6 landing is as tall as its rows of cuts, and M6 may be at most 640 nm wide across its direction
# (sign-off drc, M6.W.2): a full stack of 20 rows drew 1.574 um on route-11's routed GDS (12 landings, two of them in
# the deck's sampled windows). Eight rows at 0.08 um draw 0.614 um.
define_pdn_grid -name window_state -voltage_domains CORE -macro -cells {fakeram7_64x28} -orient {R0 MY} \
    -halo {1.0 0.7 1.0 0.8}
add_pdn_connect -grid window_state -layers {M4 M5}
add_pdn_connect -grid window_state -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen

# CHECK AND WRITE
set report [open $::env(STAGE_DIR)/report.txt w]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.errors
    set count [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr count [[$box getTechLayer] getName]
        }
    }
    puts $report "$net passes check_power_grid; wires by layer: $count"
}
puts $report "bank bands: even x $even_x y $even_y, odd x $odd_x y $odd_y"
close $report
write_db $::env(STAGE_DIR)/pdn.odb
