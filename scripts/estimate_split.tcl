source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set work $::env(ESTIMATE_DIR)

# GLOBAL-ROUTE ESTIMATE
# The estimator's trace lists every wire that it builds, the stub from each
# pin to the centre of its gcell among them.
if {![grt::have_routes]} {
    source $::env(FLOW_DIR)/global_route.tcl
    global_route
}
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 984 "the database has no gcell grid"
}
set columns [$grid getGridX]
puts "gcell width [ord::dbu_to_microns [expr {[lindex $columns 1] - [lindex $columns 0]}]] um"
set_debug_level EST est_rc 1
tee -quiet -file $work/estimate_trace.txt [list estimate_parasitics -global_routing -spef_file $work/estimate.spef]
set_debug_level EST est_rc 0

# WIRE CAPACITANCE PER NET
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
set estimated [wire_capacitances $signal_nets]
read_spef $::env(CHECK_SPEF)
set extracted [wire_capacitances $signal_nets]

set table [open $work/estimate_nets.txt w]
foreach net $signal_nets estimate $estimated extraction $extracted {
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    puts $table [format "%s %.5f %.5f %.2f" [get_full_name $net] $estimate $extraction $x]
}
close $table
set result [open $::env(CHECK_RESULT) w]
puts $result PASS
close $result
