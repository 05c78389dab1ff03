# Timing model of the routed block for the one corner that CORNERS names, and
# the abstract LEF when VIEW_LEF is set. One corner a session, because with
# several loaded the fast model takes the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The model is read by the parent with its own drivers, so the port drivers
# of the block's SDC are left out. Kept, they would add to every arc.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $source]
close $source
set model_sdc $::env(VIEWS_DIR)/model_$::env(CORNERS).sdc
set sink [open $model_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $sink $line
    }
}
close $sink
read_sdc $model_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name txsch_$::env(CORNERS) -cell_name txsch $::env(VIEWS_DIR)/txsch_$::env(CORNERS).lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/txsch.lef
}

set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
