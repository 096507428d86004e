# C0 timing ECO rounds on the routed B0 layout

C0_DIR := build/c0
C0_SDC := constraints/c0/viviers_ccs_c0.sdc
C0_VIEW_SDC := constraints/c0/viviers_ccs_c0_views.sdc
C0_SDC_FILES := $(C0_SDC) constraints/c0/resets.sdc constraints/clocks.sdc constraints/drivers.sdc constraints/ports.sdc
C0_CONFIG := signoff/viviers_ccs_c0.toml
C0_ROUNDS := round1 round2
C0_LAST := $(lastword $(C0_ROUNDS))
C0_PERIOD := 1111.1

.PHONY: c0 c0-count c0-frozen c0-unmoved c0-design c0-flow-timing c0-start-endpoints c0-endpoints equiv-c0 own-checks-c0

c0_common := eco/steps.tcl eco/c0_steps.tcl $(flow_common) $(report_common) $(C0_SDC_FILES)

# B0 layout and extraction, which round 1 starts from
# The B0 rule copies them beside final.def, so a parallel make must wait for that rule.
$(B0_DIR)/final.odb $(B0_DIR)/final.spef $(B0_DIR)/final.v: $(B0_DIR)/final.def ;

# One round from the layout before it
# $(1) round, $(2) stem of the layout before it
define c0_round
$(C0_DIR)/$(1).inputs: eco/c0_$(1).tcl $(c0_common) $(2).odb $(2).spef FORCE
	@test -s $(2).odb -a -s $(2).spef || { echo "eco: $(2).odb or $(2).spef is missing"; exit 1; }
	$$(call content_stamp,$$(filter-out FORCE,$$^))
$(C0_DIR)/$(1).spef: $(C0_DIR)/$(1).odb ;
$(C0_DIR)/$(1).odb: $(C0_DIR)/$(1).inputs
	@echo "eco: C0 $(1) from $(2).odb"
	ECO_SDC=$(C0_SDC) ECO_SPEF=$(2).spef STAGE_IN=$(2).odb STAGE_OUT=$(C0_DIR)/$(1) \
	  $$(call run_layout,eco/c0_$(1).tcl) > $(C0_DIR)/$(1).log 2>&1 || (tail -30 $(C0_DIR)/$(1).log; exit 1)
	@grep '^eco:' $(C0_DIR)/$(1).log
endef
# Each round starts from the one before it, and the first from B0
c0_pairs = $(join $(wordlist 2,99,$(C0_ROUNDS)),$(addprefix :,$(C0_ROUNDS)))
c0_stem_before = $(if $(filter $(1),$(firstword $(C0_ROUNDS))),$(B0_DIR)/final,$(C0_DIR)/$(patsubst $(1):%,%,$(filter $(1):%,$(c0_pairs))))
$(foreach round,$(C0_ROUNDS),$(eval $(call c0_round,$(round),$(call c0_stem_before,$(round)))))

# C0 layout from the last round
$(C0_DIR)/final.def: $(C0_DIR)/$(C0_LAST).odb
	for ext in odb def v spef; do cp $(C0_DIR)/$(C0_LAST).$$ext $(C0_DIR)/final.$$ext.new && mv $(C0_DIR)/final.$$ext.new $(C0_DIR)/final.$$ext; done
