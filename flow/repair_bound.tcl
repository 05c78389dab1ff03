# BOUNDED REPAIR
# A repair that has stopped gaining can run for an hour at this size. Each
# timing repair of the flow is limited to REPAIR_MAX_ITERATIONS moves; the
# stage then goes on with what it reached, and its log shows the slack left.

if {[llength [info procs ::orfs_repair_timing_helper]] == 0} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -max_iterations $::env(REPAIR_MAX_ITERATIONS) {*}$args
    }
}
