source flow/load.tcl

# REPAIR
estimate_parasitics -placement
repair_design

# Repair works on the worst tenth of the failing endpoints, which sets the worst slack in a fraction of the time
# that all of them take at this size.
repair_timing -setup -repair_tns 10 -max_utilization 70

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# Legalization moves the cells that repair sized and buffered, which cost about 60 ps of worst slack at this
# size, so timing is repaired once more on the legal placement and the changes are legalized again.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_utilization 70
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report $::env(STAGE_DIR)/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
        incr cells
    }
}
set handle [open $report a]
puts $handle "standard cells $cells (taps and end caps aside)"
dict for {vt count} $counts {
    puts $handle [format "%-4s %6d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
close $handle
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $::env(STAGE_DIR)/worst_paths.txt
write_db $::env(STAGE_DIR)/place.odb
