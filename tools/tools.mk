# Tool calls for each stage

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
# The script reads its inputs from the environment, so make passes them on one line.
define run_synthesis
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SOURCES="$(1)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(2) \
	SYNTH_NETLIST=$(3) \
	$(SYNTH_TOOL) tools/synth.tcl
endef

# Layout stages
# The router takes OpenROAD's command line. Its databases stay with it, and every other tool reads DEF.
run_layout = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(FLOW_THREADS) $(1)

# Tree options
# The router spends skew on timing unless the tree has a bound, so every tree gets the bound and a slew aim.
export CTS_ARGS = -max_skew $(CLOCK_SKEW_BOUND) -max_slew $(CLOCK_SLEW_AIM)

# Detailed routing options
# The router runs on to its iteration bound unless a time limit stops it first.
export ROUTE_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT)

# Equivalence reference and check
define run_reference
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2).findings -o $(2) $(1)
endef
run_equivalence = $(EQUIV_TOOL) --config $(1)

# Four-state simulation
# $(1) file list, $(2) top, $(3) cell model libraries, whose modules are never tops
SIM_TOOL := poppy
define run_four_state
	$(SIM_TOOL) sim -f $(1) --top $(2) $(foreach lib,$(3),-v $(lib)) --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 4
endef

# Gate-level netlists run with their specify blocks off, because the cells have no delays.
define run_four_state_gates
	$(SIM_TOOL) sim -f $(1) --top $(2) $(foreach lib,$(3),-v $(lib)) --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 4 -nospecify
endef
