# ECO ROUND ON THE ROUTED DATABASE
# Setup and hold are repaired by threshold swaps only: setup by a faster
# flavour on failing setup paths, hold by a slower one on failing hold paths
# that have setup slack to spare. The kit's flavours of a cell share one layout apart
# from the implant, so a swap changes no pin and no wire, and the routed
# database needs no new route. Buffering on the routed database stopped in
# the resizer (RSZ-0074, signal 11), and an incremental detailed route of 48
# nets took 36 GB and ended its first pass's third tenth with 1,855,167
# violations (run r16's record).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/final_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(OBJECTS_DIR)/eco_drt.spef

# Masters before the round, to list the swaps at the end.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# EXTRACTION

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc eco_slacks {label} {
    puts [format "eco: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
              [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
eco_slacks "routed"

# FLAVOURS
# Fastest last. A swap is taken only to a flavour that is not dont-use and
# has the same size.

set flavours {R L SL}
set dont_use $::env(DONT_USE_CELLS)

proc flavour_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
        return $tag
    }
    return ""
}

proc flavour_target {cell step} {
    global db flavours dont_use
    set name [get_property $cell ref_name]
    set tag [flavour_of $name]
    if {$tag eq ""} {
        return ""
    }
    set index [expr {[lsearch -exact $flavours $tag] + $step}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set target [regsub {_(SL|L|R)$} $name "_[lindex $flavours $index]"]
    # A pattern that matches the present cell as well bars a whole family
    # from synthesis (SDF* keeps the scan flops for the scan swap), not a
    # flavour, and does not bar the swap.
    foreach pattern $dont_use {
        if {[string match $pattern $target] && ![string match $pattern $name]} {
            return ""
        }
    }
    set master [$db findMaster $name]
    set target_master [$db findMaster $target]
    if {$target_master eq "NULL" || [$target_master getWidth] != [$master getWidth]} {
        return ""
    }
    return $target
}

# Clock tree cells keep their flavour, so that no clock arrival moves.
proc drives_clock {cell} {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc output_slack {cell min_max} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set candidates {}
foreach cell [get_cells *] {
    if {[flavour_of [get_property $cell ref_name]] ne "" && ![drives_clock $cell]} {
        lappend candidates $cell
    }
}
puts "eco: [llength $candidates] cells may change flavour"

# SETUP
# Every cell whose output lies on a failing path moves one flavour faster in
# each round.

if {![info exists ::env(ECO_SWAP_ROUNDS)]} {
    set ::env(ECO_SWAP_ROUNDS) 6
}
# A faster cell also shortens the hold paths through it.
set hold_guard 20
set setup_swaps 0
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    if {[sta::worst_slack -max] >= 0} {
        break
    }
    set swaps {}
    foreach cell $candidates {
        set faster [flavour_target $cell 1]
        if {$faster ne "" && [output_slack $cell max] < 0 && [output_slack $cell min] > $hold_guard} {
            lappend swaps [list $cell $faster]
        }
    }
    if {![llength $swaps]} {
        break
    }
    foreach swap $swaps {
        replace_cell {*}$swap
    }
    incr setup_swaps [llength $swaps]
    eco_slacks "setup round $round, [llength $swaps] swaps,"
}

puts "eco: $setup_swaps setup swaps"

# HOLD
# Every cell on a hold path under the margin whose pins all keep setup slack above the
# guard moves one flavour slower in each round: the path's own cells and its
# launching register, never a clock cell. A round that leaves setup failing
# where it passed before is undone, and the hold rounds stop there.

proc worst_pin_slack {cell min_max} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {![info exists ::env(ECO_HOLD_ROUNDS)]} {
    set ::env(ECO_HOLD_ROUNDS) 4
}
# The swaps aim at the hold round's margin, so that the round after them has
# few endpoints left to buffer. In run r21 the router's ECO pass could not
# route 19 hold buffers clean, while routing alone left FF hold at +1.5 ps
# (-0.5 ps after fill and extraction).
if {![info exists ::env(ECO_HOLD_MARGIN)]} {
    set ::env(ECO_HOLD_MARGIN) 5
}
set setup_guard 30
set hold_swaps 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    if {[sta::worst_slack -min] >= $::env(ECO_HOLD_MARGIN)} {
        break
    }
    set setup_before [sta::worst_slack -max]
    set swaps {}
    foreach cell $candidates {
        set slower [flavour_target $cell -1]
        if {$slower ne "" && [output_slack $cell min] < $::env(ECO_HOLD_MARGIN) && [worst_pin_slack $cell max] > $setup_guard} {
            lappend swaps [list $cell [get_property $cell ref_name] $slower]
        }
    }
    if {![llength $swaps]} {
        break
    }
    foreach swap $swaps {
        replace_cell [lindex $swap 0] [lindex $swap 2]
    }
    if {[sta::worst_slack -max] < 0 && [sta::worst_slack -max] < $setup_before} {
        foreach swap $swaps {
            replace_cell [lindex $swap 0] [lindex $swap 1]
        }
        eco_slacks "hold round $round undone, [llength $swaps] swaps,"
        break
    }
    incr hold_swaps [llength $swaps]
    eco_slacks "hold round $round, [llength $swaps] swaps,"
}
puts "eco: $hold_swaps hold swaps"
source $::env(FLOW_DIR)/slvt_cap.tcl
eco_slacks "after the ECO"

# SWAP LIST
# Extraction rewrites the order of every wire, and the database written after
# it broke the routing, DRC and LVS checks of run r15e (a 3 nm M2 stub moved
# to a path's end, which the GDS stream drops). This session writes no
# database, and flow/eco_apply.tcl makes the swaps on the router's database
# as read.
set swap_file [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
set listed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $before [$inst getName]] ne $master} {
        puts $swap_file [list [$inst getName] $master]
        incr listed
    }
}
close $swap_file
puts "eco: $listed cells listed for the swap"
