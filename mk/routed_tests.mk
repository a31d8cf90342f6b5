# tool tests on routed blocks

ROUTED_TESTS := $(BUILD)/routed-tests
ROUTED_MISSES := tests/tool/routed_misses.tsv
ELECTRICAL_ROUNDS ?= 1

# Most of the electrical test is the held route of about 200 changes, which
# ends the critical path of make test, so it gets as many threads as the judge.
ELECTRICAL_THREADS ?= 8

.PHONY: electrical-test conflict-test

# Electrical moves on the reduced memory controller under sign-off limits.
# A check listed in ROUTED_MISSES may fail; any other failure fails the target.
electrical-test: engine memctl-small-start
	mkdir -p $(ROUTED_TESTS)
	ELSTER_ECO_THREADS=$(ELECTRICAL_THREADS) ELECTRICAL_CORES=4 tests/tool/electrical_test.sh $(BUILD)/memctl-small/start \
	    $(ROUTED_TESTS)/electrical $(ELECTRICAL_ROUNDS) | tee $(ROUTED_TESTS)/electrical.log; \
	tclsh tests/tool/routed_misses.tcl electrical $(ROUTED_TESTS)/electrical.log $(ROUTED_MISSES)

# Hold against setup across modes on the gcd start
conflict-test: engine tool-gcd-block
	mkdir -p $(ROUTED_TESTS)
	ELSTER_ECO_THREADS=2 $(BACKGROUND) tests/tool/conflict_test.sh $(TOOL_TEST_BLOCK) $(ROUTED_TESTS)/conflict \
	    | tee $(ROUTED_TESTS)/conflict.log; \
	tclsh tests/tool/routed_misses.tcl conflict $(ROUTED_TESTS)/conflict.log $(ROUTED_MISSES)

TEST_TARGETS += electrical-test conflict-test
