# REPORTS
# The stock metrics report of a stage runs before the hooks' repair, and takes
# minutes on a design that still misses. Each hook reports its own figures.

export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree step's own repair would time the ports against the ideal clock, so
# it is skipped and the hook repairs once the SDC has been read again.

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/legalize.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# TIMING REPAIR

export SETUP_SLACK_MARGIN = 0
export REPAIR_MAX_ITERATIONS ?= 200
export TNS_END_PERCENT ?= 5
# Hold is repaired to 5 ps beyond the SDC's 8 ps of uncertainty. With 20 ps
# the repair after the tree put a buffer on 9,700 scan and data paths that
# missed the margin by a picosecond or so (run r08).
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Global routing of the placed netlist overflows over the four central
# register files (15,000 on run r10's placement), which is not yet solved. The
# route is kept with its overflow so that detailed routing, the GDS and the
# sign-off run can be taken on it. Its congestion rounds are cut to 5, since
# on run r10 each took two and a half minutes without reducing the overflow,
# and detailed routing is cut at 20 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/slvt_cap.tcl

# FINAL REPORT

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
