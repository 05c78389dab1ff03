source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)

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

# The port budgets count from the mean arrival of the built tree, which is
# measured when the SDC is read. It is read again for each set of parasitics.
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
    return $slacks
}

# PRE-ROUTE SLACK
# Global-route parasitics on the routed netlist, so that the parasitics are the
# only difference. The database keeps the guides of global routing. Where they
# are missing the nets are routed again with the flow's layer settings.

if {![grt::have_routes]} {
    source $::env(FLOW_DIR)/global_route.tcl
    global_route
}
estimate_parasitics -global_routing
set estimated [endpoint_slacks]

# EXTRACTED SLACK

read_spef $::env(CHECK_SPEF)
set extracted [endpoint_slacks]
if {![dict size $estimated] || ![dict size $extracted]} {
    utl::error FLW 981 "no constrained setup endpoint"
}

# WORST ENDPOINTS
# A positive difference is slack that the estimate showed and extraction took away.

set count 200
set limit 30.0
set ranked [lrange [lsort -real -stride 2 -index 1 $estimated] 0 [expr {2 * $count - 1}]]
set report [open $::env(REPORTS_DIR)/correlate_slack.rpt w]
puts $report "Setup slack with global-route parasitics against extraction, worst $count endpoints by the estimate (ps)"
puts $report "[file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SPEF)], [file tail $::env(CHECK_SDC)]"
puts $report ""
puts $report [format "%-60s %10s %10s %10s" endpoint estimated extracted difference]
set differences {}
set within 0
foreach {endpoint slack} $ranked {
    if {![dict exists $extracted $endpoint]} {
        utl::error FLW 982 "$endpoint has no extracted slack"
    }
    set difference [expr {$slack - [dict get $extracted $endpoint]}]
    lappend differences $difference
    if {abs($difference) <= $limit} {
        incr within
    }
    puts $report [format "%-60s %10.1f %10.1f %+10.1f" $endpoint $slack [dict get $extracted $endpoint] $difference]
}
close $report

set worst 0.0
foreach difference $differences {
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
}
set total [llength $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / $total}]
set magnitude 0.0
foreach difference $differences {
    set magnitude [expr {$magnitude + abs($difference)}]
}
set magnitude [expr {$magnitude / $total}]
set estimated_worst [lindex $ranked 1]
set extracted_worst [lindex [lsort -real -stride 2 -index 1 $extracted] 1]

set verdict PASS
if {$within < $total} {
    set message [format "%d of %d endpoints differ by more than %.0f ps" [expr {$total - $within}] $total $limit]
    if {[lsearch -exact $pending_keys slack_correlation] >= 0} {
        puts "PENDING (slack_correlation): $message"
    } else {
        puts "FAIL: $message"
        set verdict FAIL
    }
}
puts [format "correlate slack: %s, %d of %d within %.0f ps, difference worst %+.1f, mean %+.1f, mean magnitude %.1f ps, WNS %.1f estimated, %.1f extracted" \
    $verdict $within $total $limit $worst $mean $magnitude $estimated_worst $extracted_worst]
set result [open $::env(CHECK_RESULT) w]
puts $result $verdict
close $result
