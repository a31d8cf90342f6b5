# memctl stock flow, full size

MEMCTL_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MEMCTL_DIR := $(abspath $(MEMCTL_FLOW_DIR)/..)

# design
export PLATFORM = asap7
export DESIGN_NAME ?= memctl
export DESIGN_NICKNAME ?= memctl
export VERILOG_FILES = $(sort $(wildcard $(MEMCTL_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The flow times the func mode only. POST_CTS_TCL reads MEMCTL_SDC again,
# because SDC_FILE is unset after synthesis.
export SDC_FILE ?= $(MEMCTL_DIR)/sdc/func.sdc
export MEMCTL_SDC ?= $(SDC_FILE)

# libraries and corners
MEMCTL_MACROS = fakeram7_256x34 fakeram7_256x32 fakeram7_64x21
export ADDITIONAL_LEFS = $(foreach macro,$(MEMCTL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMCTL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The SRAM rows set the width. The height is sized for about 65%
# utilization from the routed area of cells and macros, about 10% above the
# synthesized cell area.
export DIE_AREA ?= 0 0 124.362 138.51
export CORE_AREA ?= 2.16 2.16 122.202 136.35
export MACRO_PLACEMENT_TCL = $(MEMCTL_FLOW_DIR)/macro_place.tcl
export MEMCTL_SRAM_CHANNEL ?= 6
export MEMCTL_SRAM_ROWS ?= bottom top
export MACRO_PLACE_HALO = 2 2

# place
export PLACE_DENSITY ?= 0.65

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MEMCTL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(MEMCTL_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
# Repair TNS on the worst 5% of the violating endpoints, as the flow suggests
# for run time. At 100% the repair after the tree had reached 620 of 3,576
# endpoints after 55 minutes at 4 cores.
export TNS_END_PERCENT ?= 5


# finish
export SKIP_REPORT_METRICS = 1

