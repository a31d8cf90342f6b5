# gcd development block

GCD_CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FLOW_HOME)/designs/asap7/gcd/config.mk

# constraints
export SDC_FILE = $(GCD_CASE_DIR)/func.sdc

# Loosen the floorplan. At the stock 65% the tree step's legalizer fails
# (DPL-0036) on the larger cells that slow-corner synthesis picks.
export CORE_UTILIZATION = 45

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# repair
export HOLD_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1
