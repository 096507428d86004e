# Layout flow stages

include flow/settings.mk
ifndef SYNTH_TOOL
include tools/tools.mk
endif

# Select the size
# SLOTS=1024 builds the 1,024-slot derivative from its own settings into its own folder.
SLOTS ?= 512
ifeq ($(SLOTS),1024)
include flow/settings_1024.mk
else ifneq ($(SLOTS),512)
$(error SLOTS must be 512 or 1024, not $(SLOTS))
endif

# Select the compact derivative
# VARIANT=compact lays out the 512-slot design in its own smaller die, from its own settings into its own folder.
VARIANT ?=
ifeq ($(VARIANT),compact)
ifneq ($(SLOTS),512)
$(error VARIANT=compact is a 512-slot layout)
endif
include flow/settings_compact.mk
else ifneq ($(VARIANT),)
$(error VARIANT must be empty or compact, not $(VARIANT))
endif

FLOW_DIR ?= build/flow
SYNTH_SOURCES ?= $(RTL_SOURCES)

export DIE_LIMITS DESIGN LAYOUT_DONT_USE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC SHIFT_SDC FLOW_DIR RCX_RULES
ifdef FLOW_SETTINGS
export FLOW_SETTINGS
endif
export QT_QPA_PLATFORM := offscreen

.PHONY: trial-route route-usage unit-regions equiv-final synth floorplan pdn scan global-place place cts repair global-route route final gds handoff layout images flow-image ci-flow equiv floorplan-check port-distance unit-image FORCE
FORCE:
.DELETE_ON_ERROR:

# Record the content of a stage's inputs
# The stamp is rewritten only when the hashes differ, so a stage reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one layout stage from the database before it
# $(1) script, $(2) input, $(3) output stem
define layout_stage
	@echo "flow: $(notdir $(3)) from $(notdir $(2))"
	STAGE_IN=$(2) STAGE_OUT=$(3) $(call run_layout,$(1)) > $(3).log 2>&1 || (tail -30 $(3).log; exit 1)
	@grep -E "^(floorplan|macros|pins|pdn|scan|place|clock|timing|route|final|handoff|checks):" $(3).log || true
endef

flow_common := flow/settings.tcl flow/settings.mk flow/load.tcl tools/tools.mk $(SDC_FILES) $(SIZE_FILES)
report_common := flow/timing_report.tcl flow/clock_checks.tcl

# Synthesis
synth_inputs := $(SYNTH_SOURCES) $(SDC_FILES) tools/synth.tcl flow/settings.mk tools/tools.mk $(SIZE_MAKE)
ifdef SLOTS_TOP
$(SLOTS_TOP): rtl/viviers_ccs.sv scripts/size_top.py
	@mkdir -p $(@D)
	python3 scripts/size_top.py rtl/viviers_ccs.sv $@ --slots $(SLOTS)
xprop-rtl: $(SLOTS_TOP)
endif
$(FLOW_DIR)/synth.inputs: $(synth_inputs) FORCE
	$(call content_stamp,$(synth_inputs))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@echo "flow: synthesis of $(words $(SYNTH_SOURCES)) files"
	rm -rf $(FLOW_DIR)/synth_stages
	$(call run_synthesis,$(SYNTH_SOURCES),$(FLOW_DIR)/synth_stages,$@.new) > $(FLOW_DIR)/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth.log; exit 1)
	mv $@.new $@
	@python3 scripts/count_cells.py $@ $(FLOW_DIR)/synth.log
synth: $(FLOW_DIR)/synth.v

# Floorplan, macros, pins and taps
floorplan_inputs := flow/floorplan.tcl $(DIE_LIMITS) flow/macros.tcl flow/pins.tcl flow/taps.tcl $(flow_common) $(FLOW_DIR)/synth.v
$(FLOW_DIR)/2_floorplan.inputs: $(floorplan_inputs) FORCE
	$(call content_stamp,$(floorplan_inputs))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_DIR)/synth.v,$(FLOW_DIR)/2_floorplan)
floorplan: $(FLOW_DIR)/2_floorplan.odb

# Power grid
pdn_inputs := flow/pdn.tcl $(flow_common) $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_pdn.inputs: $(pdn_inputs) FORCE
	$(call content_stamp,$(pdn_inputs))
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.inputs
	$(call layout_stage,flow/pdn.tcl,$(FLOW_DIR)/2_floorplan.odb,$(FLOW_DIR)/3_pdn)
pdn: $(FLOW_DIR)/3_pdn.odb

