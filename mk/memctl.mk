# memctl stock-flow starts

MEMCTL_CASE := $(ROOT)/tests/cases/memctl
MEMCTL_FLOW := $(MEMCTL_CASE)/flow/flow.sh
MEMCTL_CORES ?= 8

.PHONY: memctl-start memctl-small-start memctl-trial memctl-small-trial memctl-judge-start memctl-small-judge-start

# Routed starts
memctl-start:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config.mk --run $(BUILD)/memctl/flow \
	    --start $(BUILD)/memctl/start --cores $(MEMCTL_CORES)

memctl-small-start:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config_small.mk --run $(BUILD)/memctl-small/flow \
	    --start $(BUILD)/memctl-small/start --cores $(MEMCTL_CORES)

# Period trials, each in its own folder: make memctl-trial PERIOD=400 [UNTIL=grt]
memctl-trial:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config.mk --run $(BUILD)/memctl/trials/p$(PERIOD) \
	    --period $(PERIOD) --until $(or $(UNTIL),gds) --cores $(MEMCTL_CORES)

memctl-small-trial:
	$(MEMCTL_FLOW) --config $(MEMCTL_CASE)/flow/config_small.mk --run $(BUILD)/memctl-small/trials/p$(PERIOD) \
	    --period $(PERIOD) --until $(or $(UNTIL),gds) --cores $(MEMCTL_CORES)
