# Tcl layer tests

TOOL_TEST_BLOCK ?= $(BUILD)/gcd/start/gcd.block

.PHONY: tool-test tool-gcd-block
tool-gcd-block:
	NUM_CORES=4 $(BACKGROUND) tests/cases/gcd/build.sh $(BUILD)/gcd

tool-test: tool-gcd-block engine
	TOOL_TEST_BLOCK=$(TOOL_TEST_BLOCK) TOOL_TEST_OUT=$(BUILD)/tool-test $(BACKGROUND) tests/tool/run.sh

TEST_TARGETS += tool-test

# Whole tool on the reduced memory controller, with a replay of its list.
# One round by default, about five minutes on four threads.
TOOL_SMALL_ROUNDS ?= 1

.PHONY: tool-small
tool-small: engine memctl-small-start
	ELSTER_ECO_THREADS=4 tests/tool/end_to_end.sh $(BUILD)/memctl-small/start/memctl_small.block \
		$(BUILD)/tool-small $(TOOL_SMALL_ROUNDS)

# tool-small is left out of make test, because memctl-small-judge runs the
# same tool run with its replay and judges it
