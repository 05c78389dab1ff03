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
