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
# The trial global route, the placed and final equivalence and the port distances come with the checks that every layout has.
own-checks-compact: compact-design
	$(MAKE) VARIANT=compact trial-route own-checks equiv port-distance
	@echo "own: every project check of the compact layout passed"

signoff-compact: layout-compact
	@echo "signoff: whole run of $(COMPACT_CONFIG)"
	$(locked_signoff) $(COMPACT_CONFIG) $(SIGNOFF_FLAGS_COMPACT) --out $(SIGNOFF_OUT)/viviers_ccs_compact; status=$$?; \
	$(MAKE) own-checks-compact || status=1; exit $$status

# Synthesis and placement of the compact layout, with its early sign-off and equivalence
ci-compact: compact-design
	$(MAKE) VARIANT=compact ci-flow equiv
