# 1,024-slot derivative

FLOW_DIR := build/d1024
SLOTS_TOP := $(FLOW_DIR)/rtl/viviers_ccs.sv
SYNTH_SOURCES := $(filter-out rtl/viviers_ccs.sv,$(RTL_SOURCES)) $(SLOTS_TOP)

# Clock at 800 MHz from the first synthesis
FUNC_SDC := constraints/viviers_ccs_1024.sdc
DIE_LIMITS := signoff/viviers_ccs_1024.limits.toml

# Banks of 128 rows
MACROS := fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Keep timing repair from INVx1 repeaters
# Most pins over the slow-corner slew limit in the first sign-off runs sat behind INVx1 repeaters that timing repair had put on wires of 16 to 32 um.
LAYOUT_DONT_USE += INVx1_ASAP7_75t_*

# Layout settings over flow/settings.tcl
FLOW_SETTINGS := flow/settings_1024.tcl
SIZE_MAKE := flow/settings_1024.mk
SIZE_FILES := $(SIZE_MAKE) $(FLOW_SETTINGS)

# Sign-off configuration and bump plan
SIGNOFF_CONFIG := signoff/viviers_ccs_1024.toml
BUMP_PLAN := flow/bump_plan_1024.json
BUMP_TARGET := signoff/viviers_ccs_1024.toml

# Unit picture
UNIT_IMAGE := doc/images/layout_1024.png

# Own checks
OWN_DIR := $(FLOW_DIR)/own
XPROP_RTL := $(SYNTH_SOURCES)

# Repair slew on the extracted routes before the final stage
# Nets between the channels that the router takes far around a bank missed the slew limit at sign-off while the global-route estimate met it.
ROUTED_SLEW_REPAIR := 1
