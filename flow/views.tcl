# One corner a session: with several loaded, the fast view took the slow corner's clock-to-output.
source flow/platform.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)


write_timing_model -library_name baqm_$corner $::env(STAGE_DIR)/baqm_$corner.lib
