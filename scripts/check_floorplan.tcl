# Holds the placed design and the flow settings to the floorplan and scan
# targets: utilization, outline, halos, pin sides, macro row, scan chains,
# routing layers and cell density per unit.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# A miss that stands in signoff/pending under its own key is held to the figures of its row.
set pending_keys {}
if {[info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)]} {
    set pending [open $::env(PENDING_FILE)]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $pending
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION AND OUTLINE

# The starting utilization is the floorplan stage's own figure, with the scan
# flops in and before placement. Placement repair then trades synthesis
# buffers for its own, which carry the resizer's names, so the synthesized
# cells that are left are reported beside it.

set added_pattern {^(place|input|output|rebuffer|split|clone|wire|hold|TAP_|PHY_|tie)[0-9_]}
set cell_area 0.0
set start_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
        if {![regexp $added_pattern [$inst getName]]} {
            set start_area [expr {$start_area + $area}]
        }
    }
}
set remaining [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set starting_file [file join [file dirname $::env(CHECK_ODB)] starting_utilization.txt]
set starting 0.0
if {![file exists $starting_file]} {
    fail "no starting utilization from the floorplan stage in $starting_file"
} else {
    set record [open $starting_file]
    set text [read $record]
    close $record
    if {![regexp {^\s*([0-9.]+)\s*$} $text -> starting]} {
        fail "unreadable starting utilization in $starting_file"
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "utilization %.1f%% starting (target %s%%), %.1f%% now, %.1f%% in synthesized cells, %d cells, core %.1f x %.1f um, aspect %.2f" \
    $starting $::env(UTILIZATION_TARGET) $utilization $remaining [llength $cells] [um [$core dx]] [um [$core dy]] $aspect]
if {abs($starting - $::env(UTILIZATION_TARGET)) > 0.5} {
    fail [format "starting utilization %.1f%% is off the %s%% target" $starting $::env(UTILIZATION_TARGET)]
}
# Above 60% the clock tree and hold repair have no room left.
if {$utilization > 60.0} {
    fail [format "utilization %.1f%% is over 60%%" $utilization]
}

# OUTLINE
# The die is the outline that the top places, so its aspect is held to half a
# percent, the most that rounding the core to whole rows can move it. Its area
# bar is the specification's, read from the limits.

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
set limits_file [file join $::env(PROJECT_ROOT) signoff txsch.limits.toml]
set die_area_max ""
if {[file exists $limits_file]} {
    set record [open $limits_file]
    set text [read $record]
    close $record
    regexp {figure\s*=\s*"die_area_um2"[^\n]*\n\s*max\s*=\s*([0-9.]+)} $text -> die_area_max
}
puts [format "die %.3f x %.3f um, aspect %.3f, area %.1f um2 (limit %s)" $die_width $die_height $die_aspect $die_area $die_area_max]
if {$die_area_max eq ""} {
    fail "no die_area_um2 limit in $limits_file"
} elseif {$die_area > $die_area_max} {
    fail [format "die area %.1f um2 is over the %s um2 limit" $die_area $die_area_max]
}
if {abs($die_aspect / $::env(ASPECT_RATIO) - 1.0) > 0.005} {
    fail [format "die aspect %.3f, expected %s" $die_aspect $::env(ASPECT_RATIO)]
}
if {$die_width < $die_height} {
    fail "the long side of the die is not east-west"
}

# MACRO ROW
# Every macro sits on the south core edge. Each mirrored macro has an
# unmirrored one to its east across the pair channel, with pins facing.

set halo $::env(MACRO_ROWS_HALO_X)
set row {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
        fail "macro [$inst getName] is not on the south core edge"
    }
    lappend row [list [$box xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set mirrored 0
for {set index 0} {$index < [llength $row]} {incr index} {
    set inst [lindex $row $index 1]
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    incr mirrored
    set partner [lindex $row [expr {$index + 1}] 1]
    if {$partner eq "" || [$partner getOrient] ne "R0" || [[$partner getMaster] getName] ne [[$inst getMaster] getName]} {
        fail "mirrored macro [$inst getName] has no facing partner"
        continue
    }
    set channel [um [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]]
    if {abs($channel - 12.0) > 0.5} {
        fail [format "pair channel at [$inst getName] is %.2f um, expected 12" $channel]
    }
}
if {$mirrored != 4} {
    fail "$mirrored mirrored macros, expected 4 pairs"
}
set middle [lindex $row [expr {[llength $row] / 2}] 1]
if {[[$middle getMaster] getName] ne "fakeregfile_64x64"} {
    fail "the snapshot register file is not at the centre of the row"
}
set row_left [um [lindex $row 0 0]]
set row_right [um [[[lindex $row end 1] getBBox] xMax]]
set margin_west [expr {$row_left - [um [$core xMin]]}]
set margin_east [expr {[um [$core xMax]] - $row_right}]
if {abs($margin_west - $margin_east) > 1.0} {
    fail [format "macro row is off centre by %.2f um" [expr {$margin_west - $margin_east}]]
}

# HALOS AND CHANNELS
# No cell centre inside a macro or its halo, once placement is legal.

set legal [string match *3_place.odb $::env(CHECK_ODB)]
set inside_halo 0
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        set reach [expr {round($halo * $dbu)}]
        set reach_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
        if {$legal && $x > [$keep_out xMin] - $reach && $x < [$keep_out xMax] + $reach && $y > [$keep_out yMin] - $reach_y && $y < [$keep_out yMax] + $reach_y} {
            incr inside_halo
            break
        }
    }
}
if {$inside_halo} {
    fail "$inside_halo cells inside a macro halo"
}
# The halo leaves no row in the pair channels and the gaps between groups,
# and the grant channel keeps a soft blockage.
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 1} {
    fail "no soft blockage in the grant channel"
}
if {2 * $halo < 10.0} {
    fail "a halo of $halo um leaves rows in the 10 um gaps between macro groups"
}

# PINS

set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_x ""
set expect_layers [dict create north {M5} south {M5} west {M4 M6}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name on [[$box getTechLayer] getName], expected M9"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + $dbu} {
        set side west
    } elseif {$y >= [$die yMax] - $dbu} {
        set side north
    } elseif {$y <= [$die yMin] + $dbu} {
        set side south
    } else {
        set side east
    }
    if {[regexp {^(fetch_|clk$)} $name]} {
        set expected north
    } elseif {[regexp {^grant_} $name]} {
        set expected south
    } else {
        set expected west
    }
    if {$side ne $expected} {
        fail "port $name is on the $side edge, expected $expected"
        continue
    }
    if {$layer ni [dict get $expect_layers $side]} {
        fail "port $name is on $layer"
    }
    dict set pin_x $name $x
}
set clock_x [dict get $pin_x clk]
if {abs($clock_x - $core_mid) > $dbu} {
    fail [format "clk pin is %.2f um from the centre" [um [expr {$clock_x - $core_mid}]]]
}
foreach {name x} $pin_x {
    if {[string match fetch_req_* $name] && $x >= $clock_x} {
        fail "request pin $name is not west of clk"
    }
    if {[string match fetch_cpl_* $name] && $x <= $clock_x} {
        fail "completion pin $name is not east of clk"
    }
    if {[string match grant_* $name]} {
        set snapshot_box [$middle getBBox]
        set next_box [[lindex $row [expr {[llength $row] / 2 + 1}] 1] getBBox]
        if {$x <= [$snapshot_box xMax] || $x >= [$next_box xMin]} {
            fail "grant pin $name is not in the channel east of the snapshot macro"
        }
    }
}

