# Compact derivative: the 512-slot design in at most 80% of A0's die at 800 MHz

COMPACT_CONFIG := signoff/viviers_ccs_compact.toml
COMPACT_DIR := build/compact

.PHONY: layout-compact own-checks-compact signoff-compact ci-compact compact-design

# Layout, from synthesis to GDS, in build/compact
layout-compact:
	$(MAKE) VARIANT=compact trial-route layout

# Design description for the sign-off command
compact-design:
	python3 scripts/derive_design.py compact design.json designs/viviers_ccs_compact.json

# Project checks of the compact layout
# The trial global route, the placed and final equivalence and the port distances, with their bound on the descriptor
# and APB registers and its bad case, come with the checks that every layout has.
own-checks-compact: compact-design
	$(MAKE) VARIANT=compact trial-route own-checks equiv port-distance
	$(MAKE) compact-distance-bad
	@echo "own: every project check of the compact layout passed"

signoff-compact: layout-compact
	@echo "signoff: whole run of $(COMPACT_CONFIG)"
	$(locked_signoff) $(COMPACT_CONFIG) $(SIGNOFF_FLAGS_COMPACT) --out $(SIGNOFF_OUT)/viviers_ccs_compact; status=$$?; \
	$(MAKE) own-checks-compact || status=1; exit $$status

# Synthesis and placement of the compact layout, with its early sign-off and equivalence
ci-compact: compact-design
	$(MAKE) VARIANT=compact ci-flow equiv

# Report box for the table of units against regions (make VARIANT=compact unit-regions)
ifeq ($(VARIANT),compact)
UNIT_REGION_ARGS := --box-from-log $(FLOW_DIR)/5_1_global.log report
endif

# Fail the floorplan check on A0's west pin pitch
# The compact layout's west pins stand 0.768 um apart, so the check must fail when the settings state 0.864 um.
.PHONY: compact-pitch-bad
compact-pitch-bad:
	@test -s $(COMPACT_DIR)/5_1_global.def || { echo "floorplan: no placed compact layout in $(COMPACT_DIR)"; exit 1; }
	@if python3 scripts/check_floorplan.py --def $(COMPACT_DIR)/5_1_global.def --floorplan $(COMPACT_DIR)/2_floorplan.def \
	  --settings flow/settings.tcl flow/settings_compact.tcl tests/cases/compact_west_pitch_a0.tcl --limits signoff/viviers_ccs_compact.limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(COMPACT_DIR)/pitch_bad.log 2>&1; then \
	  cat $(COMPACT_DIR)/pitch_bad.log; echo "floorplan: the wrong pitch passed"; exit 1; fi
	@grep '^FAIL: pins: west ports .* 0.864 um stated' $(COMPACT_DIR)/pitch_bad.log || { cat $(COMPACT_DIR)/pitch_bad.log; echo "floorplan: the check failed for another reason"; exit 1; }
	@echo "floorplan: A0's west pitch fails the compact layout's check"

# Fail the port distance bound on a layout whose intake and APB registers stand away from their pins
# The final DEF is copied with every intake and APB cell moved to x = 150 um, unless DISTANCE_BAD_DEF names another
# layout (with DISTANCE_BAD_NETLIST), such as an earlier release's.
.PHONY: compact-distance-bad
DISTANCE_BAD_DIR := $(COMPACT_DIR)/distance-bad
compact-distance-bad:
	@mkdir -p $(DISTANCE_BAD_DIR)
	@test -s $(COMPACT_DIR)/final.def || { echo "distance: no final compact layout in $(COMPACT_DIR)"; exit 1; }
	awk '/^ *- u_(intake|apb)[.]/ { moving = 1 } \
	  moving && /PLACED|FIXED/ { sub(/\( -?[0-9]+ /, "( 150000 "); moving = 0 } { print }' \
	  $(COMPACT_DIR)/final.def > $(DISTANCE_BAD_DIR)/moved.def
	@! cmp -s $(COMPACT_DIR)/final.def $(DISTANCE_BAD_DIR)/moved.def || { echo "distance: no cell was moved"; exit 1; }
	@! python3 scripts/port_distance.py --def $(or $(DISTANCE_BAD_DEF),$(DISTANCE_BAD_DIR)/moved.def) \
	  --netlist $(or $(DISTANCE_BAD_NETLIST),$(COMPACT_DIR)/final.v) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --label "bad input" --mean-bound desc=20 --mean-bound apb=20 > $(DISTANCE_BAD_DIR)/distance.log 2>&1 \
	  || { cat $(DISTANCE_BAD_DIR)/distance.log; echo "distance: the bad layout passed"; exit 1; }
	@grep -q '^FAIL: desc registers lie' $(DISTANCE_BAD_DIR)/distance.log && grep -q '^FAIL: apb registers lie' $(DISTANCE_BAD_DIR)/distance.log \
	  || { cat $(DISTANCE_BAD_DIR)/distance.log; echo "distance: the bad layout failed for another reason"; exit 1; }
	@grep '^FAIL' $(DISTANCE_BAD_DIR)/distance.log
	@echo "distance: the bad layout fails the bound, as it must"
