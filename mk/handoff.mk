# Hand-off views

# The views are written from each release's database as it stands, so a hand-off never starts the layout or an ECO round.
HANDOFF_DIR ?= build/handoff
A0_DIR ?= $(FLOW_DIR)
B0_DIR ?= build/b0
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SUFFIXES := .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)

.PHONY: handoff handoff-a0 handoff-b0 handoff-c0 handoff-d1024 handoff-1024 handoff-compact

# Sources and functional period (ps) of each release
a0_database = $(A0_DIR)
a0_view_sdc := constraints/viviers_ccs_views.sdc
a0_func_sdc := $(FUNC_SDC)
a0_shift_sdc := $(SHIFT_SDC)
a0_period := 1298.7

b0_database = $(B0_DIR)
b0_view_sdc := constraints/b0/viviers_ccs_b0_views.sdc
b0_func_sdc := constraints/b0/viviers_ccs_b0.sdc
b0_shift_sdc := $(SHIFT_SDC)
b0_period := 1250.0

c0_database = $(C0_DIR)
c0_view_sdc := constraints/c0/viviers_ccs_c0_views.sdc
c0_func_sdc := constraints/c0/viviers_ccs_c0.sdc
c0_shift_sdc := $(SHIFT_SDC)
c0_period := 1111.1

d1024_database = $(FLOW_DIR)
d1024_view_sdc := constraints/viviers_ccs_1024_views.sdc
d1024_func_sdc := $(FUNC_SDC)
d1024_shift_sdc := $(SHIFT_SDC)
d1024_period := 1250.0

compact_database = $(FLOW_DIR)
compact_view_sdc := constraints/viviers_ccs_compact_views.sdc
compact_func_sdc := $(FUNC_SDC)
compact_shift_sdc := $(SHIFT_SDC)
compact_period := 1250.0

# Releases of this size
# The derivatives' views need their own macros and settings, so they are built only in a SLOTS=1024 or VARIANT=compact call.
ifeq ($(SLOTS),1024)
HANDOFF_RELEASES := d1024
else ifeq ($(VARIANT),compact)
HANDOFF_RELEASES := compact
else
HANDOFF_RELEASES := a0 b0 c0
endif

# Run one hand-off session
# $(1) script, $(2) release, $(3) log name, $(4) session variables
define handoff_session
	@echo "handoff: $(3) of $(2) from $($(2)_database)/final.odb"
	$(4) STAGE_IN=$($(2)_database)/final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(2) \
	  $(call run_layout,$(1)) > $(HANDOFF_DIR)/$(2)/logs/$(3).log 2>&1 || { tail -30 $(HANDOFF_DIR)/$(2)/logs/$(3).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(2)/logs/$(3).log
endef

# Stop on a database file that is missing or empty
define need_database_file
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
endef

# Database, netlist, GDS and abstract of one release
# $(1) release
define handoff_release
$(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs: FORCE
	$$(call need_database_file,$$($(1)_database)/final.odb)
	$$(call content_stamp,$$($(1)_database)/final.odb)

$(HANDOFF_DIR)/$(1)/logs/$(1)_netlist.inputs: FORCE
	$$(call need_database_file,$$($(1)_database)/final.v)
	$$(call content_stamp,$$($(1)_database)/final.v)
$(HANDOFF_DIR)/$(1)/$(DESIGN).v: $(HANDOFF_DIR)/$(1)/logs/$(1)_netlist.inputs
	cp $$($(1)_database)/final.v $$@.new
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/logs/$(1)_gds.inputs: FORCE
	$$(call need_database_file,$$($(1)_database)/final.gds)
	$$(call content_stamp,$$($(1)_database)/final.gds)
$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(HANDOFF_DIR)/$(1)/logs/$(1)_gds.inputs
	cp $$($(1)_database)/final.gds $$@.new
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/logs/$(1)_abstract.inputs: $(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs FORCE
	$$(call content_stamp,flow/handoff_abstract.tcl $(flow_common) $$(filter-out FORCE,$$^))
$(HANDOFF_DIR)/$(1)/$(DESIGN).lef: $(HANDOFF_DIR)/$(1)/logs/$(1)_abstract.inputs
	$$(call handoff_session,flow/handoff_abstract.tcl,$(1),abstract,)

# Check the views of the release
handoff-$(1): $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),$(HANDOFF_SUFFIXES))
	python3 scripts/check_handoff.py $(HANDOFF_DIR)/$(1) --design $(DESIGN) --period $$($(1)_period) \
	  2>&1 | tee $(HANDOFF_DIR)/$(1)/logs/check.log; test $$$${PIPESTATUS[0]} -eq 0
endef

# Parasitics and timing model of one corner
# Each corner has a session of its own, because a second corner loaded beside it leaks its clock-to-output times into the first one's model.
# $(1) release, $(2) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs: $(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs FORCE
	$$(call content_stamp,flow/handoff.tcl $(flow_common) $$($(1)_view_sdc) $$(filter-out FORCE,$$^))
$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).lib $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef &: $(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs
	$$(call handoff_session,flow/handoff.tcl,$(1),$(2),VIEW_CORNER=$(2) VIEW_SDC=$$($(1)_view_sdc))
endef

# Constraints of one mode, timed on the hand-off parasitics
# $(1) release, $(2) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs: $(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(corner).spef) FORCE
	$$(call content_stamp,flow/handoff_sdc.tcl $(flow_common) $$($(1)_$(2)_sdc) $$(filter-out FORCE,$$^))
$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).sdc: $(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs
	$$(call handoff_session,flow/handoff_sdc.tcl,$(1),$(2),VIEW_MODE=$(2) MODE_SDC=$$($(1)_$(2)_sdc))
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_release,$(release))))
$(foreach release,$(HANDOFF_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(release),$(corner)))))
$(foreach release,$(HANDOFF_RELEASES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(release),$(mode)))))

