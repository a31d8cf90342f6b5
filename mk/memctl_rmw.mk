# memctl read-modify-write drop: smoke test, start and judge

MEMCTL_RMW_CASE := $(ROOT)/tests/cases/memctl-rmw

.PHONY: memctl-rmw-smoke memctl-rmw-start memctl-rmw

# Lint and smoke test of the drop, in CI
memctl-rmw-smoke:
	$(BACKGROUND) $(MAKE) -f $(MEMCTL_RMW_CASE)/Makefile.smoke lint smoke-full bad-input OUT=$(BUILD)/memctl-rmw-rtl CORES=4

TEST_TARGETS += memctl-rmw-smoke

# Routed start, with the flow settings and clock of the first memctl start
memctl-rmw-start:
	$(MEMCTL_RMW_CASE)/flow/flow.sh --config $(MEMCTL_RMW_CASE)/flow/config.mk --run $(BUILD)/memctl-rmw/flow \
	    --start $(BUILD)/memctl-rmw/start --cores $(MEMCTL_CORES)

# Full-size judge of the four results, outside CI
memctl-rmw: engine memctl-rmw-start
	$(JUDGE) --start $(BUILD)/memctl-rmw/start --top memctl --design tests/cases/memctl-rmw/design.json \
	    --out $(BUILD)/memctl-rmw/judge --cores $(JUDGE_CORES) $(JUDGE_ARGS)
