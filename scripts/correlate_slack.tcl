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

# PATH PARTS
# The slack difference of an endpoint splits into the launch (clock and
# clock-to-output), the data path after it, and the required time, which
# holds the capture clock.
proc path_parts {endpoints} {
    set parts {}
    foreach endpoint $endpoints {
        set path [find_timing_paths -to [get_pins $endpoint] -path_delay max]
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set arrival [get_property [lindex $points end] arrival]
        set required [expr {$arrival + [get_property $path slack]}]
        dict set parts $endpoint [list $launch [expr {$arrival - $launch}] $required]
    }
    return $parts
}

# NET WIRE CAPACITANCE
proc wire_capacitances {nets} {
    set scene [sta::cmd_scene]
    set capacitances {}
    foreach net $nets {
        lappend capacitances [expr {[$net wire_capacitance $scene max] * 1e15}]
    }
    return $capacitances
}
set signal_nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "SIGNAL" && ![$db_net isSpecial] && [$db_net getWire] ne "NULL"} {
        lappend signal_nets $net
    }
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
set count 200
set limit 30.0
set ranked [lrange [lsort -real -stride 2 -index 1 $estimated] 0 [expr {2 * $count - 1}]]
set estimated_parts [path_parts [dict keys $ranked]]
set estimated_caps [wire_capacitances $signal_nets]

# EXTRACTED SLACK

read_spef $::env(CHECK_SPEF)
set extracted [endpoint_slacks]
if {![dict size $estimated] || ![dict size $extracted]} {
    utl::error FLW 981 "no constrained setup endpoint"
}
set extracted_parts [path_parts [dict keys $ranked]]
set extracted_caps [wire_capacitances $signal_nets]

# WORST ENDPOINTS
# A positive difference is slack that the estimate showed and extraction took away.

set report [open $::env(REPORTS_DIR)/correlate_slack.rpt w]
puts $report "Setup slack with global-route parasitics against extraction, worst $count endpoints by the estimate (ps)"
puts $report "[file tail $::env(CHECK_ODB)], [file tail $::env(CHECK_SPEF)], [file tail $::env(CHECK_SDC)]"
puts $report ""
puts $report "Launch, data and required are estimate less extraction, each on its own worst path to the endpoint,"
puts $report "which may start at another register under each. The difference is required less launch less data."
puts $report ""
puts $report [format "%-60s %10s %10s %10s %8s %8s %8s" endpoint estimated extracted difference launch data required]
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
    set parts {}
    foreach estimate [dict get $estimated_parts $endpoint] extraction [dict get $extracted_parts $endpoint] {
        lappend parts [expr {$estimate - $extraction}]
    }
    puts $report [format "%-60s %10.1f %10.1f %+10.1f %+8.1f %+8.1f %+8.1f" $endpoint $slack [dict get $extracted $endpoint] \
        $difference {*}$parts]
}

# Wire capacitance of every routed signal net, estimate against extraction,
# by the size of the extracted wire.
puts $report ""
puts $report "Wire capacitance of [llength $signal_nets] routed signal nets, global-route estimate against extraction"
puts $report ""
puts $report [format "%-16s %8s %14s %14s %8s" "extracted (fF)" nets "estimate (fF)" "extracted (fF)" ratio]
set bounds {0.0 0.5 1.0 2.0 4.0 8.0 16.0 1e9}
set all_estimated 0.0
set all_extracted 0.0
for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    set low [lindex $bounds $index]
    set high [lindex $bounds [expr {$index + 1}]]
    set nets 0
    set sum_estimated 0.0
    set sum_extracted 0.0
    foreach estimate $estimated_caps extraction $extracted_caps {
        if {$extraction >= $low && $extraction < $high} {
            incr nets
            set sum_estimated [expr {$sum_estimated + $estimate}]
            set sum_extracted [expr {$sum_extracted + $extraction}]
        }
    }
    set all_estimated [expr {$all_estimated + $sum_estimated}]
    set all_extracted [expr {$all_extracted + $sum_extracted}]
    if {!$nets || $sum_extracted <= 0.0} {
        continue
    }
    set label [expr {$high > 1e6 ? "$low and over" : "$low to $high"}]
    puts $report [format "%-16s %8d %14.1f %14.1f %8.3f" $label $nets $sum_estimated $sum_extracted [expr {$sum_estimated / $sum_extracted}]]
}
if {$all_extracted <= 0.0} {
    utl::error FLW 983 "no extracted wire capacitance"
}
puts $report [format "%-16s %8d %14.1f %14.1f %8.3f" all [llength $signal_nets] $all_estimated $all_extracted [expr {$all_estimated / $all_extracted}]]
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
        # A listed miss passes only while it is no worse than the figures of its row.
        puts "$message"
        set outside [expr {$total - $within}]
        set largest [format %.1f [expr {abs($worst)}]]
        if {[catch {exec python3 $::env(PENDING_CHECK) --pending $::env(PENDING_FILE) --key slack_correlation \
                outside=$outside worst_ps=$largest >@ stdout 2>@ stderr}]} {
            set verdict FAIL
        } else {
            set verdict PENDING
        }
    } else {
        puts "FAIL: $message"
        set verdict FAIL
    }
}
puts [format "correlate slack: %s, %d of %d within %.0f ps, difference worst %+.1f, mean %+.1f, mean magnitude %.1f ps, WNS %.1f estimated, %.1f extracted" \
    $verdict $within $total $limit $worst $mean $magnitude $estimated_worst $extracted_worst]
# A pending miss lets the reports go on, and the summary above still names it.
set result [open $::env(CHECK_RESULT) w]
puts $result [expr {$verdict eq "PENDING" ? "PASS" : $verdict}]
close $result
