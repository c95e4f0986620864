# One mode a session: the mode's SDC as sign-off reads it, with the port budgets resolved against this layout's
# registers, so that the written file stands alone.
source flow/platform.tcl
read_db $::env(INPUT_DB)
read_corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT)
