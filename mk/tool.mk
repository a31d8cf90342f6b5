# Tcl layer tests

TOOL_TEST_BLOCK ?= $(BUILD)/gcd/start/gcd.block

.PHONY: tool-test tool-gcd-block
tool-gcd-block:
	NUM_CORES=4 tests/cases/gcd/build.sh $(BUILD)/gcd

tool-test: tool-gcd-block
	TOOL_TEST_BLOCK=$(TOOL_TEST_BLOCK) TOOL_TEST_OUT=$(BUILD)/tool-test tests/tool/run.sh

TEST_TARGETS += tool-test

# whole tool on the reduced memory controller, with a replay of its list
TOOL_SMALL_ROUNDS ?= 3

.PHONY: tool-small
tool-small: engine memctl-small-start
	ELSTER_ECO_THREADS=4 tests/tool/end_to_end.sh $(BUILD)/memctl-small/start/memctl_small.block \
		$(BUILD)/tool-small $(TOOL_SMALL_ROUNDS)