# Scan flops
scan_inputs := flow/scan_swap.tcl $(flow_common) $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/4_scan.inputs: $(scan_inputs) FORCE
	$(call content_stamp,$(scan_inputs))
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.inputs
	$(call layout_stage,flow/scan_swap.tcl,$(FLOW_DIR)/3_pdn.odb,$(FLOW_DIR)/4_scan)
scan: $(FLOW_DIR)/4_scan.odb

# Global placement and chain stitching
global_inputs := flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl $(flow_common) $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/5_1_global.inputs: $(global_inputs) FORCE
	$(call content_stamp,$(global_inputs))
$(FLOW_DIR)/5_1_global.odb: $(FLOW_DIR)/5_1_global.inputs
	$(call layout_stage,flow/global_place.tcl,$(FLOW_DIR)/4_scan.odb,$(FLOW_DIR)/5_1_global)
global-place: $(FLOW_DIR)/5_1_global.odb

# Repair and detailed placement
place_inputs := flow/place.tcl $(flow_common) $(FLOW_DIR)/5_1_global.odb
$(FLOW_DIR)/5_2_place.inputs: $(place_inputs) FORCE
	$(call content_stamp,$(place_inputs))
$(FLOW_DIR)/5_2_place.odb: $(FLOW_DIR)/5_2_place.inputs
	$(call layout_stage,flow/place.tcl,$(FLOW_DIR)/5_1_global.odb,$(FLOW_DIR)/5_2_place)
place: $(FLOW_DIR)/5_2_place.odb

# Clock tree
cts_inputs := flow/cts.tcl $(flow_common) $(report_common) $(FLOW_DIR)/5_2_place.odb
$(FLOW_DIR)/6_1_cts.inputs: $(cts_inputs) FORCE
	$(call content_stamp,$(cts_inputs))
$(FLOW_DIR)/6_1_cts.odb: $(FLOW_DIR)/6_1_cts.inputs
	$(call layout_stage,flow/cts.tcl,$(FLOW_DIR)/5_2_place.odb,$(FLOW_DIR)/6_1_cts)
cts: $(FLOW_DIR)/6_1_cts.odb

# Timing repair at both corners
repair_inputs := flow/repair.tcl $(flow_common) $(report_common) $(FLOW_DIR)/6_1_cts.odb
$(FLOW_DIR)/6_2_repair.inputs: $(repair_inputs) FORCE
	$(call content_stamp,$(repair_inputs))
$(FLOW_DIR)/6_2_repair.odb: $(FLOW_DIR)/6_2_repair.inputs
	$(call layout_stage,flow/repair.tcl,$(FLOW_DIR)/6_1_cts.odb,$(FLOW_DIR)/6_2_repair)
repair: $(FLOW_DIR)/6_2_repair.odb

# Global routing
groute_inputs := flow/global_route.tcl $(flow_common) $(report_common) $(FLOW_DIR)/6_2_repair.odb
$(FLOW_DIR)/7_1_global_route.inputs: $(groute_inputs) FORCE
	$(call content_stamp,$(groute_inputs))
$(FLOW_DIR)/7_1_global_route.odb: $(FLOW_DIR)/7_1_global_route.inputs
	$(call layout_stage,flow/global_route.tcl,$(FLOW_DIR)/6_2_repair.odb,$(FLOW_DIR)/7_1_global_route)
global-route: $(FLOW_DIR)/7_1_global_route.odb

# Detailed routing and fill
route_inputs := flow/route.tcl $(flow_common) $(FLOW_DIR)/7_1_global_route.odb
$(FLOW_DIR)/7_2_route.inputs: $(route_inputs) FORCE
	$(call content_stamp,$(route_inputs))
$(FLOW_DIR)/7_2_route.odb: $(FLOW_DIR)/7_2_route.inputs
	$(call layout_stage,flow/route.tcl,$(FLOW_DIR)/7_1_global_route.odb,$(FLOW_DIR)/7_2_route)
route: $(FLOW_DIR)/7_2_route.odb

# Slew repair on the extracted routes, where the size's settings ask for it
# Each round reads the database and extraction of the round before and routes the nets it touched again. Only the last round fails on a slew violation that is left. A round whose route the router leaves open is routed again once, from its failed database, in a session of its own.
ROUTED_DB := $(FLOW_DIR)/7_2_route.odb
ifeq ($(ROUTED_SLEW_REPAIR),1)
extract_inputs := flow/extract.tcl $(flow_common) $(FLOW_DIR)/7_2_route.odb
$(FLOW_DIR)/7_2_route_rc.inputs: $(extract_inputs) FORCE
	$(call content_stamp,$(extract_inputs))
