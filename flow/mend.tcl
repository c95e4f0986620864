# HOLD MISSES LEFT AFTER THE REPAIR
# Where repair_timing leaves an endpoint (route-5's hold stage left the scan input of
# u_selector.g_entry[8].static_q[0] at -18.4 ps after three calls), buffers are put in front of that pin alone, one
# at a time beside its cell, until its hold slack reaches the margin or the limit is reached. On route-5's hold
# database one BUFx2 took that pin to +1.6 ps. The pin's setup slack is
# read first, and a pin with less than 100 ps of setup slack is left as it is. The buffers are named from the prefix
# (without -buffer_name, insert_buffer crashed in makeNewInstName). Returns the endpoints and buffers.
proc mend_hold_endpoints {cell limit margin prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set endpoints 0
    set buffers 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        incr endpoints
        for {set k 0} {$k < $limit} {incr k} {
            if {[get_property $pin slack_min] >= $margin || [get_property $pin slack_max] < 100} break
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${prefix}_$buffers -net_name ${prefix}_${buffers}_net
            incr buffers
        }
        puts [format "hold endpoint %s: %d buffers, hold slack %.1f ps, setup slack %.1f ps" $name $k \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    return [list $endpoints $buffers]
}
