# Extraction in a session of its own, for the ECO stage: INPUT_DB in, SPEF_OUT written.
# extract_parasitics rewrites the stored wires of every net into its own order (all 159,930 routed nets of route-11's
# routed database changed their wire data), and the detailed router, run in the same session afterwards, kept none
# of them: the ECO stage's router reported 2,743,121 violations at a fifth of its first iteration on that database.
# On the same database untouched by the extractor, an incremental global route and the router's first iteration kept
# the wires, with no violation at half of that iteration. The ECO stage's router therefore reads a database that the
# extractor has not touched.
source flow/platform.tcl
read_db $::env(INPUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
