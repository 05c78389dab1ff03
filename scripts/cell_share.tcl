source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_ODB)

# A miss that stands in signoff/pending under its own key is printed but not counted.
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
set failures 0
proc miss {key message} {
    if {[lsearch -exact $::pending_keys $key] >= 0} {
        puts "PENDING ($key): $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# CELLS
# The SLVT share counts logic cells as the flow's cap does: taps, ties and
# fillers are left out. The cell area takes every standard cell but fillers
# and decaps, so that a routed database reads like a placed one.

set cell_count 0
set slvt_count 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    if {$type eq "CORE"} {
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
if {!$cell_count} {
    utl::error FLW 961 "no standard cell in $::env(CHECK_ODB)"
}

# FREE CORE AREA
# Each macro takes its own box grown by the halo, clipped to the core.

set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macro_area 0.0
set keep_out_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [area $box]}]
    set width [expr {min([$box xMax] + $halo_x, [$core xMax]) - max([$box xMin] - $halo_x, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo_y, [$core yMax]) - max([$box yMin] - $halo_y, [$core yMin])}]
    set keep_out_area [expr {$keep_out_area + double($width) * $height / $dbu / $dbu}]
}
set core_area [area $core]
set free_area [expr {$core_area - $keep_out_area}]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox]]}]
}

# SHARES

set slvt_percent [expr {100.0 * $slvt_count / $cell_count}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "cell share: SLVT %d of %d cells, %.1f%% (limit %s%%)" \
    $slvt_count $cell_count $slvt_percent $::env(SLVT_MAX_PERCENT)]
puts [format "cell share: utilization %.1f%%, %.0f um2 of cells in %.0f um2 (core %.0f, macros %.0f, macros with halos %.0f, rows %.0f)" \
    $utilization $cell_area $free_area $core_area $macro_area $keep_out_area $row_area]
puts [format "cell share: %.1f%% of the core with macros counted in" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {$slvt_percent > $::env(SLVT_MAX_PERCENT)} {
    miss slvt_share [format "SLVT share %.1f%% is over %s%%" $slvt_percent $::env(SLVT_MAX_PERCENT)]
}
# Utilization is judged only against a ceiling given for the database at hand.
if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
    if {$utilization > $::env(UTILIZATION_MAX)} {
        miss utilization [format "utilization %.1f%% is over %s%%" $utilization $::env(UTILIZATION_MAX)]
    }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "cell share: $verdict, $::env(CHECK_ODB)"
set result [open $::env(CHECK_RESULT) w]
puts $result $verdict
close $result
