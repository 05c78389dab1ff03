# Clock arrival at the registers and at the register files' clock pins, for
# the one corner that CORNERS names in this session.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}
set corner $::env(CORNERS)

# Midway between the early and the late arrival of the rising edge.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# REGISTERS

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "name == CLK"] {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend arrivals $time
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 941 "no register clock pin on $clock_name has an arrival"
    }
    set sorted [lsort -real $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set mean($clock_name) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s %s registers: %d pins, insertion %.1f mean, %.1f to %.1f, skew %.1f ps" \
        $corner $clock_name [llength $arrivals] $mean($clock_name) $earliest $latest [expr {$latest - $earliest}]]
}

# SKEW BY UNIT REGION
# The pick loop's budget holds 25 ps of skew between the ready set's own
# registers (Kunene-TXSCH design plan, section Derived sizes), and the port
# budgets count from the clk mean. Registers are grouped by their unit, and
# those of the ready set also by where they sit: inside its region or not.

# The region is released before detailed placement, so the report takes it
# as everything west of the macro row, as the floorplan drew it.
set block [ord::get_db_block]
set row_left ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set x [lindex [$inst getLocation] 0]
        if {$row_left eq "" || $x < $row_left} {
            set row_left $x
        }
    }
}
if {$row_left eq ""} {
    utl::error FLW 942 "the database has no register file"
}

array unset unit_arrivals
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    set time [arrival $pin]
    if {$time eq ""} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set unit [lindex [split $cell_name .] 0]
    if {$unit eq $cell_name} {
        set unit top
    }
    regsub {\[[0-9]+\]$} $unit {} unit
    if {$unit eq "ready_set"} {
        set inst [sta::sta_to_db_inst $cell]
        if {[lindex [$inst getLocation] 0] < $row_left} {
            set unit "ready_set (region)"
        } else {
            set unit "ready_set (outside)"
        }
    }
    lappend unit_arrivals($unit) $time
}
foreach unit [lsort [array names unit_arrivals]] {
    set sorted [lsort -real $unit_arrivals($unit)]
    set count [llength $sorted]
    set unit_mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    puts [format "clock %s unit %-22s %6d pins, mean %6.1f (%+6.1f from clk mean), %6.1f to %6.1f, skew %5.1f ps" \
        $corner $unit $count $unit_mean [expr {$unit_mean - $mean(clk)}] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# PORT REGISTERS
# Registers that a port reaches in one step, whose clock arrival the port
# budgets count against the clk mean.

set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact {clk reg_clk rst_n} $name] >= 0 || [string match scan_* $name] || [string match reg_* $name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set register_pins {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend register_pins [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} {
        lappend register_pins [get_full_name [get_cells -of_objects $start]]/CLK
    }
}
set flop_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    dict set flop_pins [get_full_name $pin] 1
}
set port_arrivals {}
foreach name [lsort -unique $register_pins] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [dict exists $flop_pins $name]} {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend port_arrivals $time
        }
    }
}
if {![llength $port_arrivals]} {
    utl::error FLW 943 "no port register has an arrival"
}
set sorted [lsort -real $port_arrivals]
puts [format "clock %s port registers: %d pins, %+.1f to %+.1f from clk mean, skew %.1f ps" \
    $corner [llength $sorted] [expr {[lindex $sorted 0] - $mean(clk)}] [expr {[lindex $sorted end] - $mean(clk)}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

# REGISTER FILES
# Each register file's clocks come through its own clock gates. An arrival
# before the registers that drive the macro inputs eats into their 50 ps of hold.

foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "name =~ *clk"] {
    set time [arrival $pin]
    if {$time eq ""} {
        puts [format "clock %s macro %s: no arrival" $corner [get_full_name $pin]]
        continue
    }
    puts [format "clock %s macro %-40s %.1f ps, %+.1f from the clk register mean" \
        $corner [get_full_name $pin] $time [expr {$time - $mean(clk)}]]
}

report_clock_skew -setup
report_clock_skew -hold

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
