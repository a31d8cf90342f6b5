# elster-eco top level

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
NPROC ?= $(shell nproc)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all test model
all: engine

include $(sort $(wildcard mk/*.mk))

# CI entry point. Independent stages run side by side: the reduced flow, the
# smoke test and the unit tests first, then the judge, the planted faults and
# the block tests. The reduced judge, the electrical test and the planted
# faults are the longest stages after the reduced flow, so they are listed
# first to take the first free job slots when it ends, and the engine faults,
# which need no start, run beside the flow.
TEST_JOBS ?= 4
# The planted faults take one job for each four cores.
TEST_FAULTS_JOBS ?= 8
# The critical path is the reduced flow followed by the reduced judge and the
# electrical test. Every other stage runs at a lower priority, so that it
# takes only the cores that the critical stages leave.
TEST_BACKGROUND ?= nice -n 10
.PHONY: test-stages
test:
	$(MAKE) -k -j $(TEST_JOBS) --output-sync=line test-stages FAULTS_JOBS=$(TEST_FAULTS_JOBS) \
	    BACKGROUND="$(TEST_BACKGROUND)"
	@echo "make test: all stages finished"

CRITICAL_TARGETS := faults-unit memctl-small-judge electrical-test faults-flow
test-stages: $(CRITICAL_TARGETS) $(filter-out $(CRITICAL_TARGETS),$(TEST_TARGETS))
