# Times in ps, loads in fF. The flow's constraints are the block's own with
# one change: the scan enable, which both sign-off modes hold constant and
# which changes only between shift and capture at the test clock's pace, gets
# the whole period for its tree to the 11,700 scan flops. With the west budget
# it failed 9,000 scan-enable pins after placement.

source $::env(FLOW_DIR)/constraints/txsch.sdc

set_input_delay {*}$scheduler_side -max 0 [get_ports scan_en]
