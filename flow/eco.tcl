# ECO ROUND ON THE ROUTED DATABASE
# Reads the detailed-routed database before fill, times it on OpenRCX
# extraction at each corner, and repairs the setup and hold misses that are
# left. Only new and resized cells move, only the nets whose pins changed or
# moved lose their wires, and the router rebuilds those. With nothing to
# repair the database is written unchanged. Run through the flow's 'run'
# target, so that the platform, both corners and the hooks' variables are set.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/final_rc.tcl

set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/eco_drt.spef

proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_slacks {label} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set line [format "eco: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
                  $setup [sta::total_negative_slack -max] $hold]
    puts $line
    return [list $setup $hold]
}

# Hold is repaired to 2 ps beyond the SDC's uncertainty, in ps like the SDC.
if {![info exists ::env(ECO_HOLD_MARGIN)]} {
    set ::env(ECO_HOLD_MARGIN) 2
}
# A hold buffer goes only where setup keeps this much slack after it. The
# tree stage keeps 100 ps, which left r15's worst hold endpoints unmended here.
if {![info exists ::env(ECO_HOLD_SETUP_RESERVE)]} {
    set ::env(ECO_HOLD_SETUP_RESERVE) 40
}
# The installed resizer counts iterations per endpoint. On run r15's routed
# database each took about 25 s at three threads, and the worst slack went
# from -61.5 to -25.8 ps in the first 27 and then stopped moving.
if {![info exists ::env(ECO_MAX_ITERATIONS)]} {
    set ::env(ECO_MAX_ITERATIONS) 8
}

eco_extract $spef
lassign [eco_slacks "routed"] setup hold
# The SDC is in ps, so slacks read in ps.
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN)} {
    puts "eco: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit
}

# Cells before the repair, with where they stand and what they are.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# The resizer builds a buffered net from the global route as soon as the
# parasitics come from routing, and the router's guides in the routed database
# do not reach every pin (RSZ-0074 on net22353, seven pins, run r15), so setup
# is repaired by sizing, threshold swaps and pin swaps only, which keep every
# net as it is. Hold is mended as after the tree, one buffer at each short
# endpoint whose setup can pay for it, put in by odb.
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(ECO_MAX_ITERATIONS) \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
eco_slacks "after setup repair"

set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set eco_buffers 0
for {set round 1} {$round <= $::env(HOLD_MEND_ROUNDS)} {incr round} {
    # Paths are gone once a slack query updates timing, so pins come first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_HOLD_MARGIN)] {
        lappend endpoints [$path pin]
    }
    set loads {}
    foreach pin $endpoints {
        if {![$pin is_top_level_port] && [get_property $pin slack_max] > $::env(ECO_HOLD_SETUP_RESERVE)} {
            lappend loads [sta::sta_to_db_pin $pin]
        }
    }
    if {![llength $loads]} {
        break
    }
    foreach iterm $loads {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $hold_master eco_hold_$eco_buffers]
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block eco_hold_net_$eco_buffers]
        $iterm disconnect
        $iterm connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        incr eco_buffers
    }
    puts "eco: hold round $round, [llength $loads] buffers"
}
puts "eco: $eco_buffers hold buffers"
eco_slacks "after hold mending"

# Cells that stayed as they were are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

eco_extract $spef
eco_slacks "after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
