source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)

# CLOCKS OF THE STAGE
# From the tree on, clocks are propagated before the parasitics are
# estimated: estimate_parasitics -placement gives no wire to a net of an
# ideal clock, so read the other way round the tree stage timed every clock
# net with no wire at all and showed a skew that the stage never had (run
# r22's tree database: worst slack 64.3 ps here against the 80.6 ps that the
# stage itself reported). The port budgets count from the mean arrival of the
# built tree, so the SDC is read again once the clocks are propagated.

set stage $::env(STAGE)
if {$stage ni {place cts global_route final}} {
    utl::error FLW 951 "unknown stage $stage"
}
if {$stage ne "place"} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}

# PARASITICS OF THE STAGE

switch $stage {
    place -
    cts {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            source $::env(FLOW_DIR)/global_route.tcl
            global_route
        }
        estimate_parasitics -global_routing
    }
    final {
        read_spef $::env(CHECK_SPEF)
    }
}

# The mean arrival is measured again on the stage's parasitics.
if {$stage ne "place"} {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}

# ENDPOINT SLACK

set output [open $::env(REPORTS_DIR)/stage_slack_$stage.txt w]
set count 0
set worst ""
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    puts $output [format "%s %.2f" [get_full_name $pin] $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr count
}
close $output
if {!$count} {
    utl::error FLW 952 "no constrained setup endpoint at stage $stage"
}
puts [format "stage slack %s: %d endpoints, worst %.1f ps, %s" $stage $count $worst $::env(CHECK_ODB)]

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
