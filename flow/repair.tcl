# HOLD REPAIR IN PASSES
# repair_timing -hold can give up with RSZ-0064 while a further call still finds fixes. In run route-5's hold stage
# one call stopped at -50.3 ps after 1,093 buffers, nearly all of the misses on input ports into the port registers;
# a second call on that database took the worst hold slack to -18.4 ps with 93 more buffers in five minutes. The
# repair is therefore called again while the worst hold slack stays below zero and the last call raised it, at most
# four times. Each call's result goes to the log.
proc repair_hold_passes {margin utilization} {
    set last [sta::worst_slack_cmd min]
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -hold -hold_margin $margin -max_utilization $utilization
        set slack [sta::worst_slack_cmd min]
        puts [format "hold repair pass %d: worst hold slack %.1f ps (%.1f ps before)" $pass \
            [expr {$slack * 1e12}] [expr {$last * 1e12}]]
        if {$slack >= 0 || $slack - $last < 0.5e-12} {
            return $pass
        }
        set last $slack
    }
    return [expr {$pass - 1}]
}
