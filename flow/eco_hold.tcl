# ECO HOLD BUFFERS ON THE ROUTED DATABASE
# The last hold misses that no threshold swap can mend (a path whose cells are
# all of the slowest flavour already, such as a scan input's port buffers)
# get a hold buffer in front of the failing pin, and only the nets that
# change are routed again.
#
# The SDC is sourced after the extraction is read, so that the port budgets'
# reference registers (at_mean_arrival) are picked on extracted clock
# arrivals, as sign-off picks them. Picked on the router's estimates, as the
# flow's SDC had them, run r17's scan_in[0] path read +1.6 ps where sign-off
# read -1.3 ps; picked here it reads -0.5 ps.
#
# The round reads the database that the swaps wrote (5_2_route.odb) and the
# extraction of the router's database (the swaps change no wire), and writes
# 5_2_route_hold.odb only if the new nets route with no violation and setup
# holds. With no failing endpoint it writes nothing.

# More than a handful of misses means that the repair before routing fell
# short, and the round refuses.
if {![info exists ::env(ECO_HOLD_BUFFER)]} {
    set ::env(ECO_HOLD_BUFFER) BUFx2_ASAP7_75t_R
}
if {![info exists ::env(ECO_HOLD_BUFFERS_MAX)]} {
    set ::env(ECO_HOLD_BUFFERS_MAX) 20
}

# Endpoints within 5 ps of a hold miss get a buffer too. The final database,
# extracted again after fill, read run r19's worst hold at FF 2.6 ps below
# this round's reading of the router's extraction (0.37 against -2.19 ps).
if {![info exists ::env(ECO_HOLD_MARGIN)]} {
    set ::env(ECO_HOLD_MARGIN) 5
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FLOW_DIR)/final_rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_drt.spef
}
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE, INCREMENTAL
# The global router starts from the guides of the routed database and, at the
# end of the round, routes only the nets that the edits changed. Every other
# net keeps the guides that its wires were routed in. A global route of all
# nets here gave every net new guides, and the detailed router then stopped on
# pins of untouched nets (DRT-1231 on scan-enable pins in runs r21 and r22)
# and left shorts on each net that it routed again.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set setup_before [sta::worst_slack -max]
puts [format "eco hold: routed setup WNS %.2f ps, hold WNS %.2f ps" $setup_before [sta::worst_slack -min]]

# CLOCK DRIVERS
# Sign-off holds clock pins to 60 ps of slew at TT. In run r19 the last leaf
# of one bucket's gated clock and the reg_clk leaf at the register reset flop
# reached 62.2 and 61.0 ps there (68.8 and 75.7 ps at SS), with wire delay
# most of it, so only a larger driver helped: BUFx12f took the bucket's pins
# to 57.6 ps at TT. Every leaf driver of a pin over ECO_CLOCK_SLEW at SS
# becomes BUFx12f, which is 1.1 times the TT slew on these nets.
if {![info exists ::env(ECO_CLOCK_SLEW)]} {
    set ::env(ECO_CLOCK_SLEW) 63
}
set clock_cell BUFx12f_ASAP7_75t_L
set clock_drivers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set cell [get_cells -of_objects $driver]
        if {[string match BUFx*_ASAP7_75t_* [get_property $cell ref_name]]} {
            dict set clock_drivers [get_full_name $cell] $cell
        } else {
            utl::error FLW 957 "eco hold: clock pin [get_full_name $pin] over $::env(ECO_CLOCK_SLEW) ps is driven by [get_property $cell ref_name], not a buffer"
        }
    }
}
set block [ord::get_db_block]
set new_insts {}
set touched {}
# A driver that is already BUFx12f stays where it is with its wires. In run
# r21 such a driver was moved and its two reg_clk nets routed again, which
# left 31 shorts against their double-spaced wires.
dict for {name cell} $clock_drivers {
    set before [get_property $cell ref_name]
    if {$before eq $clock_cell} {
        puts "eco hold: clock driver $name is $clock_cell already"
        continue
    }
    replace_cell $cell $clock_cell
    set inst [sta::sta_to_db_inst $cell]
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
    puts "eco hold: clock driver $name from $before to $clock_cell"
}

