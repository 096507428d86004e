# Kit files and design inputs

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

DESIGN := viviers_ccs
RTL_SOURCES ?= rtl/ccs_pkg.sv $(filter-out rtl/ccs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/viviers_ccs.sdc
# Locked limits that hold the die area
DIE_LIMITS := signoff/viviers_ccs.limits.toml
SHIFT_SDC := constraints/viviers_ccs_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/*.sdc)

# Standard cells, one file per group and threshold
VT_FLAVORS := RVT LVT SLVT
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
# The FF corner ships two SIMPLE_RVT views, so only the first of each group is read.
corner_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(CELL_GROUPS),$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

# Macros
MACROS := fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Extraction rules and cell layouts
# Neither SRAM model ships a layout, so their cells may stay empty in the GDS.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, and scan cells come in only by the swap after the floorplan.
DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*

# Layout may size the scan flops that the swap brings in.
LAYOUT_DONT_USE := $(filter-out SDF%,$(DONT_USE))

FLOW_THREADS ?= 8

# Clock tree bounds (ps)
CLOCK_SKEW_BOUND := 25
CLOCK_SLEW_AIM := 45

# Detailed routing time limit (s)
ROUTE_TIME_LIMIT := 3000
