# FLOORPLAN

export UTILIZATION_TARGET = 48
export ASPECT_RATIO = 4
export CORE_MARGIN = 2.16
# The outline is release 1.0's (die 351.162 x 87.750 um), which the top
# already places. The core is held at it, so an RTL repair moves the starting
# utilization instead of the outline.
export FROZEN_CORE_SIZE = 346.842 83.43
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Rows are cut 6 um either side of each register file, which leaves no row
# in the 12 um pair channels and the 10 um gaps between groups. Cells placed
# there were wired east-west across the macros, where only M6 runs that way,
# and global routing overflowed by 19,775 over the central macros (run r09a).
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
# The flow drops its own halo settings after the floorplan, so the
# legalization hook reads these copies.
export MACRO_KEEPOUT_X = $(MACRO_ROWS_HALO_X)
export MACRO_KEEPOUT_Y = $(MACRO_ROWS_HALO_Y)
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export READY_SET_PATTERN = *ready_set*
export BANK_MASK_PATTERN = ctx_banks.bank_mask*
# The ready-set region is sized to hold the ready set's cells, scan flops
# included, at this density. Placement repair adds its buffers inside, so
# the region read 63.6% after repair at 0.64 (run r22), over the 62.5% that
# release 1.0 held; at 0.62 the region is about 2 um wider.
export READY_SET_DENSITY = 0.62

# PLACEMENT

include $(FLOW_DIR)/margins.mk
# Global placement fills every bin up to this density. Unit regions sat at
# the target and above it after the placement repair (run r22: register
# block 56.9% after global placement, 57.8% after repair; window 54.9% and
# 55.4%), so the target stands two points under the 55% that the floorplan
# check holds them to.
export PLACE_DENSITY = 0.53
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_region.tcl
export SCAN_CHAINS = 16
export SCAN_PORT_BUFFER = $(HOLD_BUF_CELL)
# The register files' clock gates each drive one macro clock pin of 25 fF,
# which the gate of the RTL (ICGx1) drove at 0.39 to 0.42 ns of slew at SS
# against the limit of 0.32 (run r15). The tree builder leaves these one-pin
# nets alone, so the gates are sized up after the scan swap.
export REGISTER_FILE_GATE_PATTERN = *.ram.read_gate.gate *.ram.write_gate.gate snapshot.read_gate.gate snapshot.write_gate.gate
export REGISTER_FILE_GATE_CELL = ICGx4_ASAP7_75t_R

# PARASITICS BEFORE EXTRACTION

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# ROUTING LAYERS

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree, routing and final settings, kept apart so that editing them
# does not rerun placement.
include $(FLOW_DIR)/route.mk
