# Tcl layer tests

TOOL_TEST_BLOCK ?= $(BUILD)/gcd/start/gcd.block

.PHONY: tool-test tool-gcd-block
tool-gcd-block:
	NUM_CORES=4 tests/cases/gcd/build.sh $(BUILD)/gcd

tool-test: tool-gcd-block
	TOOL_TEST_BLOCK=$(TOOL_TEST_BLOCK) TOOL_TEST_OUT=$(BUILD)/tool-test tests/tool/run.sh

TEST_TARGETS += tool-test