# Views of the 1,024-slot derivative
handoff-1024:
	$(MAKE) SLOTS=1024 handoff-d1024

# Views of the compact derivative
ifneq ($(VARIANT),compact)
handoff-compact:
	$(MAKE) VARIANT=compact handoff-compact
endif

handoff: handoff-a0 handoff-b0 handoff-c0 handoff-1024 handoff-compact

# Port timing through the views against the flat block
# Each corner and mode gets a flat session (hand-off netlist and parasitics) and a model session (the Liberty view
# under a wrapper), and the comparison fails on any port group or port outside its tolerance. The targets read the
# views as they stand and never rebuild them.
COMPARE_CORNERS := slow fast
# The views are written in the functional mode alone, so that mode is the one compared.
COMPARE_MODES := func

# Constraints of each mode
# Both sessions read the views' constraints, which have no port drivers, as the models were written.
compare_sdc_func = $($(1)_view_sdc)

.PHONY: handoff-compare handoff-compare-1024 handoff-compare-compact handoff-compare-bad $(addprefix handoff-compare-,$(HANDOFF_RELEASES))

# Run one port timing session
# $(1) release, $(2) flat or model, $(3) corner, $(4) mode, $(5) output folder, $(6) session variables
define port_session
echo "compare: $(2) timing of $(1) at $(3), $(4)"; \
	$(6) PORT_VIEW=$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_SDC=$(call compare_sdc_$(4),$(1)) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) COMPARE_DIR=$(5) $(call run_layout,flow/port_timing.tcl) \
	  > $(5)/$(2)_$(3)_$(4).log 2>&1 || { tail -20 $(5)/$(2)_$(3)_$(4).log; exit 1; }
endef

# Port table of one session
# $(1) release, $(2) flat or model, $(3) corner, $(4) mode
define compare_table
$(HANDOFF_DIR)/$(1)/compare/$(2)_$(3)_$(4).txt: $(call compare_sdc_$(4),$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call port_session,$(1),$(2),$(3),$(4),$$(@D),)
endef

# Compare the views of one release
# $(1) release
define handoff_compare
$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(foreach view,flat model,$(eval $(call compare_table,$(1),$(view),$(corner),$(mode))))))
handoff-compare-$(1): $(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(foreach view,flat model,$(HANDOFF_DIR)/$(1)/compare/$(view)_$(corner)_$(mode).txt)))
	python3 scripts/compare_port_timing.py $(1) --flat-dir $(HANDOFF_DIR)/$(1)/compare --model-dir $(HANDOFF_DIR)/$(1)/compare \
	  --corners $(COMPARE_CORNERS) --modes $(COMPARE_MODES) 2>&1 | tee $(HANDOFF_DIR)/$(1)/compare/compare.log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_compare,$(release))))

handoff-compare-1024:
	$(MAKE) SLOTS=1024 handoff-compare-d1024
ifneq ($(VARIANT),compact)
handoff-compare-compact:
	$(MAKE) VARIANT=compact handoff-compare-compact
endif

# Compare every release, and fail at the end if any of them failed
handoff-compare:
	@status=0; for target in handoff-compare-a0 handoff-compare-b0 handoff-compare-c0 handoff-compare-1024 handoff-compare-compact; do \
	  $(MAKE) $$target || status=1; done; exit $$status

# Fail the comparison on a changed arc
# A copy of the A0 slow view gets 50 ps more setup on the rising desc_valid at zero transitions. The check must fail,
# and on the descriptors group's input setup.
BAD_DIR := $(HANDOFF_DIR)/a0/compare/bad
handoff-compare-bad:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	perl -0pe 's/(pin\("desc_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")([-\d.]+)/$$1 . ($$2 + 50)/se' \
	  $(HANDOFF_DIR)/a0/$(DESIGN)_slow.lib > $(BAD_DIR)/$(DESIGN)_slow.lib
	@! cmp -s $(HANDOFF_DIR)/a0/$(DESIGN)_slow.lib $(BAD_DIR)/$(DESIGN)_slow.lib || { echo "compare: no arc was changed"; exit 1; }
	@$(call port_session,a0,flat,slow,func,$(BAD_DIR),)
	@$(call port_session,a0,model,slow,func,$(BAD_DIR),MODEL_LIB=$(BAD_DIR)/$(DESIGN)_slow.lib)
	@if python3 scripts/compare_port_timing.py a0-bad --flat-dir $(BAD_DIR) --model-dir $(BAD_DIR) --corners slow --modes func \
	  > $(BAD_DIR)/compare.log 2>&1; then cat $(BAD_DIR)/compare.log; echo "compare: the changed arc passed"; exit 1; fi
	@grep '^compare: FAIL: descriptors input setup at slow' $(BAD_DIR)/compare.log || { cat $(BAD_DIR)/compare.log; echo "compare: the changed arc was not found"; exit 1; }
	@echo "compare: the changed desc_valid setup arc fails the check"
