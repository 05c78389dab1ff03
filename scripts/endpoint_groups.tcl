# Setup slack by endpoint group: every failing endpoint at the slow corner,
# with bus indices stripped, counted and ranked by worst slack. Written to
# CHECK_REPORT (one line a group: count, worst ps, name).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set worst [dict create]
set count [dict create]
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    set slack [$path slack]
    regsub -all {\[[0-9]+\]} $pin {[*]} name
    regsub {\$_[A-Z0-9_]+_/} $name {/} name
    incr total
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
set out [open $::env(CHECK_REPORT) w]
puts $out "failing endpoints: $total"
set rows {}
dict for {name n} $count { lappend rows [list $name $n [dict get $worst $name]] }
foreach row [lsort -real -index 2 $rows] {
    lassign $row name n slack
    puts $out [format "%6d %9.1f %s" $n [expr {$slack * 1e12}] $name]
}
close $out
set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
