# EXTRACTED TIMING BY CORNER
# The final report reads the SPEF once, which leaves the fast corner on the
# slow corner's parasitics. The same extraction is read for each corner here.

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_timing_by_corner.rpt w]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -scenes $corner]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $report "$corner $side worst slack $slack"
        puts "final timing: $corner $side worst slack $slack"
    }
}
close $report
report_tns -max
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
