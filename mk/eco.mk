# B0 timing ECO rounds on the routed A0 layout

B0_DIR := build/b0
B0_SDC := constraints/b0/viviers_ccs_b0.sdc
B0_CONFIG := signoff/viviers_ccs_b0.toml
B0_ROUNDS := round1
B0_LAST := $(lastword $(B0_ROUNDS))
ECO_LIMIT_PCT := 5

.PHONY: stage-endpoints b0 b0-count b0-frozen b0-design b0-endpoints a0-endpoints a0-endpoints-at-b0 final-endpoints equiv-b0

eco_common := eco/steps.tcl $(flow_common) $(report_common) $(B0_SDC)

# A0 extraction, which the final stage writes beside its database
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb
	@test -s $@ || { echo "eco: $@ is missing"; exit 1; }

# Round 1 from the A0 database and its extraction
round1_inputs := eco/round1.tcl $(eco_common) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
$(B0_DIR)/round1.inputs: $(round1_inputs) FORCE
	$(call content_stamp,$(round1_inputs))
$(B0_DIR)/round1.odb: $(B0_DIR)/round1.inputs
	@echo "eco: round 1 from final.odb"
	ECO_SDC=$(B0_SDC) ECO_SPEF=$(FLOW_DIR)/final.spef STAGE_IN=$(FLOW_DIR)/final.odb STAGE_OUT=$(B0_DIR)/round1 \
	  $(call run_layout,eco/round1.tcl) > $(B0_DIR)/round1.log 2>&1 || (tail -30 $(B0_DIR)/round1.log; exit 1)
	@grep '^eco:' $(B0_DIR)/round1.log

# B0 layout from the last round
$(B0_DIR)/final.def: $(B0_DIR)/$(B0_LAST).odb
	for ext in odb def v spef; do cp $(B0_DIR)/$(B0_LAST).$$ext $(B0_DIR)/final.$$ext.new && mv $(B0_DIR)/final.$$ext.new $(B0_DIR)/final.$$ext; done
$(B0_DIR)/final.gds: $(B0_DIR)/final.def flow/merge_gds.py
	@echo "eco: GDS from the B0 final.def"
	klayout -zz -r flow/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(B0_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@.new > $(B0_DIR)/final.gds.log 2>&1 || (tail -20 $(B0_DIR)/final.gds.log; exit 1)
	mv $@.new $@
	@grep '^gds: wrote' $(B0_DIR)/final.gds.log
b0: $(B0_DIR)/final.gds

# Count the instances that the rounds changed against the bound
b0-count: $(B0_DIR)/final.def
	python3 scripts/count_eco.py --start $(FLOW_DIR)/final.def --final $(B0_DIR)/final.def --limit-pct $(ECO_LIMIT_PCT) \
	  $(foreach round,$(B0_ROUNDS),--round $(round)=$(B0_DIR)/$(round).def)

# Compare the macros, keep-outs and the grid below M8 with A0
b0-frozen: $(B0_DIR)/final.def
	python3 scripts/check_frozen.py --start $(FLOW_DIR)/final.def --final $(B0_DIR)/final.def --layers M1 M2 M3 M4 M5 M6 M7

# Prove the last round's netlist equal to the frozen RTL
# The check refuses paths through links, so it runs in the real folder with its inputs one level down.
EQ_B0_DIR = $(realpath $(B0_DIR))/eq
equiv-b0: $(B0_DIR)/final.def
	@echo "eco: equivalence of the B0 netlist with the RTL"
	rm -rf $(EQ_B0_DIR)
	mkdir -p $(EQ_B0_DIR)/in
	$(call run_reference,$(SYNTH_SOURCES),$(EQ_B0_DIR)/in/ref.v) > $(EQ_B0_DIR)/reference.log 2>&1 || (tail -20 $(EQ_B0_DIR)/reference.log; exit 1)
	python3 scripts/strip_scan.py $(B0_DIR)/final.v $(EQ_B0_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth_stages $(EQ_B0_DIR)/in/stages
	python3 tools/eq_job.py $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) > $(EQ_B0_DIR)/job.yaml
	cd $(EQ_B0_DIR) && $(call run_equivalence,job.yaml)

# Compare the B0 design description with A0's
b0-design:
	python3 scripts/derive_design.py b0 design.json designs/viviers_ccs_b0.json

# Setup endpoints at the slow corner on sign-off's parasitics
# ENDPOINT_SPEF names the slow-corner SPEF of a sign-off run, which the sign-off command writes into its parasitics folder.
ENDPOINT_WINDOW_PS ?= 200
define endpoint_report
	@test -f "$(4)" -o "$(4)" = placement -o "$(4)" = global_route || { echo "endpoints: no SPEF at '$(4)'; give ENDPOINT_SPEF"; exit 1; }
	@mkdir -p $(dir $(3))
	ENDPOINT_SDC=$(2) ENDPOINT_SPEF=$(4) ENDPOINT_OUT=$(3) ENDPOINT_WINDOW_PS=$(ENDPOINT_WINDOW_PS) STAGE_IN=$(1) \
	  $(call run_layout,flow/endpoints.tcl) > $(3).log 2>&1 || (tail -20 $(3).log; exit 1)
	@grep '^endpoints:' $(3).log
	python3 scripts/endpoint_classes.py $(3)
endef
# Endpoints of one layout stage, with its own parasitic estimate: ENDPOINT_STAGE=5_2_place ENDPOINT_SPEF=placement, or 6_2_repair with global_route
ENDPOINT_STAGE ?= 5_2_place
stage-endpoints:
	$(call endpoint_report,$(FLOW_DIR)/$(ENDPOINT_STAGE).odb,$(FUNC_SDC),$(FLOW_DIR)/endpoints/$(ENDPOINT_STAGE).tsv,$(ENDPOINT_SPEF))
a0-endpoints:
	$(call endpoint_report,$(FLOW_DIR)/final.odb,$(FUNC_SDC),$(BUILD)/endpoints/a0.tsv,$(ENDPOINT_SPEF))
b0-endpoints:
	$(call endpoint_report,$(B0_DIR)/final.odb,$(B0_SDC),$(BUILD)/endpoints/b0.tsv,$(ENDPOINT_SPEF))
a0-endpoints-at-b0:
	$(call endpoint_report,$(FLOW_DIR)/final.odb,$(B0_SDC),$(BUILD)/endpoints/a0_at_1250.tsv,$(ENDPOINT_SPEF))
final-endpoints:
	$(call endpoint_report,$(FLOW_DIR)/final.odb,$(FUNC_SDC),$(FLOW_DIR)/endpoints/final.tsv,$(ENDPOINT_SPEF))
