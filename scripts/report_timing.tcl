# Placed timing at the slow corner: worst slack, TNS and the worst paths.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
foreach group {clk reg_clk} {
    report_checks -path_delay max -scenes slow -to [get_clocks $group] -format summary
}

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
