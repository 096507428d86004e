# Viviers-CCS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/viviers_ccs.toml

include tools/tools.mk
include mk/flow.mk
include mk/model.mk
include mk/verify.mk
include mk/signoff.mk


.PHONY: help ci signoff clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make model     protocol model checks"
	@echo "make bench     testbench runs in the simulator"
	@echo "make place     synthesis through detailed placement"
	@echo "make layout    everything to the routed database and GDS"
	@echo "make handoff   LEF, Liberty, netlist, SPEF, SDC and GDS in build/handoff"
	@echo "make images    layout and north band congestion pictures in doc/images"
	@echo "make signoff   every level from a clean checkout, then the sign-off command"

# Run the landing checks in order
ci: bench-signoff model-test ci-flow equiv
	@echo "ci: all stages passed"

# Rebuild every stage, then run the sign-off command and the own checks
# The own checks run even when the command fails, so that every miss of a run is seen at once. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: layout
	@echo "signoff: whole run of $(CONFIG)"
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs; status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
