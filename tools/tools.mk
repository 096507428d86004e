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

# Equivalence reference and check
define run_reference
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(2).findings -o $(2) $(1)
endef
run_equivalence = $(EQUIV_TOOL) --config $(1)
