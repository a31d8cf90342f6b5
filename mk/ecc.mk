# ECC block: smoke test, stock-flow starts, period trials and judge

ECC_CASE := $(ROOT)/tests/cases/ecc
ECC_FLOW := $(ECC_CASE)/flow/flow.sh
ECC_CORES ?= $(MEMCTL_CORES)

.PHONY: ecc-smoke ecc-start ecc-trial ecc

# Lint and smoke test, in CI
ecc-smoke:
	$(BACKGROUND) $(MAKE) -f $(ECC_CASE)/Makefile.smoke lint smoke bad-input OUT=$(BUILD)/ecc-rtl CORES=4

TEST_TARGETS += ecc-smoke

# Routed start
ecc-start:
	$(ECC_FLOW) --config $(ECC_CASE)/flow/config.mk --run $(BUILD)/ecc/flow --start $(BUILD)/ecc/start \
	    --cores $(ECC_CORES)

# Period trials, each in its own folder: make ecc-trial PERIOD=500 [UNTIL=place]
ecc-trial:
	$(ECC_FLOW) --config $(ECC_CASE)/flow/config.mk --run $(BUILD)/ecc/trials/p$(PERIOD) \
	    --start $(BUILD)/ecc/trials/p$(PERIOD)/start --period $(PERIOD) --until $(or $(UNTIL),gds) \
	    --cores $(ECC_CORES)

# Full-size judge of the four results, outside CI
ecc: engine ecc-start
	$(JUDGE) --start $(BUILD)/ecc/start --top ecc --design tests/cases/ecc/design.json --signoff signoff/ecc.toml \
	    --out $(BUILD)/ecc/judge --cores $(JUDGE_CORES) $(JUDGE_ARGS)
