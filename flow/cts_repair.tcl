# FAR SINKS
# Sinks that the tree builder hung far from their branch's driver move to
# the nearest branch of their level (flow/clock_reach.tcl), before the SDC
# measures the tree's mean arrival.
source $::env(FLOW_DIR)/clock_reach.tcl

# LEAF NETS
# Leaf nets whose far pins would read too much slew on the signal layers that
# the router gives them get a second driver (flow/clock_split.tcl).
source $::env(FLOW_DIR)/clock_split.tcl

# PORT DELAYS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again before any repair. SDC_FILE is
# unset at this stage and FLOW_SDC carries the path instead.

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR

source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/repair_bound.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_CTS)
repair_timing_helper
source $::env(FLOW_DIR)/mend_hold.tcl
source $::env(FLOW_DIR)/slvt_cap.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
