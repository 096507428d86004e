# B1 functional ECO on the routed B0 layout

B1_DIR := build/b1
B1_SRC := $(B1_DIR)/src
B1_SDC := $(B0_SDC)
B1_CONFIG := signoff/viviers_ccs_b1.toml
B1_RTL_PATCH := eco/b1_rtl.patch
B1_TB_PATCH := eco/b1_tb.patch
B1_RTL := $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(RTL_SOURCES))
B1_TB := $(patsubst tb/%,$(B1_SRC)/tb/%,$(wildcard tb/*.sv tb/macros/*.sv))

.PHONY: b1 b1-sources b1-synth b1-design b1-image

# Patched copies of rtl/ and tb/
# Each copy is laid anew from the committed files whenever they or the patch change, and a patch that does not apply whole stops the build.
# $(1) folder, $(2) patch
define patched_copy
$(B1_SRC)/$(1).inputs: $(2) $(wildcard $(1)/*.sv $(1)/*/*.sv) FORCE
	$$(call content_stamp,$(2) $(wildcard $(1)/*.sv $(1)/*/*.sv))
$(B1_SRC)/$(1).applied: $(B1_SRC)/$(1).inputs
	@echo "b1: $(1)/ with $(2)"
	rm -rf $(B1_SRC)/$(1)
	mkdir -p $(B1_SRC)
	cp -r $(1) $(B1_SRC)/$(1)
	patch -p1 -d $(B1_SRC) --forward --no-backup-if-mismatch -r - < $(2) > $(B1_SRC)/$(1).patch.log 2>&1 \
	  || { cat $(B1_SRC)/$(1).patch.log; exit 1; }
	@cat $(B1_SRC)/$(1).patch.log
	touch $$@
endef
$(eval $(call patched_copy,rtl,$(B1_RTL_PATCH)))
$(eval $(call patched_copy,tb,$(B1_TB_PATCH)))
$(B1_RTL): $(B1_SRC)/rtl.applied
$(B1_TB): $(B1_SRC)/tb.applied
b1-sources: $(B1_SRC)/rtl.applied $(B1_SRC)/tb.applied

# Synthesis of the patched RTL with A0's script and constraints
# The unchanged logic then comes out as in A0's netlist, so that the patch finds only the changed cones.
b1_synth_inputs := $(B1_RTL_PATCH) $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl flow/settings.mk tools/tools.mk $(SIZE_MAKE)
$(B1_DIR)/synth.inputs: $(b1_synth_inputs) FORCE
	$(call content_stamp,$(b1_synth_inputs))
$(B1_DIR)/synth.v: $(B1_DIR)/synth.inputs $(B1_SRC)/rtl.applied
	@echo "b1: synthesis of the patched RTL"
	rm -rf $(B1_DIR)/synth_stages
	$(call run_synthesis,$(B1_RTL),$(B1_DIR)/synth_stages,$@.new) > $(B1_DIR)/synth.log 2>&1 || (tail -30 $(B1_DIR)/synth.log; exit 1)
	mv $@.new $@
	@python3 scripts/count_cells.py $@ $(B1_DIR)/synth.log
b1-synth: $(B1_DIR)/synth.v

# Compare the B1 design description with A0's
b1-design:
	python3 scripts/derive_design.py b1 design.json designs/viviers_ccs_b1.json

# Patch of the routed B0 netlist
# The cones of every register, clock gate, macro input and output port of B0's routed netlist are compared with those of the patched RTL as synthesized, and each changed cone is rebuilt in B0's netlist from the synthesized one, down to nets whose function B0 already computes.
b1_patch_inputs := scripts/eco_patch.py $(B1_DIR)/synth.v $(B0_DIR)/final.v
$(B1_DIR)/patch.inputs: $(b1_patch_inputs) FORCE
	$(call content_stamp,$(b1_patch_inputs))
$(B1_DIR)/patch.tcl: $(B1_DIR)/patch.inputs
	@echo "b1: patch of the B0 netlist"
	python3 scripts/eco_patch.py --libs $(SLOW_LIBS) --macro-libs $(MACRO_LIBS) --new $(B1_DIR)/synth.v \
	  --base $(B0_DIR)/final.v --prefix eco_b1 --out $(B1_DIR)/patch.json --tcl $@.new > $(B1_DIR)/patch.log 2>&1 \
	  || { tail -20 $(B1_DIR)/patch.log; exit 1; }
	mv $@.new $@
	@grep -v 'changed:' $(B1_DIR)/patch.log

# ECO stage on the routed B0 database
b1_eco_inputs := eco/b1.tcl eco/b1_steps.tcl $(eco_common) eco/c0_steps.tcl tools/eco_router.tcl $(B1_DIR)/patch.tcl $(B0_DIR)/final.odb $(B0_DIR)/final.spef
$(B1_DIR)/eco.inputs: $(b1_eco_inputs) FORCE
	$(call content_stamp,$(b1_eco_inputs))
$(B1_DIR)/eco.odb: $(B1_DIR)/eco.inputs
	@echo "b1: ECO stage on B0's final.odb"
	ECO_SDC=$(B1_SDC) ECO_SPEF=$(B0_DIR)/final.spef ECO_PATCH=$(B1_DIR)/patch.tcl STAGE_IN=$(B0_DIR)/final.odb STAGE_OUT=$(B1_DIR)/eco \
	  $(call run_layout,eco/b1.tcl) > $(B1_DIR)/eco.log 2>&1 || (tail -30 $(B1_DIR)/eco.log; exit 1)
	@grep '^eco:' $(B1_DIR)/eco.log | grep -v '^eco: removed'

# B1 layout from the ECO stage
$(B1_DIR)/final.def: $(B1_DIR)/eco.odb
	for ext in odb def v spef; do cp $(B1_DIR)/eco.$$ext $(B1_DIR)/final.$$ext.new && mv $(B1_DIR)/final.$$ext.new $(B1_DIR)/final.$$ext; done
$(B1_DIR)/final.gds: $(B1_DIR)/final.def flow/merge_gds.py
	@echo "b1: GDS from the B1 final.def"
	klayout -zz -r flow/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(B1_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@.new > $(B1_DIR)/final.gds.log 2>&1 || (tail -20 $(B1_DIR)/final.gds.log; exit 1)
	mv $@.new $@
	@grep '^gds: wrote' $(B1_DIR)/final.gds.log
b1: $(B1_DIR)/final.gds

# Counts against B0 and the cells left alone
# The bound is 1% of B0's instances. Every cell that the ECO did not add, remove or resize must stand where B0 placed it.
B1_LIMIT_PCT := 1
.PHONY: b1-count b1-unmoved b1-frozen equiv-b1 own-checks-b1 b1-bench b0-bench
b1-count: $(B1_DIR)/final.def
	python3 scripts/count_eco.py --start $(B0_DIR)/final.def --final $(B1_DIR)/final.def --limit-pct $(B1_LIMIT_PCT) | grep -v '^count: changed'; \
	  test $${PIPESTATUS[0]} -eq 0
b1-unmoved: $(B1_DIR)/final.def
	python3 scripts/check_unmoved.py --start $(B0_DIR)/final.def --final $(B1_DIR)/final.def --resized-too

# Compare the macros, keep-outs and the grid below M8 with B0
b1-frozen: $(B1_DIR)/final.def
	python3 scripts/check_frozen.py --start $(B0_DIR)/final.def --final $(B1_DIR)/final.def --layers M1 M2 M3 M4 M5 M6 M7

# Prove the B1 netlist equal to the patched RTL
# The check refuses paths through links, so it runs in the real folder with its inputs one level down.
EQ_B1_DIR = $(realpath $(B1_DIR))/eq
equiv-b1: $(B1_DIR)/final.def
	@echo "b1: equivalence of the B1 netlist with the patched RTL"
	rm -rf $(EQ_B1_DIR)
	mkdir -p $(EQ_B1_DIR)/in
	$(call run_reference,$(B1_RTL),$(EQ_B1_DIR)/in/ref.v) > $(EQ_B1_DIR)/reference.log 2>&1 || (tail -20 $(EQ_B1_DIR)/reference.log; exit 1)
	python3 scripts/strip_scan.py $(B1_DIR)/final.v $(EQ_B1_DIR)/in/net.v
	cp -r $(B1_DIR)/synth_stages $(EQ_B1_DIR)/in/stages
	python3 tools/eq_job.py $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) > $(EQ_B1_DIR)/job.yaml
	cd $(EQ_B1_DIR) && $(call run_equivalence,job.yaml)

# Run the patched testbench on the patched RTL, and the released one on the released RTL, at 1.25 ns
b1-bench: $(B1_SRC)/rtl.applied $(B1_SRC)/tb.applied
	BENCH_DESIGN=designs/viviers_ccs_b1.json BENCH_BUILD=bench-b1 python3 scripts/run_bench.py
b0-bench:
	BENCH_DESIGN=designs/viviers_ccs_b0.json BENCH_BUILD=bench-b0 python3 scripts/run_bench.py

# Run the checks of the final layout on the B1 layout, with the ECO's own counts
own-checks-b1: b1-count b1-unmoved b1-frozen b1-design equiv-b1
	$(MAKE) scan-shift xprop check-targets floorplan-final FINAL_DEF=$(B1_DIR)/final.def FINAL_NETLIST=$(B1_DIR)/final.v \
	  XPROP_RTL="$(B1_RTL)" OWN_DIR=$(BUILD)/own-b1
	@echo "own: every project check of B1 passed"

# B1 picture: the cells that the ECO added or resized, by unit, on the B0 layout greyed out
B1_IMAGE := doc/images/layout_b1.png
$(B1_IMAGE): $(B1_DIR)/final.def scripts/unit_image.py scripts/check_image.py
	@echo "image: B1 changes against B0"
	$(or $(PYTHON_EXE),python3) scripts/unit_image.py --def $(B1_DIR)/final.def --netlist $(B1_DIR)/final.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --changed-from $(B0_DIR)/final.def --out $@ > $(B1_DIR)/unit_image.log 2>&1 || (tail -20 $(B1_DIR)/unit_image.log; exit 1)
	@grep '^image:' $(B1_DIR)/unit_image.log
	@python3 scripts/check_image.py $@
b1-image: $(B1_IMAGE)

# Landing check of the patch: the patched copies, their design description and the patched testbench
# The whole ECO needs the routed A0 and B0 databases, which the landing checks do not build.
.PHONY: ci-b1
ci-b1: b1-sources b1-design
	signoff run $(B1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/b1-function
