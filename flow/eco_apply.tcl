# ECO SWAPS
# Applied to the router's database as read, so that its wires keep their
# order. Only masters change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set swap_file [open $::env(OBJECTS_DIR)/eco_swaps.txt]
set applied 0
while {[gets $swap_file line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 941 "eco swap $name to $master_name: no such cell or master"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
        utl::error FLW 942 "eco swap $name to $master_name changes the cell's width"
    }
    $inst swapMaster $master
    incr applied
}
close $swap_file
puts "eco: $applied swaps applied"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
