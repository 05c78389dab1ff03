source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/view_arcs.tcl
set_thread_count $::env(VIEW_THREADS)

set corner $::env(CORNERS)
set sdc $::env(CHECK_SDC)

# HAND-OFF SDC
# The block is timed from the hand-off file itself, so it must read without
# the project.

set source [open $sdc]
set text [read $source]
close $source
foreach pattern {{\msource\M} {\$::env} {at_mean_arrival} {FLOW_DIR} {/opt/}} {
    if {[regexp -line "^\[^#\]*$pattern.*$" $text line]} {
        error "check views: $sdc depends on the project: $line"
    }
}

# ROUTED BLOCK

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# The model is written without drivers and with its port delays and derates
# set aside, so the block is timed the same way. The derates are kept aside
# to time the block once more with them.
set derates {}
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
    rename ::$command ::kept_$command
}
proc ::set_driving_cell {args} {}
proc ::set_input_delay {args} {}
proc ::set_output_delay {args} {}
proc ::set_timing_derate {args} {
    lappend ::derates $args
}
source $sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
    rename ::$command {}
    rename ::kept_$command ::$command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ARCS

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set inputs [data_ports input]
set outputs [data_ports output]

set nominal [dict merge [output_arcs $outputs $corner ""] [input_arcs $inputs $clocks $corner ""]]
set slews [output_slews $outputs $corner ""]
foreach derate $derates {
    set_timing_derate {*}$derate
}
set derated [dict merge [output_arcs $outputs $corner ""] [input_arcs $inputs $clocks $corner ""]]

set sink [open $::env(CHECK_ARCS) w]
foreach clock $clocks {
    puts $sink "clock $clock [expr {[get_property [get_clocks $clock] period]}] [clock_source $clock]"
}
set count 0
foreach kind {nominal derated} {
    dict for {key values} [set $kind] {
        dict for {rf value} $values {
            puts $sink [format "%s %s %s %.5f" $kind [join $key] $rf $value]
            incr count
        }
    }
}
dict for {port values} $slews {
    dict for {rf value} $values {
        puts $sink [format "slew %s %s %.5f" $port $rf $value]
        incr count
    }
}
puts $sink "end $count"
close $sink
puts "check views: [dict size $nominal] arcs of the block at $corner"

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
