# Project checks on the final layout

OWN_DIR ?= $(BUILD)/own
OWN_THREADS ?= 4
FINAL_DEF ?= $(FLOW_DIR)/final.def
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
XPROP_TB := tests/xprop/viviers_ccs_xprop_tb.sv
XPROP_RTL ?= $(RTL_SOURCES)
SRAM_MODELS := $(wildcard tb/macros/*.sv)

.PHONY: own-checks own-checks-b0 scan-shift xprop xprop-rtl xprop-gates check-targets floorplan-final bump-plan

own-checks: scan-shift xprop check-targets floorplan-final bump-plan equiv-final
	@echo "own: every project check passed"

# Run the checks of the final layout on the B0 layout, with the ECO's own counts
own-checks-b0: b0-count b0-frozen b0-design equiv-b0
	$(MAKE) scan-shift xprop-gates check-targets floorplan-final FINAL_DEF=$(B0_DIR)/final.def FINAL_NETLIST=$(B0_DIR)/final.v OWN_DIR=$(BUILD)/own-b0
	@echo "own: every project check of B0 passed"

# Shift a pattern through every scan chain
scan-shift:
	@echo "own: scan shift on $(FINAL_NETLIST)"
	python3 scripts/scan_shift_sim.py $(FINAL_NETLIST) --out $(OWN_DIR)/scan --threads $(OWN_THREADS)

# Leave reset from an unknown start in four states
xprop: xprop-rtl xprop-gates

xprop-rtl:
	@echo "own: four-state reset on the RTL"
	@mkdir -p $(OWN_DIR)/xprop-rtl
	printf '%s\n' $(XPROP_RTL) $(SRAM_MODELS) $(XPROP_TB) > $(OWN_DIR)/xprop-rtl/files.f
	$(call run_four_state,$(OWN_DIR)/xprop-rtl/files.f,viviers_ccs_xprop_tb,$(CELL_MODELS)) 2>&1 | tee $(OWN_DIR)/xprop-rtl/sim.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^xprop: PASS$$' $(OWN_DIR)/xprop-rtl/sim.log

xprop-gates:
	@echo "own: four-state reset on $(FINAL_NETLIST)"
	@mkdir -p $(OWN_DIR)/xprop-gates
	python3 scripts/kit_cells.py $(FINAL_NETLIST) $(OWN_DIR)/xprop-gates
	printf '%s\n' $(addprefix $(OWN_DIR)/xprop-gates/,netlist_delayed.v delayed_flops.v threshold_cells.v) \
	  $(SRAM_MODELS) $(XPROP_TB) > $(OWN_DIR)/xprop-gates/files.f
	$(call run_four_state_gates,$(OWN_DIR)/xprop-gates/files.f,viviers_ccs_xprop_tb,$(CELL_MODELS)) 2>&1 | tee $(OWN_DIR)/xprop-gates/sim.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^xprop: PASS$$' $(OWN_DIR)/xprop-gates/sim.log

# Measure the targets that the sign-off command leaves out
check-targets:
	@echo "own: targets of $(FINAL_DEF)"
	python3 scripts/check_targets.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --floorplan $(FLOW_DIR)/2_floorplan.def \
	  --settings flow/settings.tcl $(FLOW_SETTINGS) --limits $(DIE_LIMITS) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)


# Hold the final layout to the floorplan and scan targets
floorplan-final:
	@echo "own: floorplan and scan targets of $(FINAL_DEF)"
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan $(FLOW_DIR)/2_floorplan.def --settings flow/settings.tcl $(FLOW_SETTINGS) --limits $(DIE_LIMITS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Compare the IR-drop feed points with the bump plan
BUMP_PLAN ?= flow/bump_plan.json
BUMP_TARGET ?= signoff/viviers_ccs_512.toml
bump-plan:
	python3 scripts/bump_sources.py $(BUMP_PLAN) $(BUMP_TARGET)