# SLEW BUFFERS
# Sign-off holds every pin to the Liberty limit of 320 ps at SS on its own
# extraction. In run r21 one register port scan flop (SDFHx1, whose SLVT
# flavour has no usable timing) drove a long net to 326 to 331 ps at its far
# pins. A net with a pin over ECO_SLEW gets a buffer beside its driver that
# takes every load.
if {![info exists ::env(ECO_SLEW)]} {
    set ::env(ECO_SLEW) 300
}
if {![info exists ::env(ECO_SLEW_BUFFER)]} {
    set ::env(ECO_SLEW_BUFFER) BUFx4_ASAP7_75t_R
}
set slew_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::env(ECO_SLEW)} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && ![dict exists $slew_nets [get_full_name $net]]} {
            dict set slew_nets [get_full_name $net] [format "%s at %.1f ps" [get_full_name $pin] $slew]
        }
    }
}
set dbu [$block getDefUnits]
set slew_count 0
dict for {net_name worst} $slew_nets {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$driver eq "" || ![llength $loads]} {
        utl::error FLW 958 "eco hold: slew on $net_name ($worst) has no driving cell pin to buffer"
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        utl::error FLW 959 "eco hold: slew on clock net $net_name ($worst)"
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    foreach it [$new_net getITerms] {
        if {[$it isOutputSignal]} {
            lappend new_insts [$it getInst]
        }
    }
    lappend touched $db_net $new_net
    puts "eco hold: slew buffer eco_slew_$slew_count on $net_name ($worst), [llength $loads] loads"
    incr slew_count
}

# Pins are collected before any slack query on them.
set names {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend names [get_full_name [get_property $path endpoint]]
}
puts "eco hold: [llength $names] endpoints under $::env(ECO_HOLD_MARGIN) ps of hold slack: $names"
if {![llength $names] && ![llength $new_insts]} {
    exit
}
if {[llength $names] > $::env(ECO_HOLD_BUFFERS_MAX)} {
    utl::error FLW 951 "eco hold: [llength $names] failing endpoints, more than ECO_HOLD_BUFFERS_MAX ($::env(ECO_HOLD_BUFFERS_MAX)); the repair before routing is short"
}

# A failing pin on a net of more than ECO_HOLD_SHARED_PINS loads, driven by
# a one-input cell, gets its buffer in front of that driver instead, so that
# the wide net keeps its wires and only the driver's small input net is
# routed again. In run r22 the buffer at ready_set.parked[408]/SE split a
# 43-pin scan-enable net; routed again on its own, that net kept 15 shorts and
# spacing violations in the ready set. Every load of the wide net then gets
# the buffer's delay: the round's setup check below covers them.
if {![info exists ::env(ECO_HOLD_SHARED_PINS)]} {
    set ::env(ECO_HOLD_SHARED_PINS) 8
}
set targets {}
foreach name $names {
    set pin [get_pins $name]
    set target $pin
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$driver ne "" && [llength $loads] > $::env(ECO_HOLD_SHARED_PINS)} {
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] == 1} {
            set target [lindex $inputs 0]
            puts "eco hold: $name shares its net with [llength $loads] loads; the buffer goes in front of [get_full_name $target]"
        }
    }
    dict set targets [get_full_name $target] $target
}

set count 0
dict for {target_name target} $targets {
    set iterm [sta::sta_to_db_pin $target]
    set old_net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $target \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    set new_net [$iterm getNet]
    foreach it [$new_net getITerms] {
        if {[$it isOutputSignal]} {
            lappend new_insts [$it getInst]
        }
    }
    lappend touched $old_net $new_net
    incr count
}

