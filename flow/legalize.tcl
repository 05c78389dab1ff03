# CELLS OUT OF THE CHANNEL BLOCKAGES
# Repair buffers are put at their loads and drivers, also at the macro pins
# in the channels between the register files, where no row is left. From the
# bottom of a 36 um channel the legalizer can't reach the rows above it
# (DPL-0036), so every legalization of the flow first sets such cells just
# above the macro's halo.

proc ::lift_out_of_blockages {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set halo_x [expr {round($::env(MACRO_KEEPOUT_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_KEEPOUT_Y) * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo_x}] [$box yMin] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    set lifted 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set bbox [$inst getBBox]
        set x [$bbox xMin]
        set y [$bbox yMin]
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x < $right && [$bbox xMax] > $left && $y < $top && [$bbox yMax] > $bottom} {
                $inst setLocation $x $top
                incr lifted
                break
            }
        }
    }
    puts "legalize: $lifted cells lifted out of the macro row"
}

if {[llength [info procs ::orfs_detailed_placement]] == 0} {
    rename ::detailed_placement ::orfs_detailed_placement
    proc ::detailed_placement {args} {
        ::lift_out_of_blockages
        ::orfs_detailed_placement {*}$args
    }
}