$(FLOW_DIR)/7_2_route_rc.spef: $(FLOW_DIR)/7_2_route_rc.inputs
	$(call layout_stage,flow/extract.tcl,$(FLOW_DIR)/7_2_route.odb,$(FLOW_DIR)/7_2_route_rc)

SLEW_ROUNDS := 1 2 3
# $(1) round, $(2) database before, $(3) extraction before
define slew_round
slew$(1)_inputs := flow/slew_repair.tcl eco/steps.tcl $(flow_common) $(report_common) $(2) $(3)
$(FLOW_DIR)/7_3_slew$(1).inputs: $$(slew$(1)_inputs) FORCE
	$$(call content_stamp,$$(slew$(1)_inputs))
$(FLOW_DIR)/7_3_slew$(1).spef: $(FLOW_DIR)/7_3_slew$(1).odb
$(FLOW_DIR)/7_3_slew$(1).odb: export STAGE_SPEF := $(3)
$(FLOW_DIR)/7_3_slew$(1).odb: export SLEW_LAST_ROUND := $(if $(filter $(1),$(lastword $(SLEW_ROUNDS))),1,0)
$(FLOW_DIR)/7_3_slew$(1).odb: $(FLOW_DIR)/7_3_slew$(1).inputs
	@rm -f $(FLOW_DIR)/7_3_slew$(1).failed.odb $(FLOW_DIR)/7_3_slew$(1).again.log
	@echo "flow: 7_3_slew$(1) from $(notdir $(2))"
	@STAGE_IN=$(2) STAGE_OUT=$(FLOW_DIR)/7_3_slew$(1) $$(call run_layout,flow/slew_repair.tcl) > $(FLOW_DIR)/7_3_slew$(1).log 2>&1 \
	  || { test -f $(FLOW_DIR)/7_3_slew$(1).failed.odb && grep "^route:" $(FLOW_DIR)/7_3_slew$(1).log && \
	       echo "flow: 7_3_slew$(1) routed again from its failed database" && \
	       STAGE_IN=$(FLOW_DIR)/7_3_slew$(1).failed.odb STAGE_OUT=$(FLOW_DIR)/7_3_slew$(1) $$(call run_layout,flow/slew_repair.tcl) \
	         > $(FLOW_DIR)/7_3_slew$(1).again.log 2>&1 && cat $(FLOW_DIR)/7_3_slew$(1).again.log >> $(FLOW_DIR)/7_3_slew$(1).log; } \
	  || (tail -30 $(FLOW_DIR)/7_3_slew$(1).log; test ! -f $(FLOW_DIR)/7_3_slew$(1).again.log || tail -30 $(FLOW_DIR)/7_3_slew$(1).again.log; exit 1)
	@grep -E "^(route|timing):" $(FLOW_DIR)/7_3_slew$(1).log || true
endef
$(eval $(call slew_round,1,$(FLOW_DIR)/7_2_route.odb,$(FLOW_DIR)/7_2_route_rc.spef))
$(eval $(call slew_round,2,$(FLOW_DIR)/7_3_slew1.odb,$(FLOW_DIR)/7_3_slew1.spef))
$(eval $(call slew_round,3,$(FLOW_DIR)/7_3_slew2.odb,$(FLOW_DIR)/7_3_slew2.spef))
ROUTED_DB := $(FLOW_DIR)/7_3_slew3.odb
endif

# Final database, netlist and parasitics
final_inputs := flow/final.tcl $(flow_common) $(report_common) $(ROUTED_DB)
$(FLOW_DIR)/final.inputs: $(final_inputs) FORCE
	$(call content_stamp,$(final_inputs))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(call layout_stage,flow/final.tcl,$(ROUTED_DB),$(FLOW_DIR)/final)
final: $(FLOW_DIR)/final.odb

# GDS merge
gds_inputs := flow/merge_gds.py flow/settings.mk $(FLOW_DIR)/final.odb
$(FLOW_DIR)/final.gds.inputs: $(gds_inputs) FORCE
	$(call content_stamp,$(gds_inputs))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.gds.inputs
	@echo "flow: GDS from final.def"
	klayout -zz -r flow/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@.new > $(FLOW_DIR)/final.gds.log 2>&1 || (tail -20 $(FLOW_DIR)/final.gds.log; exit 1)
	mv $@.new $@
	@grep '^gds: wrote' $(FLOW_DIR)/final.gds.log
