# MACRO NETS
# A router run on a routed database stops with DRT-1231 (a pin without an access point) on macro pins whose nets
# keep their wires: route-6's second detailed-routing stage stopped so in its second iteration on 17 data pins of
# the record banks 2 and 10, nets that the stage had not changed. Their wires are taken off before the router runs,
# so that it routes them again from their guides. Returns the number of nets cleared.
proc clear_macro_net_wires {block} {
    set cleared 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Runs the router with the arguments given. Should it stop with DRT-1231 on further pins, their nets' wires are
# taken off as well, named from the router's messages in the stage's log, and the router runs once more.
proc route_clearing_blocked_pins {block log args} {
    if {![catch {detailed_route {*}$args} message]} {
        return 0
    }
    set text [read [open $log]]
    set cleared 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        }
        if {$inst eq "NULL"} continue
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set wire [[$term getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    if {$cleared == 0} {
        error $message
    }
    puts "router stopped: $message; cleared the wires of $cleared more nets and routing again"
    detailed_route {*}$args
    return $cleared
}
