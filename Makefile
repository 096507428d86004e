# Viviers-CCS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/viviers_ccs.toml

include tools/tools.mk
include mk/flow.mk
include mk/model.mk
include mk/verify.mk


.PHONY: help ci signoff clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make model     protocol model checks"
	@echo "make bench     testbench runs in the simulator"
	@echo "make place     synthesis through detailed placement"
	@echo "make signoff   every level from a clean checkout, then the sign-off command"

# Run the landing checks in order
ci: bench-signoff model-test ci-flow equiv
	@echo "ci: all stages passed"

clean:
	rm -rf $(BUILD)/*