gds: $(FLOW_DIR)/final.gds

# Everything to GDS
layout: $(FLOW_DIR)/final.gds

# Layout and congestion pictures
# The unit picture needs a Python with the klayout module, which PYTHON_EXE names where python3 lacks it.
UNIT_IMAGE ?= doc/images/layout.png
$(UNIT_IMAGE): $(FLOW_DIR)/final.odb scripts/unit_image.py scripts/check_image.py
	@mkdir -p doc/images
	$(or $(PYTHON_EXE),python3) scripts/unit_image.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $@ > $(FLOW_DIR)/unit_image.log 2>&1 || (tail -20 $(FLOW_DIR)/unit_image.log; exit 1)
	@grep '^image:' $(FLOW_DIR)/unit_image.log
	@python3 scripts/check_image.py $@
unit-image: $(UNIT_IMAGE)
doc/images/north_band_congestion.png: $(FLOW_DIR)/final.odb flow/layout_images.tcl scripts/check_image.py
	@mkdir -p doc/images
	STAGE_IN=$(FLOW_DIR)/final.def IMAGE_DIR=doc/images openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/layout_images.tcl > $(FLOW_DIR)/images.log 2>&1 || (tail -20 $(FLOW_DIR)/images.log; exit 1)
	@grep '^image:' $(FLOW_DIR)/images.log
	@python3 scripts/check_image.py $@
images: $(UNIT_IMAGE) doc/images/north_band_congestion.png

# Trial global route of the placed design, which must show no overflow before the tree and the full route
trial-route: $(FLOW_DIR)/5_2_place.odb
	@echo "flow: trial global route of 5_2_place"
	STAGE_IN=$(FLOW_DIR)/5_2_place.odb STAGE_OUT=$(FLOW_DIR)/5_2_trial $(call run_layout,flow/trial_route.tcl) > $(FLOW_DIR)/5_2_trial.log 2>&1 || (tail -30 $(FLOW_DIR)/5_2_trial.log; exit 1)
	python3 scripts/route_overflow.py $(FLOW_DIR)/5_2_trial.log

# Routing usage by layer in the pin field, the crossbar band and the centre, from a global route of the repaired placement
# The congestion map comes from OpenROAD's own router, since the layout tool draws no maps.
route-usage: $(FLOW_DIR)/6_2_repair.odb
	@mkdir -p $(FLOW_DIR)/usage
	STAGE_IN=$(FLOW_DIR)/6_2_repair.def STAGE_OUT=$(FLOW_DIR)/usage/map openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	  flow/route_usage.tcl > $(FLOW_DIR)/usage/usage.log 2>&1 || (tail -20 $(FLOW_DIR)/usage/usage.log; exit 1)
	python3 scripts/route_usage.py --log $(FLOW_DIR)/usage/usage.log --stem $(FLOW_DIR)/usage/map --label $(notdir $(FLOW_DIR)) \
	  --rst $(FLOW_DIR)/usage/usage.rst

# Placed area of each unit in each region of the final layout
unit-regions: $(FLOW_DIR)/final.odb
	python3 scripts/unit_regions.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --register-band 8.1 --crossbar-band 16.2 --halo 1.08 $(UNIT_REGION_ARGS)

# Picture and density of the placed design
$(FLOW_DIR)/5_2_place.png: $(FLOW_DIR)/5_2_place.odb flow/image.tcl
	STAGE_IN=$(FLOW_DIR)/5_2_place.def STAGE_OUT=$(FLOW_DIR)/5_2_place openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/image.tcl > $(FLOW_DIR)/5_2_place.image.log 2>&1 || (tail -20 $(FLOW_DIR)/5_2_place.image.log; exit 1)
	@grep -E '^(image|band):|^(M[1-9]|Total) +[0-9]' $(FLOW_DIR)/5_2_place.image.log
flow-image: $(FLOW_DIR)/5_2_place.png

# Port register distance at placement and on the final layout
port-distance: $(FLOW_DIR)/final.odb
	python3 scripts/port_distance.py --def $(FLOW_DIR)/5_2_place.def --netlist $(FLOW_DIR)/5_2_place.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --label "$(notdir $(FLOW_DIR)) placed" --rst $(FLOW_DIR)/port_distance_placed.rst
	python3 scripts/port_distance.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --label "$(notdir $(FLOW_DIR)) final" --rst $(FLOW_DIR)/port_distance_final.rst \
	  $(PORT_DISTANCE_BOUNDS)

