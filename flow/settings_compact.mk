# Compact derivative: the 512-slot design in at most 80% of A0's die at 800 MHz

FLOW_DIR := build/compact

# Clock at 800 MHz from the first synthesis
FUNC_SDC := constraints/viviers_ccs_compact.sdc
DIE_LIMITS := signoff/viviers_ccs_compact.limits.toml
SDC_FILES += $(FUNC_SDC)

# Keep timing repair from INVx1 repeaters
# In the 1,024-slot derivative's first sign-off runs, most pins over the slow-corner slew limit sat behind INVx1 repeaters on long wires.
LAYOUT_DONT_USE += INVx1_ASAP7_75t_*

# Layout settings over flow/settings.tcl
FLOW_SETTINGS := flow/settings_compact.tcl
SIZE_MAKE := flow/settings_compact.mk
SIZE_FILES := $(SIZE_MAKE) $(FLOW_SETTINGS)

# Sign-off configuration and bump plan
SIGNOFF_CONFIG := signoff/viviers_ccs_compact.toml
BUMP_PLAN := flow/bump_plan_compact.json
BUMP_TARGET := signoff/viviers_ccs_compact.toml

# Unit picture
UNIT_IMAGE := doc/images/layout_compact.png

# Own checks
OWN_DIR := $(FLOW_DIR)/own

# Repair slew on the extracted routes before the final stage, as in the 1,024-slot derivative
ROUTED_SLEW_REPAIR := 1

# Bound the mean distance of the descriptor and APB port registers from their pins on the final layout (um)
PORT_DISTANCE_BOUNDS := --mean-bound desc=20 --mean-bound apb=20
