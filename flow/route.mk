# REPORTS
# The stock metrics report of a stage runs before the hooks' repair, and takes
# minutes on a design that still misses. Each hook reports its own figures.

export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree step's own repair would time the ports against the ideal clock, so
# it is skipped and the hook repairs once the SDC has been read again.

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# TIMING REPAIR
# The repairs after placement, the tree and global routing each set
# SETUP_SLACK_MARGIN to their stage margin (flow/margins.mk). The value here
# serves the floorplan's repair of the netlist before placement.

export SETUP_SLACK_MARGIN = 20
export REPAIR_MAX_ITERATIONS ?= 200
export TNS_END_PERCENT ?= 5
# Hold is repaired to 10 ps beyond the SDC's 8 ps of uncertainty. With 20 ps
# the repair after the tree put a buffer on 9,700 scan and data paths that
# missed the margin by a picosecond or so (run r08); with 5 ps, run r15 ended
# 12 ps short at FF where routed branches moved after the repair.
export HOLD_SLACK_MARGIN = 10
# Hold buffers that repair_timing leaves out are put in by flow/mend_hold.tcl,
# one per short endpoint and round, where setup has 100 ps to spare. On run
# r12's tree, six rounds took the worst hold slack from -77 to -5 ps with
# 2,480 buffers.
export HOLD_MEND_ROUNDS = 8
export HOLD_MEND_SETUP_RESERVE = 100

# GLOBAL ROUTE

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# With the ready-set region off, run r14a's placement routed globally with an
# overflow of 3. The route is still kept if a small overflow remains after the
# tree's repair, so that detailed routing, which has more room than the
# global grid, can resolve it and the sign-off run reports what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/slvt_cap.tcl

# FINAL REPORT

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
