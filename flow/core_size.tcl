source $::env(FLOW_DIR)/scan_area.tcl

# The flow drops dead logic right after this hook, so it is dropped first
# here and the core is sized on what stays.
eliminate_dead_logic

# CELL AREA AFTER THE SCAN SWAP

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [scan_swapped_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [scan_swapped_area $inst]}]
    }
}

# CORE OUTLINE
# The starting utilization counts macros and scan flops. The aspect ratio is
# the die's, which is the outline that the top sees in the abstract, so the
# core is a little longer than 4:1 by the margin. The height is a whole number
# of rows and the width a whole number of sites.

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($::env(UTILIZATION_TARGET) / 100.0)}]

# (core_area / h + 2 m) = ratio (h + 2 m), solved for the core height h
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2.0 * $margin * ($ratio - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

if {[info exists ::env(FROZEN_CORE_SIZE)] && $::env(FROZEN_CORE_SIZE) ne ""} {
    puts [format "core size: %.3f x %.3f um at the target, held at the frozen %s" $core_width $core_height $::env(FROZEN_CORE_SIZE)]
    lassign $::env(FROZEN_CORE_SIZE) core_width core_height
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "core size: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um at %.1f%%, die %.3f x %.3f um (%.3f:1)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]
