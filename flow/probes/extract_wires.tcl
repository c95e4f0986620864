# PROBE: DOES THE EXTRACTOR CHANGE THE STORED WIRES?
# Takes a signature of every routed net's wire data (its entries' opcodes and values), runs extract_parasitics as the
# ECO stage did, and counts the nets whose signature changed, printing the first three. On route-11's routed database
# all 159,930 changed: the extractor reorders the wires, which is why the ECO stage now extracts in a session of its
# own (flow/extract.tcl). Run from the project's root on a routed database:
#   FLOW_SDC=constraints/func.sdc INPUT_DB=build/flow/detail_route/detail_route.odb STAGE_DIR=/tmp/probe \
#   openroad -no_init -no_splash -exit -threads 4 flow/probes/extract_wires.tcl
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
proc wire_keys {block} {
    set keys [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set n [$wire length]
        set s "$n [$wire count] [$wire getLength]"
        for {set i 0} {$i < $n} {incr i} {
            append s " [$wire getOpcode $i]:[$wire getData $i]"
        }
        dict set keys [$net getName] $s
    }
    return $keys
}
set before [wire_keys $block]
puts "PROBE wires before: [dict size $before]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set after [wire_keys $block]
set changed 0; set shown 0
dict for {name s} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $s} {
        incr changed
        if {$shown < 3} { puts "PROBE changed $name\n  before [string range [dict get $before $name] 0 300]\n  after  [string range $s 0 300]"; incr shown }
    }
}
puts "PROBE wires after: [dict size $after], changed $changed"
