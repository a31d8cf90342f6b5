# Murphi models

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 2

.PHONY: model
model:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) $(MODEL_DIR)/check_models.sh