# ROUTING LAYERS

if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}

# SCAN CHAINS

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Follows a chain from its scan_in port through SI and QN to the scan_out
# port. Repair may have put buffers on any link, so every buffer tree on the
# way is searched.
proc next_link {net index} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [output_iterm_of $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list none {}]
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] <= 100000} {
        lassign [next_link $net $index] kind object
        if {$kind eq "port"} {
            return [list $flops 1]
        }
        if {$kind eq "none"} {
            break
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    return [list $flops 0]
}

proc output_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    lassign [trace_chain $index] flops complete
    if {!$complete} {
        fail "scan chain $index does not reach scan_out\[$index\]"
    }
    set clocks {}
    foreach inst $flops {
        dict set clocks [clock_root [$inst findITerm CLK]] 1
    }
    set expected [expr {$index == $::env(SCAN_CHAINS) - 1 ? "reg_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $expected]} {
        fail "scan chain $index is clocked by [dict keys $clocks], expected $expected"
    }
    if {$index < $::env(SCAN_CHAINS) - 1} {
        lappend lengths [llength $flops]
    }
    incr chained [llength $flops]
}
if {$chained != $scan_flops} {
    fail "$chained flops on chains, $scan_flops scan flops in the design"
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    puts [format "scan: %d flops, clk chains %d to %d" $scan_flops $shortest $longest]
    if {$mean == 0 || ($longest - $shortest) / $mean > 0.05} {
        fail "clk chains range from $shortest to $longest flops, over 5%"
    }
}
set plain 0
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops without scan"
}

