# FAR SINKS OF THE BUILT TREE
# The tree builder can hang a sink on a branch net whose driver stands far
# from it. On run r23's tree the level-6 net clknet_6_13__leaf_clk_regs,
# driven from x = 78.6 um in the ready-set region, also drove a leaf buffer and
# a snapshot-word flop at x = 166 to 168 um, 96 and 98 um away; the flop's
# clock pin read 98.1 ps of slew at SS on the routed extraction, against
# sign-off's 60 ps at TT, and a larger driver only took it to 79.4 ps.
#
# Each load of a tree net that lies more than CLOCK_SINK_REACH um (Manhattan)
# from its driver moves to the net of the same level and clock whose driver is
# nearest to it, if that driver is at most half as far. Nets of one level hang
# on drivers of one depth, so the sink keeps the level's insertion delay: on
# r23's tree the seven sinks so moved arrived 35 ps earlier than on their long
# nets (297 against 332 ps at the snapshot-word flop, placement estimate), in
# line with the rest of the level.
# The level and the clock come from the tree builder's names:
# clknet_<level>_<index>__leaf_<clock>, clknet_<level>_<index>_0_<clock> and
# clknet_leaf_<index>_<clock>.

if {![info exists ::env(CLOCK_SINK_REACH)]} {
    set ::env(CLOCK_SINK_REACH) 75
}

proc ::clock_net_class {name} {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} $name -> clock]} {
        return "leaf $clock"
    }
    if {[regexp {^clknet_([0-9]+)_[0-9]+__leaf_(.+)$} $name -> level clock]} {
        return "$level f $clock"
    }
    if {[regexp {^clknet_([0-9]+)_[0-9]+_0_(.+)$} $name -> level clock]} {
        return "$level 0 $clock"
    }
    return ""
}

proc ::clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::move_far_clock_sinks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]

    # Drivers of each class of tree net.
    set classes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set class [::clock_net_class [$net getName]]
        set driver [::clock_net_driver $net]
        if {$class eq "" || $driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        if {$found} {
            dict lappend classes $class [list $net $x $y]
        }
    }

    set moved 0
    dict for {class nets} $classes {
        foreach entry $nets {
            lassign $entry net dx dy
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    continue
                }
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance <= $reach} {
                    continue
                }
                set best ""
                set best_distance $distance
                foreach other $nets {
                    lassign $other other_net ox oy
                    if {$other_net eq $net} {
                        continue
                    }
                    set d [expr {abs($x - $ox) + abs($y - $oy)}]
                    if {$d < $best_distance} {
                        set best $other_net
                        set best_distance $d
                    }
                }
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {$best eq "" || $best_distance > $distance / 2} {
                    puts [format "clock reach: %s stays on %s, %.1f um from its driver (nearest other driver of the level %.1f um)" \
                              $name [$net getName] [expr {$distance / $dbu}] [expr {$best_distance / $dbu}]]
                    continue
                }
                $iterm disconnect
                $iterm connect $best
                incr moved
                puts [format "clock reach: %s from %s (%.1f um) to %s (%.1f um)" $name [$net getName] \
                          [expr {$distance / $dbu}] [$best getName] [expr {$best_distance / $dbu}]]
            }
        }
    }
    puts "clock reach: $moved sinks moved"
}

::move_far_clock_sinks
