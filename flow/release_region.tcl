# READY-SET REGION RELEASED
# The region has done its work in global placement. Repair buffers join no
# group, and the legalizer can't move those that land deep inside a region out
# of it within its reach (DPL-0036), so the region goes before legalization.
# The ready set stays where global placement put it.

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/legalize.tcl
