# ECC block stock flow

ECC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECC_DIR := $(abspath $(ECC_FLOW_DIR)/..)
ECC_SHARED_RTL := $(abspath $(ECC_DIR)/../memctl/rtl)

# design
# The SECDED code is the memory controller's own, read from its folder.
export PLATFORM = asap7
export DESIGN_NAME ?= ecc
export DESIGN_NICKNAME ?= ecc
export VERILOG_FILES = $(ECC_SHARED_RTL)/memctl_pkg.sv $(ECC_SHARED_RTL)/memctl_ecc.sv \
                       $(sort $(wildcard $(ECC_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# Leave adders to ABC. The platform's adder map builds every sum as a
# ripple chain of HAxp5 cells, about 26 ps a bit at the slow corner, which
# is too slow for the scrubber's 20-bit address increment in one cycle.
export ADDER_MAP_FILE =

# The flow times the func mode only. POST_CTS_TCL reads ECC_SDC again,
# because SDC_FILE is unset after synthesis.
export SDC_FILE ?= $(ECC_DIR)/sdc/func.sdc
export ECC_SDC ?= $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The core is sized for about 65% utilization from the routed standard-cell
# area, which is about 14% above the synthesized area.
export DIE_AREA ?= 0 0 91.8 91.8
export CORE_AREA ?= 2.16 2.16 89.64 89.64

# place
export PLACE_DENSITY ?= 0.65

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ECC_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ECC_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 10
# Repair every violating endpoint
export TNS_END_PERCENT ?= 100

# finish
export SKIP_REPORT_METRICS = 1
