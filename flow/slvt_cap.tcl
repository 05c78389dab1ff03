# SLVT CAP
# Repair picks SLVT wherever it gains, with no count. Cells with slack to spare
# go back to LVT, or to RVT where LVT lacks the cell, until the SLVT share is
# within SLVT_MAX_PERCENT. A swapped cell that ends with less than the margin
# goes back to SLVT, and the stage stops if the share can't be reached.

set slvt_margin [sta::time_sta_ui 20e-12]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cell_count
    }
}
set slvt_cells {}
foreach inst [get_cells *] {
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
        dict set slvt_cells [get_full_name $inst] $inst
    }
}
set slvt_limit [expr {int(floor($cell_count * $::env(SLVT_MAX_PERCENT) / 100.0))}]
puts [format "SLVT cap: %d of %d cells, limit %d" [dict size $slvt_cells] $cell_count $slvt_limit]

proc instance_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc higher_vt_cell {name} {
    foreach tag {L R} {
        set cell [get_lib_cells -quiet */[regsub {_SL$} $name "_$tag"]]
        if {[llength $cell]} {
            return [get_name [lindex $cell 0]]
        }
    }
    return ""
}

set excess [expr {[dict size $slvt_cells] - $slvt_limit}]
set tried {}
while {$excess > 0} {
    set candidates {}
    dict for {name inst} $slvt_cells {
        if {[dict exists $tried $name]} {
            continue
        }
        set slack [instance_slack $inst]
        if {$slack > $slvt_margin} {
            lappend candidates [list $name $slack]
        }
    }
    if {![llength $candidates]} {
        break
    }

    # Most slack first, in batches somewhat larger than the excess.
    set batch [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess + $excess / 4}]]
    set swapped {}
    foreach entry $batch {
        set name [lindex $entry 0]
        dict set tried $name 1
        set inst [dict get $slvt_cells $name]
        set slvt_master [get_property $inst ref_name]
        set target [higher_vt_cell $slvt_master]
        if {$target ne ""} {
            replace_cell $inst $target
            lappend swapped [list $name $slvt_master]
        }
    }

    set restored 0
    foreach entry $swapped {
        lassign $entry name slvt_master
        set inst [dict get $slvt_cells $name]
        if {[instance_slack $inst] < $slvt_margin} {
            replace_cell $inst $slvt_master
            incr restored
        } else {
            dict unset slvt_cells $name
        }
    }
    set excess [expr {[dict size $slvt_cells] - $slvt_limit}]
    puts [format "SLVT cap: %d swapped, %d restored, %d SLVT cells left" [llength $swapped] $restored [dict size $slvt_cells]]
}

set slvt_percent [expr {100.0 * [dict size $slvt_cells] / $cell_count}]
if {$excess > 0} {
    utl::error FLW 931 [format "SLVT share %.1f%% over %s%% with no cell left to swap" $slvt_percent $::env(SLVT_MAX_PERCENT)]
}
puts [format "SLVT cap: %.1f%% of cells" $slvt_percent]

# SUPPLY PINS OF ADDED CELLS
# Repair and hold buffers come without supply connections.
global_connect
