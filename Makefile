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
include mk/compact.mk
include mk/b1.mk


.PHONY: help ci ci-1024 signoff signoff-1024 layout-1024 own-checks-1024 release clean

help:
	@echo "make ci        checks that run on every landing"
	@echo "make model     protocol model checks"
	@echo "make bench     testbench runs in the simulator"
	@echo "make place     synthesis through detailed placement"
	@echo "make layout    everything to the routed database and GDS"
	@echo "make handoff   LEF, Liberty, netlist, SPEF, SDC and GDS in build/handoff"
	@echo "make handoff-compare, arc-timing   the views against flat timing, and flat timing with the adders' CON to SN arc"
	@echo "make images    layout and north band congestion pictures in doc/images"
	@echo "make b0        the B0 ECO rounds on the routed A0 layout"
	@echo "make b1        the B1 functional ECO (LAST_TIMEOUT) on the routed B0 layout"
	@echo "make c0        the C0 ECO rounds at 900 MHz on the routed B0 layout"
	@echo "make layout-1024, signoff-1024   the 1,024-slot derivative in build/d1024"
	@echo "make layout-compact, signoff-compact   the compact derivative in build/compact"
	@echo "make signoff   A0, B0, B1, C0 and both derivatives from a clean checkout, the sign-off command, the own checks and the hand-off checks"
	@echo "make release   a recorded make signoff, then the release runs of all six configurations"

# Run the landing checks in order
ci: bench-signoff model-test ci-flow die-limit-bad equiv ci-1024 ci-compact ci-b1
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
	$(locked_signoff) $(D1024_CONFIG) $(SIGNOFF_FLAGS_1024) --out $(SIGNOFF_OUT)/viviers_ccs_1024; status=$$?; \
	$(MAKE) own-checks-1024 || status=1; exit $$status

# Sign-off runs one at a time
# A whole run takes most of the machine's memory, so the configurations' runs queue on one lock while their layouts
# and own checks go on side by side.
SIGNOFF_LOCK = $(abspath $(BUILD))/signoff.lock
locked_signoff = mkdir -p $(BUILD) && flock $(SIGNOFF_LOCK) signoff run

# One configuration each: layout or rounds, the sign-off command, then the own checks
# The own checks run even when the command fails, so that every miss of a run is seen at once.
.PHONY: signoff-a0 signoff-b0 signoff-b1 signoff-c0 signoff-release-runs
signoff-a0: layout
	@echo "signoff: whole run of $(CONFIG)"
	$(locked_signoff) $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs; status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status
signoff-b0: b0
	@echo "signoff: whole run of $(B0_CONFIG)"
	$(locked_signoff) $(B0_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs_b0; status=$$?; \
	$(MAKE) own-checks-b0 || status=1; exit $$status
signoff-b1: b1 b1-sources
	@echo "signoff: whole run of $(B1_CONFIG)"
	$(locked_signoff) $(B1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs_b1; status=$$?; \
	$(MAKE) own-checks-b1 || status=1; exit $$status
signoff-c0: c0
	@echo "signoff: whole run of $(C0_CONFIG)"
	$(locked_signoff) $(C0_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/viviers_ccs_c0; status=$$?; \
	$(MAKE) own-checks-c0 || status=1; exit $$status

# Rebuild A0, the B0 and C0 rounds, the B1 ECO and both derivatives, run the sign-off command and the own checks on each, and write the hand-off views of all six
# A0 and its rounds, the 1,024-slot derivative and the compact derivative build side by side. SIGNOFF_FLAGS=--record renews the A0, B0, B1 and C0 rows of runs/signoff.csv, and SIGNOFF_FLAGS_1024 and SIGNOFF_FLAGS_COMPACT the derivatives' rows.
SIGNOFF_JOBS ?= 3
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=target signoff-a0 signoff-b0 signoff-b1 signoff-c0 signoff-1024 signoff-compact; status=$$?; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-compare || status=1; \
	$(MAKE) handoff-compare-bad arc-timing-bad || status=1; \
	$(MAKE) arc-timing || status=1; exit $$status

# Release run: a recorded make signoff, then a release run of each configuration
# The command compares a release with the record and writes no record in the same run, so the release runs come second.
release:
	@start=$$(date +%s); \
	$(MAKE) signoff SIGNOFF_FLAGS=--record SIGNOFF_FLAGS_1024=--record SIGNOFF_FLAGS_COMPACT=--record || exit 1; \
	$(MAKE) signoff-release-runs || exit 1; \
	echo "release: every configuration passed, $$(( $$(date +%s) - start )) s"

signoff-release-runs:
	$(locked_signoff) $(CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs
	$(locked_signoff) $(B0_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_b0
	$(locked_signoff) $(B1_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_b1
	$(locked_signoff) $(C0_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_c0
	$(locked_signoff) $(D1024_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_1024
	$(locked_signoff) $(COMPACT_CONFIG) --release --out $(SIGNOFF_OUT)/release_viviers_ccs_compact
	@echo "release: A0, B0, B1, C0 and both derivatives passed the release runs"

clean:
	rm -rf $(BUILD)/*
