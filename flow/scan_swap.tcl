# Plain flops become SDFH scan flops. SE goes to scan_en now, SI is left open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "port scan_en has no net"
}

set swap {}
foreach {plain scan} $::env(SCAN_CELL_MAP) {
    dict set swap $plain [$db findMaster $scan]
}

set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swap $name]} {
        if {[string match DFF* $name]} {
            lappend plain_left "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [dict get $swap $name]

    # swapMaster needs equal pin lists, so the flop is rebuilt under its own name.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

if {[llength $plain_left]} {
    utl::error FLW 912 "[llength $plain_left] flops have no scan twin: [lrange $plain_left 0 9]"
}
puts "scan swap: $swapped flops replaced"

# REGISTER FILE CLOCK GATES
# Sized up to drive the macro clock pin within the slew limit (physical.mk).
set gate_master [$db findMaster $::env(REGISTER_FILE_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 913 "no master $::env(REGISTER_FILE_GATE_CELL) for the register file clock gates"
}
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(REGISTER_FILE_GATE_PATTERN) {
        if {[string match $pattern $name]} {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                utl::error FLW 914 "$name matches a register file gate pattern but is [[$inst getMaster] getName]"
            }
            $inst swapMaster $gate_master
            incr sized
            break
        }
    }
}
# Eight context banks and the snapshot file, a read and a write gate each.
if {$sized != 18} {
    utl::error FLW 915 "$sized register file clock gates sized, expected 18"
}
puts "register file clock gates: $sized sized to $::env(REGISTER_FILE_GATE_CELL)"

# STARTING UTILIZATION
# Taken here, with the scan flops in and before placement repair trades
# synthesis buffers for its own, and read again by the floorplan check.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set starting [expr {100.0 * $start_area / $core_area}]
set record [open $::env(RESULTS_DIR)/starting_utilization.txt w]
puts $record [format "%.2f" $starting]
close $record
puts [format "starting utilization %.2f%%" $starting]
