read_db $::env(RESULTS_DIR)/6_final.odb
read_lef -library $::env(CHECK_LEF)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check lef: FAIL $message"
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster txsch]
if {$master eq "NULL"} {
    error "check lef: the LEF has no txsch"
}
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

# OUTLINE

if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "size [$master getWidth] x [$master getHeight] against the die's $width x $height"
}

# SYMMETRY
# The top may flip the block about either axis but never turn it.

set symmetry [list [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
if {$symmetry ne {1 1 0}} {
    fail "symmetry X Y R90 is $symmetry, the top needs exactly X and Y"
}

# PINS
# Shapes by layer and rectangle in the die's frame, and the edge that each
# signal pin sits on.

proc side {xl yl xh yh} {
    set sides {}
    if {$xl == 0} { lappend sides W }
    if {$xh == $::width} { lappend sides E }
    if {$yl == 0} { lappend sides S }
    if {$yh == $::height} { lappend sides N }
    return [expr {[llength $sides] ? [join $sides ""] : "inside"}]
}

set block_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
            lappend shapes [list [[$box getTechLayer] getName] {*}$rect [side {*}$rect]]
        }
    }
    dict set block_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend shapes [list [[$box getTechLayer] getName] {*}$rect [side {*}$rect]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}

set sides {}
foreach name [lsort -unique [concat [dict keys $block_pins] [dict keys $lef_pins]]] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name of the block is not in the LEF"
        continue
    }
    if {![dict exists $block_pins $name]} {
        fail "pin $name of the LEF is not in the block"
        continue
    }
    lassign [dict get $block_pins $name] type direction shapes
    if {[dict get $lef_pins $name] ne [dict get $block_pins $name]} {
        fail "pin $name: LEF [dict get $lef_pins $name], block [dict get $block_pins $name]"
    }
    foreach shape $shapes {
        dict incr sides "$type [lindex $shape 0] [lindex $shape end]"
    }
}

# SUPPLY
# VDD and VSS are pins on M9 only, and their shapes are exactly the M9 straps.

foreach name {VDD VSS} type {POWER GROUND} {
    if {![dict exists $lef_pins $name]} {
        fail "no supply pin $name"
        continue
    }
    lassign [dict get $lef_pins $name] pin_type direction shapes
    if {$pin_type ne $type} {
        fail "$name is $pin_type in the LEF"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "M9"} {
        fail "$name has shapes on $layers"
    }
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set rect [list [expr {[$wire xMin] - $x0}] [expr {[$wire yMin] - $y0}] [expr {[$wire xMax] - $x0}] [expr {[$wire yMax] - $y0}]]
            lappend straps [list M9 {*}$rect [side {*}$rect]]
        }
    }
    if {[lsort $straps] ne $shapes} {
        fail "$name: [llength $shapes] pin shapes on M9 against [llength $straps] straps, or at other places"
    }
    puts "check lef: $name [llength $shapes] shapes on M9, equal to the straps"
}

# OBSTRUCTIONS
# Each of M1 to M7 must be blocked over the whole core. The rectangles are
# cut on a grid of their own edges, and every cell inside the core must lie
# in one of them.

set core [$block getCoreArea]
set core_rect [list [expr {[$core xMin] - $x0}] [expr {[$core yMin] - $y0}] [expr {[$core xMax] - $x0}] [expr {[$core yMax] - $y0}]]
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covers {rects area} {
    lassign $area cxl cyl cxh cyh
    set xs [list $cxl $cxh]
    set ys [list $cyl $cyh]
    foreach rect $rects {
        lassign $rect xl yl xh yh
        foreach x [list $xl $xh] { if {$x > $cxl && $x < $cxh} { lappend xs $x } }
        foreach y [list $yl $yh] { if {$y > $cyl && $y < $cyh} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect xl yl xh yh
                if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return [list $x $y]
            }
        }
    }
    return {}
}

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
        continue
    }
    set hole [covers [dict get $obstructions $layer] $core_rect]
    if {[llength $hole]} {
        fail "the obstruction on $layer leaves the core open at $hole"
    }
}

# The grid stays inside the obstructions, so that the parent cannot route
# over it. Only the supply pins on M9 are left open.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M9"} continue
            set rect [list [expr {[$wire xMin] - $x0}] [expr {[$wire yMin] - $y0}] [expr {[$wire xMax] - $x0}] [expr {[$wire yMax] - $y0}]]
            if {![dict exists $obstructions $layer] || [llength [covers [dict get $obstructions $layer] $rect]]} {
                fail "$name wire on $layer at $rect is not under an obstruction"
            }
        }
    }
}

# REPORT

set report [open $::env(CHECK_REPORT) w]
puts $report "pins: [dict size $block_pins] in the block, [dict size $lef_pins] in the LEF"
dict for {key count} $sides {
    puts $report "  $key: $count shapes"
}
dict for {layer rects} $obstructions {
    puts $report "obstruction $layer: [join $rects {, }]"
}
puts $report "core $core_rect, die 0 0 $width $height (database units)"
puts $report "symmetry X Y R90: $symmetry"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
puts "check lef: [dict size $block_pins] pins compared, [llength $failures] failures"

set result [open $::env(CHECK_RESULT) w]
puts $result [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $result
