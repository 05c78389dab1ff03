source $::env(FLOW_DIR)/scan_area.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# MACRO ROW
# Context banks in facing pairs, snapshot at the centre. The west macro of a
# pair is mirrored so that both pin edges face the pair's channel. The macro
# width is no whole number of sites, so every origin is snapped to the site grid.

set context_macros [macros_of fakeregfile_128x64]
set snapshot_macros [macros_of fakeregfile_64x64]
if {[llength $context_macros] != 8 || [llength $snapshot_macros] != 1} {
    utl::error FLW 901 "expected 8 context and 1 snapshot register files, found [llength $context_macros] and [llength $snapshot_macros]"
}
set macro_width [expr {double([[[lindex $context_macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $context_macros 0] getMaster] getHeight]) / $dbu}]
set snapshot_width [expr {double([[[lindex $snapshot_macros 0] getMaster] getWidth]) / $dbu}]

set halo $::env(MACRO_ROWS_HALO_X)
set pin_margin 1.0
set pair_channel [snap 12.0 $site_width]
set group_gap [snap 10.0 $site_width]
set grant_gap [snap 16.0 $site_width]

set pair_width [expr {2 * $macro_width + $pair_channel}]
set row_width [expr {4 * $pair_width + $snapshot_width + 3 * $group_gap + $grant_gap}]
set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] $site_width]

set x $row_left
set groups {}
foreach {west east} [lrange $context_macros 0 3] {
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [snap [expr {$x + $macro_width + $pair_channel}] $site_width] $core_bottom] -orientation R0
    lappend groups [list $x [expr {$x + $pair_width}]]
    set x [snap [expr {$x + $pair_width + $group_gap}] $site_width]
}
set snapshot [lindex $snapshot_macros 0]
place_macro -macro_name [$snapshot getName] -location [list $x $core_bottom] -orientation R0
lappend groups [list $x [expr {$x + $snapshot_width}]]
set grant_pin_span [list [expr {$x + $snapshot_width + $pin_margin}] [expr {$x + $snapshot_width + $grant_gap - $pin_margin}]]
set grant_channel [list [expr {$x + $snapshot_width + $halo}] [expr {$x + $snapshot_width + $grant_gap - $halo}]]
set x [snap [expr {$x + $snapshot_width + $grant_gap}] $site_width]
foreach {west east} [lrange $context_macros 4 7] {
    place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [snap [expr {$x + $macro_width + $pair_channel}] $site_width] $core_bottom] -orientation R0
    lappend groups [list $x [expr {$x + $pair_width}]]
    set x [snap [expr {$x + $pair_width + $group_gap}] $site_width]
}

# The halo is made by cutting the rows around each macro at the tap cell
# step (MACRO_ROWS_HALO_X and _Y).
foreach inst [concat $context_macros $snapshot_macros] {
    $inst setPlacementStatus FIRM
}

# GRANT CHANNEL
# The pair channels and the gaps between groups keep no rows (the halo of
# MACRO_ROWS_HALO_X). The grant channel east of the snapshot macro keeps a
# strip of rows for the grant port buffers, under a soft blockage.

set macro_top [expr {$core_bottom + $macro_height}]
create_blockage -region [list [lindex $grant_channel 0] $core_bottom [lindex $grant_channel 1] $macro_top] -soft

# READY-SET REGION
# At the west end of the core, the whole core height, beside the macro row
# and clear of its halo, sized for READY_SET_DENSITY after the scan swap.
# Above the second pair (run r10), the region took the rows over the west
# macro group, the read data of those macros ran east over them to readers
# placed beyond the snapshot, and global routing overflowed by 15,141. Placed
# here, the same netlist met setup at placement and routed globally with no
# overflow (run r14b).
#
# Synthesis flattens the netlist, so only flops keep their unit name. The region therefore takes the ready set's flops, the context banks'
# bank-mask flops (the mask gates the pick in the same cycle) and every gate
# that drives only these, back to the next flop, port or macro. Gates shared
# with other units stay free, so that the region holds the pick logic alone.

