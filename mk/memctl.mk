# memctl stock-flow starts

MEMCTL_CASE := $(ROOT)/tests/cases/memctl
MEMCTL_FLOW := $(MEMCTL_CASE)/flow/flow.sh
MEMCTL_CORES ?= 8

.PHONY: memctl-start memctl-small-start memctl-trial memctl-small-trial memctl-measure memctl-judge

# Routed starts
memctl-start:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config.mk --run $(BUILD)/memctl/flow \
	    --start $(BUILD)/memctl/start --cores $(MEMCTL_CORES)

# The reduced configuration's paths are shorter, so it runs at its own period
MEMCTL_SMALL_PERIOD := 650

memctl-small-start:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config_small.mk --run $(BUILD)/memctl-small/flow \
	    --start $(BUILD)/memctl-small/start --period $(MEMCTL_SMALL_PERIOD) --cores $(MEMCTL_CORES)

# Period trials, each in its own folder: make memctl-trial PERIOD=400 [UNTIL=grt]
memctl-trial:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config.mk --run $(BUILD)/memctl/trials/p$(PERIOD) \
	    --start $(BUILD)/memctl/trials/p$(PERIOD)/start --period $(PERIOD) --until $(or $(UNTIL),gds) \
	    --cores $(MEMCTL_CORES)

memctl-small-trial:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config_small.mk --run $(BUILD)/memctl-small/trials/p$(PERIOD) \
	    --start $(BUILD)/memctl-small/trials/p$(PERIOD)/start --period $(PERIOD) --until $(or $(UNTIL),gds) \
	    --cores $(MEMCTL_CORES)

# Judge measure of a routed folder: make memctl-measure RESULT=DIR OUT=DIR [TOP=memctl] [BLOCK=FILE]
MEMCTL_TOP = $(or $(TOP),memctl)
MEMCTL_DESIGN = $(if $(filter memctl_small,$(MEMCTL_TOP)),design_small,design)
memctl-measure:
	signoff run signoff/memctl.toml -D result=$(RESULT) -D start=$(RESULT) -D top=$(MEMCTL_TOP) -D sdc=$(RESULT)/sdc \
	    -D design=tests/cases/memctl/$(MEMCTL_DESIGN).json -j $(MEMCTL_CORES) --only parasitics --out $(OUT)/signoff
	tclsh tcl/judge/measure.tcl --block $(or $(BLOCK),$(RESULT)/$(MEMCTL_TOP).block) --out $(OUT)/measure $(OUT)/signoff

# Whole judge of a result against its start:
#   make memctl-judge RESULT=DIR OUT=DIR [START=DIR] [START_MEASURE=DIR] [RERUN_MEASURE=DIR] [TOP=memctl_small]
# The start itself is judged without frozen, which needs a start to compare with.
# Signoff exits 1 on any missed slack, which every start has, so its verdict is
# read from its report and the measure fails on its own if a view is missing.
MEMCTL_START = $(or $(START),$(BUILD)/$(if $(filter memctl_small,$(MEMCTL_TOP)),memctl-small,memctl)/start)
MEMCTL_CHECKS = timing,placement,routing,$(if $(filter $(abspath $(RESULT)),$(abspath $(MEMCTL_START))),,frozen,)equiv,drc
memctl-judge:
	signoff run signoff/memctl.toml -D result=$(RESULT) -D start=$(MEMCTL_START) -D top=$(MEMCTL_TOP) \
	    -D sdc=$(MEMCTL_START)/sdc -D design=tests/cases/memctl/$(MEMCTL_DESIGN).json -j $(MEMCTL_CORES) \
	    --only $(MEMCTL_CHECKS) --out $(OUT)/signoff || true
	tclsh tcl/judge/measure.tcl --block $(MEMCTL_START)/$(MEMCTL_TOP).block --out $(OUT)/measure $(OUT)/signoff
	$(if $(START_MEASURE),tclsh tcl/judge/bars.tcl --start $(START_MEASURE) $(if $(RERUN_MEASURE),--rerun $(RERUN_MEASURE)) $(OUT)/measure)
