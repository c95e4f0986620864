# TREE NETS
proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# REGISTERS ON BRANCH NETS
# A register whose clock net also drives tree buffers arrives a buffer ahead of the leaves and sees the branch net's
# slew, which is sized for buffer inputs. Sign-off found 59 register clock pins over its 60 ps limit at the typical
# corner on route-7's routed layout, the worst (159.3 ps) a walk-word register on such a net. The registers of each
# such net get a tree buffer of their own at their centre, which puts them at the depth of the leaves. Moving them to
# nearby leaf nets instead piled many registers on a few nets and delayed the release gate's 256 port registers by
# 225 ps. Clock gates stay where the builder put them. Returns the registers and nets.
proc leaf_register {term} {
    set master [[$term getInst] getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc buffer_branch_registers {block master} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_buffer [driver $net]]} continue
        set registers {}
        set buffers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[is_buffer [$term getInst]]} {
                incr buffers
            } elseif {[leaf_register $term]} {
                lappend registers $term
            }
        }
        if {$buffers > 0 && [llength $registers] > 0} {
            dict set nets [$net getName] $registers
        }
    }
    set count 0
    set index 0
    dict for {name terms} $nets {
        set sum_x 0
        set sum_y 0
        foreach term $terms {
            lassign [$term getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $term disconnect
        }
        set buffer [odb::dbInst_create $block $master "clkbuf_leaf_$index"]
        set net [odb::dbNet_create $block "clkbuf_leaf_${index}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $name]
        [$buffer findITerm Y] connect $net
        foreach term $terms {
            $term connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
        $buffer setPlacementStatus PLACED
        incr count [llength $terms]
        incr index
    }
    return [list $count [dict size $nets]]
}

# LEAF BUFFERS
# Under the small gated trees the builder leaves leaf buffers at the tree's branch points, up to 105 um from their
# registers (u_ingest's skid gate: seven registers within 13 um, their buffer 100 um away, 122 ps of clock slew at
# the slow corner, where sign-off allows 60 ps at the typical one). A leaf buffer more than 20 um from its registers'
# centre moves to that centre. A leaf net whose registers spread over more than 50 um is split along its longer side,
# and the far half gets a second buffer fed from the same net as the first, in up to three rounds. Returns the
# buffers moved and the nets split.
proc leaf_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {![leaf_register $term]} {
            return {}
        }
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term $x $y]
    }
    return $sinks
}

proc centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc repair_leaves {block} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set split_count 0
    for {set round 0} {$round < 3} {incr round} {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || ![is_buffer [set buffer [driver $net]]]} continue
            set sinks [leaf_sinks $net]
            if {[llength $sinks] == 0} continue
            set xs [lmap sink $sinks {lindex $sink 1}]
            set ys [lmap sink $sinks {lindex $sink 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set split 0
            if {$width + $height > 50 * $dbu && [llength $sinks] > 1} {
                set split 1
                set axis [expr {$width >= $height ? 1 : 2}]
                set sorted [lsort -integer -index $axis $sinks]
                set half [expr {[llength $sorted] / 2}]
                set far [lrange $sorted $half end]
                set twin [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$split_count"]
                set twin_net [odb::dbNet_create $block "clkbuf_split_${split_count}_net"]
                $twin_net setSigType CLOCK
                [$twin findITerm A] connect [[$buffer findITerm A] getNet]
                [$twin findITerm Y] connect $twin_net
                foreach sink $far {
                    set term [lindex $sink 0]
                    $term disconnect
                    $term connect $twin_net
                }
                lassign [centre $far] x y
                $twin setLocation $x $y
                $twin setPlacementStatus PLACED
                set sinks [lrange $sorted 0 [expr {$half - 1}]]
                incr split_count
            }
            lassign [centre $sinks] x y
            lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
            if {$split || abs($buffer_x - $x) + abs($buffer_y - $y) > 20 * $dbu} {
                $buffer setLocation $x $y
                incr moved
            }
        }
    }
    return [list $moved $split_count]
}