$(C0_DIR)/final.gds: $(C0_DIR)/final.def flow/merge_gds.py
	@echo "eco: GDS from the C0 final.def"
	klayout -zz -r flow/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(C0_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@.new > $(C0_DIR)/final.gds.log 2>&1 || (tail -20 $(C0_DIR)/final.gds.log; exit 1)
	mv $@.new $@
	@grep '^gds: wrote' $(C0_DIR)/final.gds.log
c0: $(C0_DIR)/final.gds

# Count the instances that B0 and the C0 rounds changed against the bound, from A0
c0-count: $(C0_DIR)/final.def
	python3 scripts/count_eco.py --start $(FLOW_DIR)/final.def --final $(C0_DIR)/final.def --limit-pct $(ECO_LIMIT_PCT) \
	  --round b0=$(B0_DIR)/final.def $(foreach round,$(C0_ROUNDS),--round c0_$(round)=$(C0_DIR)/$(round).def)

# Compare the macros, keep-outs and the grid below M8 with A0
c0-frozen: $(C0_DIR)/final.def
	python3 scripts/check_frozen.py --start $(FLOW_DIR)/final.def --final $(C0_DIR)/final.def --layers M1 M2 M3 M4 M5 M6 M7

# Hold every cell that the rounds left alone where B0 placed it
c0-unmoved: $(C0_DIR)/final.def
	python3 scripts/check_unmoved.py --start $(B0_DIR)/final.def --final $(C0_DIR)/final.def

# Compare the C0 design description with A0's
c0-design:
	python3 scripts/derive_design.py c0 design.json designs/viviers_ccs_c0.json

# Prove each round's netlist equal to the frozen RTL
# The check refuses paths through links, so it runs in the real folder with its inputs one level down. Every round must end with exit 0.
EQ_C0_DIR = $(realpath $(C0_DIR))/eq
equiv-c0: $(C0_DIR)/final.def
	@rm -rf $(EQ_C0_DIR)
	@mkdir -p $(EQ_C0_DIR)
	$(call run_reference,$(SYNTH_SOURCES),$(EQ_C0_DIR)/ref.v) > $(EQ_C0_DIR)/reference.log 2>&1 || (tail -20 $(EQ_C0_DIR)/reference.log; exit 1)
	@for round in $(C0_ROUNDS); do \
	  echo "eco: equivalence of the C0 $$round netlist with the RTL"; \
	  mkdir -p $(EQ_C0_DIR)/$$round/in && cp $(EQ_C0_DIR)/ref.v* $(EQ_C0_DIR)/$$round/in/ && \
	  python3 scripts/strip_scan.py $(C0_DIR)/$$round.v $(EQ_C0_DIR)/$$round/in/net.v && \
	  cp -r $(FLOW_DIR)/synth_stages $(EQ_C0_DIR)/$$round/in/stages && \
	  python3 tools/eq_job.py $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) > $(EQ_C0_DIR)/$$round/job.yaml && \
	  (cd $(EQ_C0_DIR)/$$round && $(call run_equivalence,job.yaml)) > $(EQ_C0_DIR)/$$round.log 2>&1; \
	  status=$$?; tail -3 $(EQ_C0_DIR)/$$round.log; \
	  if [ $$status -ne 0 ]; then echo "eco: $$round is not proved equivalent (exit $$status)"; exit 1; fi; \
	done
	@echo "eco: every C0 round is proved equivalent to the RTL"

# Setup, recovery and maximum-delay endpoints at the slow corner, in the flow's timer on a SPEF of sign-off's
c0-start-endpoints:
	$(call endpoint_report,$(B0_DIR)/final.odb,$(C0_SDC),$(BUILD)/endpoints/b0_at_1111.tsv,$(ENDPOINT_SPEF))
c0-endpoints:
	$(call endpoint_report,$(C0_DIR)/final.odb,$(C0_SDC),$(BUILD)/endpoints/c0.tsv,$(ENDPOINT_SPEF))

# Fail where the flow's timer reads negative setup slack on the last round, on sign-off's slow-corner SPEF
C0_SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/viviers_ccs_c0/parasitics/SS.spef
c0-flow-timing:
	$(MAKE) c0-endpoints ENDPOINT_SPEF=$(C0_SIGNOFF_SPEF) ENDPOINT_WINDOW_PS=50
	@worst=$$(sed -n 's/^endpoints: .* worst \(-\{0,1\}[0-9.]*\) ps.*/\1/p' $(BUILD)/endpoints/c0.tsv.log); \
	  test -n "$$worst" || { echo "eco: FAIL, no endpoint summary in $(BUILD)/endpoints/c0.tsv.log"; exit 1; }; \
	  awk -v worst="$$worst" 'BEGIN { exit !(worst >= 0) }' || { echo "eco: FAIL, the flow timer reads $$worst ps of setup slack on C0"; exit 1; }
	@echo "eco: the flow timer reads no negative setup slack on C0"

# Run the checks of the final layout on the C0 layout, with the ECO's own counts
own-checks-c0: c0-count c0-frozen c0-unmoved c0-design equiv-c0 c0-flow-timing bench-age-periods bench-age-copies
	$(MAKE) scan-shift xprop-gates check-targets floorplan-final FINAL_DEF=$(C0_DIR)/final.def FINAL_NETLIST=$(C0_DIR)/final.v OWN_DIR=$(BUILD)/own-c0
	@echo "own: every project check of C0 passed"

# Worst SRAM-launched and SRAM-captured paths of a layout, for reading (DIAG_STAGE stem, DIAG_SCRIPT script)
diag-session:
	ECO_SDC=$(C0_SDC) ECO_SPEF=$(DIAG_STAGE).spef STAGE_IN=$(DIAG_STAGE).odb $(call run_layout,$(DIAG_SCRIPT))

# C0 picture: the cells that B0 and the C0 rounds changed, by unit, on the A0 layout greyed out
C0_IMAGE := doc/images/layout_c0.png
$(C0_IMAGE): $(C0_DIR)/final.def scripts/unit_image.py scripts/check_image.py
	@echo "image: C0 changes against A0"
	$(or $(PYTHON_EXE),python3) scripts/unit_image.py --def $(C0_DIR)/final.def --netlist $(C0_DIR)/final.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --changed-from $(FLOW_DIR)/final.def --out $@ > $(C0_DIR)/unit_image.log 2>&1 || (tail -20 $(C0_DIR)/unit_image.log; exit 1)
	@grep '^image:' $(C0_DIR)/unit_image.log
	@python3 scripts/check_image.py $@
c0-image: $(C0_IMAGE)
