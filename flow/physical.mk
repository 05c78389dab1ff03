# FLOORPLAN

export UTILIZATION_TARGET = 48
export ASPECT_RATIO = 4
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export READY_SET_PATTERN = *ready_set*
export READY_SET_DENSITY = 0.50
export READY_SET_HEIGHT = 48

# PLACEMENT

export PLACE_DENSITY = 0.48
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16

# ROUTING LAYERS

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TIMING REPAIR

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