# Only the new buffers move, with two sites kept free on each side: a buffer
# placed against a flop took the flop's scan-enable pin's access point, and
# the router stopped (DRT-1231) on that untouched net.
set padded {}
foreach inst $new_insts {
    lappend padded [get_cells [$inst getName]]
}
set_placement_padding -instances $padded -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    set box [$inst getBBox]
    puts [format "eco hold: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "eco hold: estimate with %d buffers, setup WNS %.2f ps, hold WNS %.2f ps" \
          [llength $new_insts] [sta::worst_slack -max] [sta::worst_slack -min]]

# Only the nets whose pins changed lose their wires. The global router then
# routes only nets without wires, and the detailed router keeps the rest.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco hold: routing [$net getName] again"
}
global_route -end_incremental -verbose
# Should the detailed router still find no access point on a pin of an
# untouched net (DRT-1231), that net loses its wires and is routed again in
# its own guides, up to five times.
set drc_report $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt
proc eco_hold_markers {report} {
    set markers 0
    set nets {}
    set boxes {}
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            set line [string trim $line]
            if {[string match "violation type:*" $line]} {
                incr markers
            } elseif {[string match "srcs:*" $line]} {
                foreach src [lrange $line 1 end] {
                    if {[string match "net:*" $src]} {
                        lappend nets [string range $src 4 end]
                    }
                }
            } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                lappend boxes [list $x1 $y1 $x2 $y2]
            }
        }
        close $file
    }
    return [list $markers [lsort -unique $nets] $boxes]
}
# Signal nets of the instances within ECO_HOLD_CLEAR um of a violation. On
# run r22 the same short on M4 near the west edge, where the port pins crowd
# the layer, came back in each attempt with only its own two nets routed
# again; their neighbours' wires leave the router room to move them.
if {![info exists ::env(ECO_HOLD_CLEAR)]} {
    set ::env(ECO_HOLD_CLEAR) 5
}
proc eco_hold_neighbours {block boxes} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(ECO_HOLD_CLEAR) * $dbu)}]
    set nets {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set bx1 [expr {round($x1 * $dbu) - $reach}]
        set by1 [expr {round($y1 * $dbu) - $reach}]
        set bx2 [expr {round($x2 * $dbu) + $reach}]
        set by2 [expr {round($y2 * $dbu) + $reach}]
        foreach inst [$block getInsts] {
            set ib [$inst getBBox]
            if {[$ib xMax] < $bx1 || [$ib xMin] > $bx2 || [$ib yMax] < $by1 || [$ib yMin] > $by2} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return [dict values $nets]
}
# Violations left at the router's end (run r22's third try left one short
# between the driver's input net and a neighbour on M4) cost the signal nets
# named in them their wires, and the router runs again, within the same five
# attempts. Clock nets keep their wires.
set markers 0
set restarts 0
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        lassign [eco_hold_markers $drc_report] markers marker_nets marker_boxes
        if {!$markers || $attempt >= 5} {
            break
        }
        set clear {}
        foreach name $marker_nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend clear $net
            }
        }
        # From the second attempt on, the neighbours' wires go too.
        if {$attempt >= 2} {
            lappend clear {*}[eco_hold_neighbours $block $marker_boxes]
        }
        puts "eco hold: $markers violations left, routing [llength [lsort -unique $clear]] nets again"
        foreach net [lsort -unique $clear] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        continue
    }
    # A pin without an access point costs a restart of its own, not one of
    # the five attempts: run r23's round met DRT-1231 on a new scan-enable
    # pin in each of its first two sessions.
    if {[incr restarts] > 8 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        utl::error FLW 955 "eco hold: detailed route stopped: $message"
    }
    incr attempt -1
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 956 "eco hold: no instance $inst_name for DRT-1231"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco hold: no access point on $inst_name/$pin_name, routing [$net getName] again too"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {$markers} {
    utl::error FLW 952 "eco hold: the router left $markers violations"
}
if {![design_is_routed]} {
    utl::error FLW 953 "eco hold: nets left unrouted"
}
set setup_after [sta::worst_slack -max]
if {$setup_after < 0 && $setup_after < $setup_before} {
    utl::error FLW 954 [format "eco hold: setup fell from %.2f to %.2f ps" $setup_before $setup_after]
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_hold.odb
puts "eco hold: [llength $new_insts] buffers routed with no violation, [dict size $clock_drivers] of them clock drivers"
