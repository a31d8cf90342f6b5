# memctl stock-flow starts

MEMCTL_CASE := $(ROOT)/tests/cases/memctl
MEMCTL_FLOW := $(MEMCTL_CASE)/flow/flow.sh
MEMCTL_CORES ?= 8

.PHONY: memctl-start memctl-small-start memctl-trial memctl-small-trial memctl-measure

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
	    -D design=tests/cases/memctl/$(MEMCTL_DESIGN).json --only parasitics --out $(OUT)/signoff
	tclsh tcl/judge/measure.tcl --block $(or $(BLOCK),$(RESULT)/$(MEMCTL_TOP).block) --out $(OUT)/measure $(OUT)/signoff