# DENSITY PER UNIT
# A unit's region is the box around the middle 80% of its named cells. The
# density counts every cell in that box against its free area.

set units {}
foreach inst $cells {
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[./]} [$inst getName] -> unit]} {
        set box [$inst getBBox]
        dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set dense_units {}
set unit_densities {}
set centres {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]]
}
dict for {unit points} $units {
    if {[llength $points] < 50} {
        continue
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x1 [percentile $xs 0.1]
    set x2 [percentile $xs 0.9]
    set y1 [percentile $ys 0.1]
    set y2 [percentile $ys 0.9]
    set box_area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        set reach [expr {round($halo * $dbu)}]
        set overlap_x [expr {min($x2, [$keep_out xMax] + $reach) - max($x1, [$keep_out xMin] - $reach)}]
        set reach_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
        set overlap_y [expr {min($y2, [$keep_out yMax] + $reach_y) - max($y1, [$keep_out yMin] - $reach_y)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set box_area [expr {$box_area - [um $overlap_x] * [um $overlap_y]}]
        }
    }
    if {$box_area < 200.0} {
        continue
    }
    set used 0.0
    foreach centre $centres {
        lassign $centre x y area
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set used [expr {$used + $area}]
        }
    }
    set density [expr {100.0 * $used / $box_area}]
    puts [format "unit %-16s %5d cells, region %.0f x %.0f um, density %.1f%%" $unit [llength $points] \
        [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $density]
    lappend unit_densities [format "%s=%.1f" $unit $density]
    if {$density > 55.0} {
        puts [format "unit $unit region is at %.1f%% density, over 55%%" $density]
        lappend dense_units [format "%s=%.1f" $unit $density]
    }
}

# A listed miss passes only while no unit is denser than the figure of its row.
if {[llength $dense_units]} {
    if {[lsearch -exact $pending_keys floorplan_unit_density] < 0} {
        fail "unit regions over 55% density: [join $dense_units {, }]"
    } elseif {[catch {exec python3 $::env(PENDING_CHECK) --pending $::env(PENDING_FILE) --key floorplan_unit_density \
            --limit 55 {*}$unit_densities >@ stdout 2>@ stderr}]} {
        fail "unit regions denser than their pending row: [join $dense_units {, }]"
    }
}

# SLVT SHARE

set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set slvt_percent [expr {100.0 * $slvt / max(1, [llength $cells])}]
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt [llength $cells] $slvt_percent]
if {$slvt_percent > $::env(SLVT_MAX_PERCENT)} {
    fail [format "SLVT share %.1f%% is over %s%%" $slvt_percent $::env(SLVT_MAX_PERCENT)]
}

# RESULT

set result [open $::env(CHECK_RESULT) w]
if {[llength $failures]} {
    puts $result FAIL
    puts "check_floorplan: [llength $failures] failures"
} else {
    puts $result PASS
    puts "check_floorplan: PASS"
}
close $result