# Floorplan and scan targets
CHECK_DEF ?= $(FLOW_DIR)/5_1_global.def
floorplan-check: $(FLOW_DIR)/5_1_global.odb
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan $(FLOW_DIR)/2_floorplan.def --settings flow/settings.tcl $(FLOW_SETTINGS) --limits $(DIE_LIMITS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Fail the die limit on bad limits
# The floorplan must stop on a limit below A0's die and on limits without the goal, and the floorplan check must fail
# on A0's placed layout under the low limit.
DIE_BAD_DIR = $(FLOW_DIR)/die_limit_bad
.PHONY: die-limit-bad
die-limit-bad: $(FLOW_DIR)/5_1_global.odb
	rm -rf $(DIE_BAD_DIR) && mkdir -p $(DIE_BAD_DIR)
	@for case in low none; do \
	  if DIE_LIMITS=tests/cases/die_limit_$$case.limits.toml STAGE_IN=$(FLOW_DIR)/synth.v STAGE_OUT=$(DIE_BAD_DIR)/$$case \
	    $(call run_layout,flow/floorplan.tcl) > $(DIE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "floorplan: the $$case limit passed"; exit 1; fi; \
	done
	@grep 'floorplan: die .* over the limit of 22000.0 um2' $(DIE_BAD_DIR)/low.log || { tail $(DIE_BAD_DIR)/low.log; echo "floorplan: stopped for another reason"; exit 1; }
	@grep 'floorplan: .* has no maximum for die_area_um2' $(DIE_BAD_DIR)/none.log || { tail $(DIE_BAD_DIR)/none.log; echo "floorplan: stopped for another reason"; exit 1; }
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_1_global.def --floorplan $(FLOW_DIR)/2_floorplan.def \
	  --settings flow/settings.tcl $(FLOW_SETTINGS) --limits tests/cases/die_limit_low.limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(DIE_BAD_DIR)/check.log 2>&1; then \
	  cat $(DIE_BAD_DIR)/check.log; echo "floorplan: the check passed a die over the limit"; exit 1; fi
	@grep '^FAIL: die .* limit 22000 um2' $(DIE_BAD_DIR)/check.log || { cat $(DIE_BAD_DIR)/check.log; echo "floorplan: the check failed for another reason"; exit 1; }
	@echo "floorplan: both bad limits stop the floorplan, and the check fails a die over the limit"

# Checks on every landing
SIGNOFF_CONFIG ?= signoff/viviers_ccs.toml
ci-flow: $(FLOW_DIR)/5_1_global.odb
	python3 scripts/check_stage.py $(FLOW_DIR)/5_1_global.log
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_1_global.def --floorplan $(FLOW_DIR)/2_floorplan.def --settings flow/settings.tcl $(FLOW_SETTINGS) --limits $(DIE_LIMITS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_1_global.def --out $(FLOW_DIR)/signoff-early

# Equivalence of the stitched netlist with the RTL
# The check refuses paths through links, so it runs in the real folder with its inputs one level down.
EQ_DIR = $(realpath $(FLOW_DIR))/eq
equiv: $(FLOW_DIR)/5_1_global.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call run_reference,$(SYNTH_SOURCES),$(EQ_DIR)/in/ref.v) > $(EQ_DIR)/reference.log 2>&1 || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	python3 scripts/strip_scan.py $(FLOW_DIR)/5_1_global.v $(EQ_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth_stages $(EQ_DIR)/in/stages
	python3 tools/eq_job.py $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(call run_equivalence,job.yaml)

# Equivalence of the final routed netlist with the RTL
# The same check as above on the netlist that the final stage writes, so that the released netlist has a proof of its own beside the sign-off command's. Only exit 0 passes.
EQ_FINAL_DIR = $(realpath $(FLOW_DIR))/eq-final
equiv-final: $(FLOW_DIR)/final.odb
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	$(call run_reference,$(SYNTH_SOURCES),$(EQ_FINAL_DIR)/in/ref.v) > $(EQ_FINAL_DIR)/reference.log 2>&1 || (tail -20 $(EQ_FINAL_DIR)/reference.log; exit 1)
	python3 scripts/strip_scan.py $(FLOW_DIR)/final.v $(EQ_FINAL_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth_stages $(EQ_FINAL_DIR)/in/stages
	python3 tools/eq_job.py $(DESIGN) $(SLOW_LIBS) $(MACRO_LIBS) > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && $(call run_equivalence,job.yaml)
