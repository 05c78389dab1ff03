export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow

# DESIGN

export DESIGN_NAME = txsch
export DESIGN_NICKNAME = txsch
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Cell lists written by flow/tech/setup.tcl at build time.
include $(TECH_DIR)/cells.mk

# LIBRARIES AND CORNERS

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export REGISTER_FILE_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(REGISTER_FILE_LEFS)
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS

# The stock adder map and the coarse ABC pass give slow carry chains here.
export ADDER_MAP_FILE =
# State machines keep the RTL's encoding: Yosys recoded regs.state from three
# bits to five, and the sign-off comparison with the RTL found no partner for
# either (run r15).
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/keep_registers.tcl
export ABC_AREA = 0

# ABC maps against the logic budget of the pick loop, not the period. The
# period less uncertainty, clock-to-Q, scan setup, skew and OCV leaves about
# 915 ps for logic and wire, and about 65 ps of that is kept for wire.
export ABC_CLOCK_PERIOD_IN_PS = 850

# Floorplan, placement and routing settings, kept apart so that editing them
# does not rerun synthesis.
include $(FLOW_DIR)/physical.mk
