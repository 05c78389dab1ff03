# SETUP REPAIR TO THE PLACEMENT MARGIN
# Clocks are ideal and wires are Steiner estimates here. The clock-gate
# enables are not repaired to their larger margin, because the tree builds
# their clocks early and the tree's repair then times them as they are.

source $::env(FLOW_DIR)/repair_bound.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(STAGE_MARGIN_PLACE)
repair_timing_helper -setup
source $::env(FLOW_DIR)/slvt_cap.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
