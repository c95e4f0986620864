set ::clock_tree_built 1
source flow/load.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. Route-11's routed layout had 81 ports on logic: the flow never
# buffered its ports, and only those that repair happened to buffer had one. buffer_ports buffers each input with loads
# and each output with a driver (on route-11's hold database, 71 inputs and 375 outputs); it skips the 23 outputs that
# share one constant net (agg_data[41:63], which the RTL ties low), so each of those gets a buffer of its own here.
# The buffers go in before global routing, so that repair and routing see them.
buffer_ports -inputs -outputs -max_utilization 75
proc buffer_shared_outputs {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set shared {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [llength [$net getBTerms]] > 1} {
            lappend shared $bterm
        }
    }
    set count 0
    foreach bterm $shared {
        set net [$bterm getNet]
        set inst [odb::dbInst_create $block $master "port_buffer_$count"]
        set out [odb::dbNet_create $block "port_buffer_net_$count"]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $bterm disconnect
        $bterm connect $out
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        incr count
    }
    return $count
}
puts "buffers on outputs that share a net: [buffer_shared_outputs BUFx2_ASAP7_75t_L]"

# TIE CELLS
# One tie-low cell drove 28 loads across the die on route-13's global routes (the 23 port buffers of agg_data[41:63],
# three flops' data inputs and two macro data pins), and its net's slew reached 599 ps at the slow corner, against the
# 320 ps limit. Each load gets a tie cell of its own beside it.
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
        lappend tie_ports $name/H
    } elseif {[string match TIELO* $name]} {
        lappend tie_ports $name/L
    }
}
foreach port [lsort -unique $tie_ports] {
    lassign [split $port /] cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$pin
}
detailed_placement

# GLOBAL ROUTE
# Tracks are kept back for the detailed router's vias and pin access where cell pins are: a quarter on M2, a fifth
# on M3 and less above, where no cell pin lies. With a quarter kept back on every layer, the route-1 database left
# 41,292 gcell overflows after the first passes (18,880 on M6, 10,671 on M4), and the overflow iterations took 2.5
# minutes each without converging. With these settings the same database left 11,529, most of them in the
# 20 um channel between the window's bitmap macros, which the floorplan has since widened.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10
pin_access

# The overflow iterations take about two minutes each at this size and remove little after the first few. Route-3's
# hold database kept 397 gcell overflows after six (330 on M6), and its run with the default 50 was still in
# iteration 15 after half an hour, so the rest is left to the detailed router.
global_route -congestion_iterations 8 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

# REPAIR ON ROUTED PARASITICS
# Slew, capacitance, setup and hold are repaired on the global routes, since the detailed routes follow them closely.
# Route-6 left setup to the tree stage's repair on placement parasitics and read -171 ps here and -334 ps once
# extracted, so a setup pass on the worst tenth of the failing endpoints now runs here (20 to 25 minutes).
estimate_parasitics -global_routing
# Extraction raised the slew of route-15's window mask lines (fan-out 16 to 48 from one-finger gates) by a median
# of 14.5% over this estimate, so the 977 pins that read 296 ps here (at most 319.4 ps) failed the 320 ps limit at
# SS once routed. A 20% margin takes 946 of them; on route-15's database it added 570 buffers and 0.2% of area.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 10 -max_utilization 75
# A second pass takes every endpoint that the first left failing. On route-11's database the first pass left 95
# (WNS -53.3 ps, TNS -0.77 ns, behind the gated window tree); a pass on all of them, run on the stage's finished
# database, left one endpoint at -1.9 ps in nine minutes at one thread.
repair_timing -setup -repair_tns 100 -max_utilization 75
source flow/repair.tcl
# Route-11 read hold +3.3 ps here and -6.2 ps at FF on the extracted routes. A 20 ps margin (route-12) put 15,493
# endpoints under it, against 957 at 10 ps, and its first call had not ended after 110 minutes, so the margin stays at
# the hold stage's 10 ps and the last few picoseconds are left to the ECO stage on extracted parasitics.
repair_hold_passes 10 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion_after_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules and has no diode cell of class ANTENNACELL. repair_antennas then
# stops with GRT-0246 and leaves no global routes behind (EST-0005 at the report), so it is not run here. The
# detailed routing stage checks the routed wires with check_antennas.

# REPORT
# The routed database is kept before the report, so that a failing report can be looked into without routing again.
write_db $::env(STAGE_DIR)/before_report.odb
estimate_parasitics -global_routing
set report $::env(STAGE_DIR)/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 \
    > $::env(STAGE_DIR)/worst_hold.txt
write_db $::env(STAGE_DIR)/global_route.odb
