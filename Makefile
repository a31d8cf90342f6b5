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

# CI entry point
test: $(TEST_TARGETS)
	@echo "make test: all stages finished"
