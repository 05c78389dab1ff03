# BOUNDED REPAIR
# A repair that has stopped gaining can run for an hour at this size. This
# OpenROAD counts -max_iterations per endpoint, so the bound holds for each
# endpoint's repair, and TNS_END_PERCENT (5% in flow/route.mk) limits how many
# endpoints are taken. While setup still misses by hundreds of ps, the RTL
# and not the resizer has to close it.

if {[llength [info procs ::orfs_repair_timing_helper]] == 0} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -max_iterations $::env(REPAIR_MAX_ITERATIONS) {*}$args
    }
}