proc is_boundary {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

set ready_set_insts {}
set bank_mask_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(READY_SET_PATTERN) $name] || [string match $::env(BANK_MASK_PATTERN) $name]} {
        dict set ready_set_insts $name $inst
        incr bank_mask_flops [string match $::env(BANK_MASK_PATTERN) $name]
    }
}
if {![dict size $ready_set_insts]} {
    utl::error FLW 902 "no instance matches READY_SET_PATTERN $::env(READY_SET_PATTERN)"
}
if {!$bank_mask_flops} {
    utl::error FLW 903 "no instance matches BANK_MASK_PATTERN $::env(BANK_MASK_PATTERN)"
}
set named_count [dict size $ready_set_insts]

set pending {}
dict for {name inst} $ready_set_insts {
    if {[is_boundary $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set exclusive 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![dict exists $ready_set_insts [[$iterm getInst] getName]]} {
            set exclusive 0
        }
    }
    if {$driver eq "" || !$exclusive || [dict exists $ready_set_insts [$driver getName]] || [is_boundary $driver]} {
        continue
    }
    dict set ready_set_insts [$driver getName] $driver
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
        }
    }
}

set ready_set_area 0.0
dict for {name inst} $ready_set_insts {
    set ready_set_area [expr {$ready_set_area + [scan_swapped_area $inst]}]
}
set ready_set_insts [dict values $ready_set_insts]
set region_area [expr {$ready_set_area / $::env(READY_SET_DENSITY)}]
set region_bottom [expr {$core_bottom + 1.0}]
set region_top [expr {$core_top - 1.0}]
set region_height [expr {$region_top - $region_bottom}]
set region_right [snap [expr {$row_left - $::env(MACRO_ROWS_HALO_X)}] $site_width]
set region_left [snap [expr {$region_right - $region_area / $region_height}] $site_width]
if {$region_left < $core_left} {
    utl::error FLW 904 [format "ready-set region needs %.0f um2, more than the %.0f um2 west of the macro row" \
        $region_area [expr {($region_right - $core_left) * $region_height}]]
}

set region [odb::dbRegion_create $block ready_set]
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($region_right * $dbu)}] [expr {round($region_top * $dbu)}]
set group [odb::dbGroup_create $region ready_set]
foreach inst $ready_set_insts {
    $group addInst $inst
}
puts [format "ready set: %d cells (%d by name, %d bank mask flops), %.0f um2 with scan flops, region %.1f x %.1f um" \
    [llength $ready_set_insts] $named_count $bank_mask_flops $ready_set_area [expr {$region_right - $region_left}] $region_height]

# PINS

set centre [snap [expr {($core_left + $core_right) / 2}] $site_width]
set die_top [expr {double([$die yMax]) / $dbu}]
# The pin is centred on its location, so it is set half its length inside
# the die edge.
place_pin -pin_name clk -layer M5 -location [list $centre [expr {$die_top - 0.2}]] -pin_size {0.024 0.4}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set request_pins [port_names {fetch_req_valid fetch_req_ready fetch_req_data[*]}]
set completion_pins [port_names {fetch_cpl_valid fetch_cpl_data[*]}]
set grant_pins [port_names {grant_valid grant_ready grant_data[*]}]
set pin_pitch 0.5
set request_span [expr {[llength $request_pins] * $pin_pitch}]
set completion_span [expr {[llength $completion_pins] * $pin_pitch}]
set_io_pin_constraint -pin_names $request_pins -region [format "top:%.3f-%.3f" [expr {$centre - 2 - $request_span}] [expr {$centre - 2}]]
set_io_pin_constraint -pin_names $completion_pins -region [format "top:%.3f-%.3f" [expr {$centre + 2}] [expr {$centre + 2 + $completion_span}]]
set_io_pin_constraint -pin_names $grant_pins -region [format "bottom:%.3f-%.3f" {*}$grant_pin_span]

set west_pins {}
foreach name [port_names *] {
    if {![regexp {^(fetch_|grant_|clk$)} $name]} {
        lappend west_pins $name
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 0.2 -corner_avoidance 2
