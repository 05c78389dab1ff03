source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set work $::env(ESTIMATE_DIR)

proc endpoint_slacks {} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    set slacks {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    if {![dict size $slacks]} {
        utl::error FLW 985 "no constrained setup endpoint"
    }
    return $slacks
}

# SLACK UNDER EACH SET OF PARASITICS
if {![grt::have_routes]} {
    source $::env(FLOW_DIR)/global_route.tcl
    global_route
}
estimate_parasitics -global_routing
set slacks(estimate) [endpoint_slacks]
set variants {base routes}
foreach scale $::env(ESTIMATE_SCALES) {
    lappend variants scale_$scale
}
foreach variant $variants {
    read_spef $work/estimate_$variant.spef
    set slacks($variant) [endpoint_slacks]
}
read_spef $::env(CHECK_SPEF)
set extracted [endpoint_slacks]

# The base copy of the written SPEF must time as the estimate itself does.
set count 200
set ranked [lrange [lsort -real -stride 2 -index 1 $slacks(estimate)] 0 [expr {2 * $count - 1}]]
foreach {endpoint slack} $ranked {
    if {abs($slack - [dict get $slacks(base) $endpoint]) > 0.1} {
        utl::error FLW 986 "the written estimate gives $endpoint [dict get $slacks(base) $endpoint] ps against $slack ps"
    }
}

# WORST ENDPOINTS UNDER EACH
set limit 30.0
set report [open $::env(ESTIMATE_REPORT) w]
puts $report "Setup slack of the $count worst endpoints of each set of parasitics against extraction (ps)"
puts $report ""
puts $report [format "%-20s %8s %8s %8s %8s" parasitics within worst mean WNS]
foreach variant [list estimate {*}$variants] {
    set ranked [lrange [lsort -real -stride 2 -index 1 $slacks($variant)] 0 [expr {2 * $count - 1}]]
    set within 0
    set worst 0.0
    set sum 0.0
    foreach {endpoint slack} $ranked {
        set difference [expr {$slack - [dict get $extracted $endpoint]}]
        if {abs($difference) <= $limit} {
            incr within
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
        }
        set sum [expr {$sum + $difference}]
    }
    set line [format "%-20s %8d %+8.1f %+8.1f %8.1f" $variant $within $worst [expr {$sum / $count}] [lindex $ranked 1]]
    puts $report $line
    puts "estimate variants: $line"
}
close $report
set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
