# LEAF NETS OF THE TREE
# The global router keeps the tree to M4 and up (MIN_CLK_ROUTING_LAYER) only
# on nets that drive no register: a net that reaches a register or clock-gate
# clock pin is routed like a signal, from M2. On run r24's routed database the
# leaf net of shaper.bucket[11]'s gated clock, 16 flops and 21.5 fF, had 64
# of its 76 um on M2 and M3, and its far clock pins read 74.8 ps of slew at SS
# (sign-off: 67.1 ps at TT, against 60) where the placement estimate after
# the tree had read 47.0 ps. Over r24's 1,194 leaf nets the routed slew stayed
# within 5 ps of that estimate except on three such shaper leaves (47.0, 49.2
# and 47.4 ps estimated; 74.8, 63.2 and 61.1 routed), which lie among 64 that
# overlap in one 25 by 30 um patch and detour there.
#
# So the leaf nets are timed here with the signal layers' wire (M2 and M3), and
# the driver of each that leaves a load pin over CLOCK_LEAF_SLEW ps at SS is
# cloned: the clone hangs on the driver's own input net, so that its loads
# keep the level's depth, and takes the half of the loads beyond the median
# along the longer side of their box. Driver and clone stand at the centres of
# their halves; the legalizer places them. On r24's tree 44 ps takes in every
# leaf net that routed over 55 ps, and 24 leaf nets of 1,146.
#
# A leaf net here is one whose loads are mostly registers, clock gates or
# macros. The tree's branch nets drive buffers, and some of them one register
# besides; run r25 split 21 such level-6 branches of the register tree with
# the leaves, and its ready set's registers then spread 41.4 ps at SS against
# the pick loop's 25 ps (r21: 28.5 ps), with the worst setup path captured
# through a halved branch. Halving a branch moves every leaf below it.

if {![info exists ::env(CLOCK_LEAF_SLEW)]} {
    set ::env(CLOCK_LEAF_SLEW) 44
}

proc ::clock_leaf_nets {} {
    # Tree nets (clknet_*) driven by a buffer, with at least four loads of
    # which more than half are no buffer. Each entry holds the net, its
    # driver and its loads, as odb objects, and the loads' worst slew.
    set leaves {}
    foreach sta_net [get_nets -quiet clknet_*] {
        set net [sta::sta_to_db_net $sta_net]
        set driver ""
        set loads {}
        set buffers 0
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            lappend loads $iterm
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
        if {2 * $buffers < [llength $loads] && $driver ne "" && [llength $loads] >= 4
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [list $net $driver $loads $worst]
        }
    }
    return $leaves
}

proc ::split_clock_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layers {M2 M3}
    estimate_parasitics -placement

    set split {}
    set leaves [::clock_leaf_nets]
    set counts {}
    foreach bound {40 45 50 55 60 70} {
        set over 0
        foreach leaf $leaves {
            if {[lindex $leaf 3] > $bound} {
                incr over
            }
        }
        lappend counts "$over over $bound ps"
    }
    puts "clock split: [llength $leaves] leaf nets, [join $counts {, }] at SS on M2 and M3"
    foreach leaf $leaves {
        if {[lindex $leaf 3] > $::env(CLOCK_LEAF_SLEW)} {
            lappend split $leaf
        }
    }

    set count 0
    foreach entry $split {
        lassign $entry net driver loads worst
        set points {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set xs [lsort -integer [lmap p $points {lindex $p 1}]]
        set ys [lsort -integer [lmap p $points {lindex $p 2}]]
        set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set kept [lrange $points 0 [expr {$half - 1}]]
        set moved [lrange $points $half end]

        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        set clone [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$count"]
        set clone_net [odb::dbNet_create $block "clknet_split_$count"]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $clone_net
        foreach point $moved {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        foreach {target group} [list $inst $kept $clone $moved] {
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 1]
                incr sy [lindex $point 2]
            }
            set n [llength $group]
            $target setLocation [expr {$sx / $n}] [expr {$sy / $n}]
            $target setPlacementStatus PLACED
        }
        puts [format "clock split: %s (%s, %d loads, %.1f ps at SS on M2 and M3) split, %d loads to clkbuf_split_%d" \
                  [$net getName] [[$inst getMaster] getName] [llength $loads] $worst [llength $moved] $count]
        incr count
    }

    estimate_parasitics -placement
    set after 0.0
    foreach leaf [::clock_leaf_nets] {
        set after [expr {max($after, [lindex $leaf 3])}]
    }
    puts [format "clock split: %d of %d leaf nets split; worst leaf pin slew %.1f ps at SS on M2 and M3" \
              $count [llength $leaves] $after]
    source $::env(LAYER_PARASITICS_FILE)
}

if {![info exists ::clock_split_procs_only]} {
    ::split_clock_leaves
}
