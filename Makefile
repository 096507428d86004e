# Viviers-CCS build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/viviers_ccs.toml

include tools/tools.mk
include mk/flow.mk
include mk/handoff.mk
include mk/model.mk
include mk/verify.mk
include mk/signoff.mk
include mk/eco.mk
include mk/c0.mk


.PHONY: help ci ci-1024 signoff signoff-1024 layout-1024 own-checks-1024 release clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make model     protocol model checks"
	@echo "make bench     testbench runs in the simulator"
	@echo "make place     synthesis through detailed placement"
	@echo "make layout    everything to the routed database and GDS"
	@echo "make handoff   LEF, Liberty, netlist, SPEF, SDC and GDS in build/handoff"
	@echo "make images    layout and north band congestion pictures in doc/images"
	@echo "make b0        the B0 ECO rounds on the routed A0 layout"
	@echo "make c0        the C0 ECO rounds at 900 MHz on the routed B0 layout"
	@echo "make layout-1024, signoff-1024   the 1,024-slot derivative in build/d1024"
	@echo "make signoff   A0, B0, C0 and the 1,024-slot derivative from a clean checkout, then the sign-off command and the own checks"
	@echo "make release   a recorded make signoff, then the release runs of A0, B0, C0 and the derivative"

# Run the landing checks in order
ci: bench-signoff model-test ci-flow equiv ci-1024
	@echo "ci: all stages passed"

# Synthesize and place the 1,024-slot derivative, with its early sign-off and equivalence
ci-1024:
	$(MAKE) SLOTS=1024 ci-flow equiv

# 1,024-slot derivative
D1024_CONFIG := signoff/viviers_ccs_1024.toml
layout-1024:
	$(MAKE) SLOTS=1024 layout
own-checks-1024:
	$(MAKE) SLOTS=1024 own-checks
signoff-1024: layout-1024
	@echo "signoff: whole run of $(D1024_CONFIG)"
	signoff run $(D1024_CONFIG) $(SIGNOFF_FLAGS_1024) --out $(SIGNOFF_OUT)/viviers_ccs_1024; status=$$?; \
	$(MAKE) own-checks-1024 || status=1; exit $$status

# Rebuild every stage of A0, the B0 and C0 rounds and the 1,024-slot derivative, run the sign-off command and the own checks on each, and write the hand-off views of all four
# The own checks run even when the command fails, so that every miss of a run is seen at once. SIGNOFF_FLAGS=--record renews the A0, B0 and C0 rows of runs/signoff.csv, and SIGNOFF_FLAGS_1024=--record the derivative's.
signoff: layout b0 c0 layout-1024
	@echo "signoff: whole run of $(CONFIG)"
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs; status=$$?; \
	$(MAKE) own-checks || status=1; \
	echo "signoff: whole run of $(B0_CONFIG)"; \
	signoff run $(B0_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs_b0 || status=1; \
	$(MAKE) own-checks-b0 || status=1; \
	echo "signoff: whole run of $(C0_CONFIG)"; \
	signoff run $(C0_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs_c0 || status=1; \
	$(MAKE) own-checks-c0 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-1024 || status=1; exit $$status

# Release run: a recorded make signoff, then a release run of each configuration
# The command compares a release with the record and writes no record in the same run, so the release runs come second.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--record SIGNOFF_FLAGS_1024=--record
	signoff run $(CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs
	signoff run $(B0_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_b0
	signoff run $(C0_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_c0
	signoff run $(D1024_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_1024
	@echo "release: A0, B0, C0 and the 1,024-slot derivative passed the release runs"

clean:
	rm -rf $(BUILD)/*
