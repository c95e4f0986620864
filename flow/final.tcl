set ::clock_tree_built 1
source flow/load.tcl
set out $::env(STAGE_DIR)

# DATABASE, DEF AND NETLIST
global_connect
write_db $out/baqm.odb
write_def $out/baqm.def
source flow/fill.tcl
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $out/baqm.v
write_abstract_lef -bloat_occupied_layers $out/baqm.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/baqm.spef
# The kit has one set of extraction rules; each corner reads the SPEF by name, as in the ECO stage.
foreach corner {slow fast} {
    read_spef -corner $corner $out/baqm.spef
}

# REPORT
set report $out/report.txt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -group_path_count 5 > $out/worst_paths.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 > $out/worst_hold.txt
