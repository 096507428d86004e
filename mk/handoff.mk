# Hand-off views

# The views are written from each release's database as it stands, so a hand-off never starts the layout or an ECO round.
HANDOFF_DIR ?= build/handoff
A0_DIR ?= $(FLOW_DIR)
B0_DIR ?= build/b0
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_SUFFIXES := .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_shift.lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)

# Constraints of the shift-mode models, the same for every release
SHIFT_VIEW_SDC := constraints/viviers_ccs_shift_views.sdc

# Constraints of each mode for the port timing sessions
# The flat and model sessions read the views' constraints, which have no port drivers, as the models were written.
compare_sdc_func = $($(1)_view_sdc)
compare_sdc_shift = $(SHIFT_VIEW_SDC)

.PHONY: handoff handoff-a0 handoff-b0 handoff-b1 handoff-c0 handoff-d1024 handoff-1024 handoff-compact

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

b1_database = $(B1_DIR)
b1_view_sdc := constraints/b0/viviers_ccs_b0_views.sdc
b1_func_sdc := constraints/b0/viviers_ccs_b0.sdc
b1_shift_sdc := $(SHIFT_SDC)
b1_period := 1250.0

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
HANDOFF_RELEASES := a0 b0 b1 c0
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

# Parasitics and timing models of one corner
# Each corner and mode has a session of its own, because a second corner loaded beside it leaks its clock-to-output
# times into the first one's model. The functional session extracts the parasitics, and the shift session reads them.
# $(1) release, $(2) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs: $(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs FORCE
	$$(call content_stamp,flow/handoff.tcl $(flow_common) $$($(1)_view_sdc) $$(filter-out FORCE,$$^))
$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).lib.raw $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).lib.adder $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef &: $(HANDOFF_DIR)/$(1)/logs/$(1)_$(2).inputs
	$$(call handoff_session,flow/handoff.tcl,$(1),$(2),VIEW_CORNER=$(2) VIEW_MODE=func VIEW_SDC=$$($(1)_view_sdc))

$(HANDOFF_DIR)/$(1)/logs/$(1)_$(2)_shift.inputs: $(HANDOFF_DIR)/$(1)/logs/$(1)_database.inputs $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef FORCE
	$$(call content_stamp,flow/handoff.tcl $(flow_common) $(SHIFT_VIEW_SDC) $$(filter-out FORCE,$$^))
$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2)_shift.lib.raw $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2)_shift.lib.adder &: $(HANDOFF_DIR)/$(1)/logs/$(1)_$(2)_shift.inputs
	$$(call handoff_session,flow/handoff.tcl,$(1),$(2)_shift,VIEW_CORNER=$(2) VIEW_MODE=shift VIEW_SDC=$(SHIFT_VIEW_SDC))

endef

# Set the checks that the adder arc changes from flat timing
# The flat block and the model as written are timed as the comparison times them, and each input check whose slack
# the arc changes is set to the flat figure. The reset inputs lose their checks, because the block bounds them by a
# maximum delay and a hold false path to its synchronizers' clears, which no Liberty check can carry.
# $(1) release, $(2) corner, $(3) mode, $(4) model file name
define handoff_fit
$(HANDOFF_DIR)/$(1)/fit/flat_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(DESIGN).v $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef flow/port_timing.tcl $(call compare_sdc_$(3),$(1))
	@mkdir -p $$(@D)
	@$$(call port_session,$(1),flat,$(2),$(3),bare,$$(@D),)
$(HANDOFF_DIR)/$(1)/fit/model_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(4).raw flow/port_timing.tcl $(call compare_sdc_$(3),$(1))
	@mkdir -p $$(@D)
	@$$(call port_session,$(1),model,$(2),$(3),bare,$$(@D),MODEL_LIB=$$<)
$(HANDOFF_DIR)/$(1)/$(4): $(HANDOFF_DIR)/$(1)/$(4).raw $(HANDOFF_DIR)/$(1)/$(4).adder $(HANDOFF_DIR)/$(1)/fit/flat_$(2)_$(3).txt \
  $(HANDOFF_DIR)/$(1)/fit/model_$(2)_$(3).txt scripts/model_adder_arc.py
	python3 scripts/model_adder_arc.py $$(wordlist 1,4,$$^) $$@ --drop-checks rst_n presetn > $(HANDOFF_DIR)/$(1)/fit/$(2)_$(3).log 2>&1 \
	  || { cat $(HANDOFF_DIR)/$(1)/fit/$(2)_$(3).log; exit 1; }
	@grep 'written' $(HANDOFF_DIR)/$(1)/fit/$(2)_$(3).log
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
$(foreach release,$(HANDOFF_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_fit,$(release),$(corner),func,$(DESIGN)_$(corner).lib))))
$(foreach release,$(HANDOFF_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_fit,$(release),$(corner),shift,$(DESIGN)_$(corner)_shift.lib))))
$(foreach release,$(HANDOFF_RELEASES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(release),$(mode)))))

# Views of the 1,024-slot derivative
handoff-1024:
	$(MAKE) SLOTS=1024 handoff-d1024

# Views of the compact derivative
ifneq ($(VARIANT),compact)
handoff-compact:
	$(MAKE) VARIANT=compact handoff-compact
endif

handoff: handoff-a0 handoff-b0 handoff-b1 handoff-c0 handoff-1024 handoff-compact

# Port timing through the views against the flat block
# Each corner and mode gets a flat session (hand-off netlist and parasitics) and a model session (the Liberty view
# under a wrapper) at each operating point, and the comparison fails on any port group or port outside its tolerance.
# The targets read the views as they stand and never rebuild them.
COMPARE_CORNERS := slow fast
COMPARE_MODES := func shift
COMPARE_RELEASES := a0 b0 b1 c0 1024 compact

# Operating points
# At the bare point the views' constraints stand alone, so every input sees the tables' first transition, and that is
# where the view step sets its checks. The driven point adds the limits' port driver on every input and their load on
# every output. The clock ports are driven too, as sign-off drives them, so the model's clock pin capacitance and its
# tree latency over the clock transition are compared as well.
COMPARE_POINTS := bare driven
COMPARE_DRIVER := BUFx4_ASAP7_75t_R
COMPARE_LOAD := 4.0

# Listed misses
# Three scan inputs and rpt_ready of the compact derivative and scan_in[5] of the 1,024-slot derivative reach their
# first buffer over a port wire of 20 to 32 fF and 1.8 to 3.2 kOhm (the compact's scan_in[4] 10 fF; the derivative's
# scan_in[5] 20.2 fF and 2.0 kOhm), about the output resistance of the drivers a chip would use. A Liberty pin holds one lumped capacitance and checks
# indexed by the transition at the pin, and no such pair gave the flat driver delay and the flat waveform at the
# buffer within the tolerance for BUFx2, BUFx4 and BUFx8 drivers. In A0, B0 and C0 the views read the setup of paddr[2] up to 2.5 ps
# below flat timing at the slow corner, on the safe side. Its port wire is short (0.2 fF, 120 ohm), and the cause was not found. The released layouts keep these ports, so they are compared and
# reported as misses, and a listed port that comes within the tolerance fails the comparison.
# Each entry is point:port.
miss_reason := port wire too resistive for a lumped pin model
apb_miss_reason := view reads less setup slack than flat timing, on the safe side
a0_listed_misses := bare:paddr[2] driven:paddr[2]
b0_listed_misses := bare:paddr[2] driven:paddr[2]
c0_listed_misses := bare:paddr[2] driven:paddr[2]
d1024_listed_misses := driven:scan_in[5]
compact_listed_misses := driven:scan_in[3] driven:scan_in[4] driven:scan_in[6] driven:rpt_ready
listed_miss_options = $(foreach entry,$(if $(2),$(filter $(2):%,$($(1)_listed_misses)),$($(1)_listed_misses)),\
  --listed-miss $(word 1,$(subst :, ,$(entry))) '$(word 2,$(subst :, ,$(entry)))' '$(if $(findstring paddr,$(entry)),$(apb_miss_reason),$(miss_reason))')

# Name of a port table
# The bare point keeps the names that the tables had before there was a second point.
# $(1) flat or model, $(2) corner, $(3) mode, $(4) point
port_table = $(1)_$(2)_$(3)$(if $(filter bare,$(4)),,_$(4)).txt

.PHONY: handoff-compare handoff-compare-1024 handoff-compare-compact handoff-compare-bad handoff-compare-bad-arc handoff-compare-bad-slope $(addprefix handoff-compare-,$(HANDOFF_RELEASES))

# Run one port timing session
# $(1) release, $(2) flat or model, $(3) corner, $(4) mode, $(5) point, $(6) output folder, $(7) session variables
define port_session
echo "compare: $(2) timing of $(1) at $(3), $(4), $(5) point"; \
	$(7) PORT_VIEW=$(2) PORT_POINT=$(5) PORT_DRIVER=$(COMPARE_DRIVER) PORT_LOAD=$(COMPARE_LOAD) \
	  PORT_TABLE=$(6)/$(call port_table,$(2),$(3),$(4),$(5)) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_SDC=$(call compare_sdc_$(4),$(1)) \
	  HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(call run_layout,flow/port_timing.tcl) > $(6)/$(basename $(call port_table,$(2),$(3),$(4),$(5))).log 2>&1 \
	  || { tail -20 $(6)/$(basename $(call port_table,$(2),$(3),$(4),$(5))).log; exit 1; }
endef

# Port table of one session
# $(1) release, $(2) flat or model, $(3) corner, $(4) mode, $(5) point
define compare_table
$(HANDOFF_DIR)/$(1)/compare/$(call port_table,$(2),$(3),$(4),$(5)): $(call compare_sdc_$(4),$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call port_session,$(1),$(2),$(3),$(4),$(5),$$(@D),)
endef

# Compare the views of one release
# $(1) release
compare_tables = $(foreach point,$(COMPARE_POINTS),$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),\
  $(foreach view,flat model,$(HANDOFF_DIR)/$(1)/compare/$(call port_table,$(view),$(corner),$(mode),$(point))))))
define handoff_compare
$(foreach point,$(COMPARE_POINTS),$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(foreach view,flat model,\
  $(eval $(call compare_table,$(1),$(view),$(corner),$(mode),$(point)))))))
handoff-compare-$(1): $(call compare_tables,$(1))
	python3 scripts/compare_port_timing.py $(1) --flat-dir $(HANDOFF_DIR)/$(1)/compare --model-dir $(HANDOFF_DIR)/$(1)/compare \
	  --corners $(COMPARE_CORNERS) --modes $(COMPARE_MODES) --points $(COMPARE_POINTS) $(call listed_miss_options,$(1)) \
	  2>&1 | tee $(HANDOFF_DIR)/$(1)/compare/compare.log; test $$$${PIPESTATUS[0]} -eq 0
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
	@status=0; for target in $(addprefix handoff-compare-,$(COMPARE_RELEASES)); do \
	  $(MAKE) $$target || status=1; done; exit $$status

# Fail the comparison on a changed check, at each operating point
handoff-compare-bad: handoff-compare-bad-arc handoff-compare-bad-slope

# Fail the comparison on a changed arc
# A copy of the A0 slow view gets 50 ps more setup on the rising desc_valid at zero transitions. The check must fail,
# and on the descriptors group's input setup.
BAD_DIR := $(HANDOFF_DIR)/a0/compare/bad
handoff-compare-bad-arc:
	@rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	perl -0pe 's/(pin\("desc_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(")([-\d.]+)/$$1 . ($$2 + 50)/se' \
	  $(HANDOFF_DIR)/a0/$(DESIGN)_slow.lib > $(BAD_DIR)/$(DESIGN)_slow.lib
	@! cmp -s $(HANDOFF_DIR)/a0/$(DESIGN)_slow.lib $(BAD_DIR)/$(DESIGN)_slow.lib || { echo "compare: no arc was changed"; exit 1; }
	@$(call port_session,a0,flat,slow,func,bare,$(BAD_DIR),)
	@$(call port_session,a0,model,slow,func,bare,$(BAD_DIR),MODEL_LIB=$(BAD_DIR)/$(DESIGN)_slow.lib)
	@if python3 scripts/compare_port_timing.py a0-bad --flat-dir $(BAD_DIR) --model-dir $(BAD_DIR) --corners slow --modes func \
	  $(call listed_miss_options,a0,bare) > $(BAD_DIR)/compare.log 2>&1; then cat $(BAD_DIR)/compare.log; echo "compare: the changed arc passed"; exit 1; fi
	@grep '^compare: FAIL: descriptors input setup at slow' $(BAD_DIR)/compare.log || { cat $(BAD_DIR)/compare.log; echo "compare: the changed arc was not found"; exit 1; }
	@echo "compare: the changed desc_valid setup arc fails the check"

# Fail the comparison on a changed slope
# A copy of the A0 slow view gets 0.25 ps more setup per ps of data transition on the falling issue3_ready, a check
# that the view step sets from flat timing, and keeps the column at zero transition. The bare point reads only that
# column and must pass. The driven point reads the column at about 26 ps and must fail on the issue group's input setup.
SLOPE_DIR := $(HANDOFF_DIR)/a0/compare/bad_slope
handoff-compare-bad-slope:
	@rm -rf $(SLOPE_DIR)
	@mkdir -p $(SLOPE_DIR)
	@grep -q '^adder arc: issue3_ready fall setup: ' $(HANDOFF_DIR)/a0/fit/slow_func.log \
	  || { echo "compare: the view step set no falling issue3_ready setup in $(HANDOFF_DIR)/a0/fit/slow_func.log"; exit 1; }
	python3 scripts/tilt_check.py $(HANDOFF_DIR)/a0/$(DESIGN)_slow.lib issue3_ready fall setup 0.25 $(SLOPE_DIR)/$(DESIGN)_slow.lib
	@$(call port_session,a0,flat,slow,func,bare,$(SLOPE_DIR),)
	@$(call port_session,a0,model,slow,func,bare,$(SLOPE_DIR),MODEL_LIB=$(SLOPE_DIR)/$(DESIGN)_slow.lib)
	@$(call port_session,a0,flat,slow,func,driven,$(SLOPE_DIR),)
	@$(call port_session,a0,model,slow,func,driven,$(SLOPE_DIR),MODEL_LIB=$(SLOPE_DIR)/$(DESIGN)_slow.lib)
	@if python3 scripts/compare_port_timing.py a0-slope --flat-dir $(SLOPE_DIR) --model-dir $(SLOPE_DIR) --corners slow --modes func \
	  --points bare driven $(call listed_miss_options,a0) > $(SLOPE_DIR)/compare.log 2>&1; then cat $(SLOPE_DIR)/compare.log; echo "compare: the changed slope passed"; exit 1; fi
	@grep -q '^compare: a0-slope at the bare point: every group and port within 2 ps: PASS' $(SLOPE_DIR)/compare.log \
	  || { cat $(SLOPE_DIR)/compare.log; echo "compare: the changed slope failed at the bare point, where its first column stands"; exit 1; }
	@grep '^compare: FAIL: issue input setup at slow, func, driven point: 1 of [0-9]* ports outside 2 ps (model/flat ps: issue3_ready ' \
	  $(SLOPE_DIR)/compare.log || { cat $(SLOPE_DIR)/compare.log; echo "compare: the changed slope was not found at the driven point"; exit 1; }
	@echo "compare: the changed issue3_ready setup slope passes the bare point and fails the driven point"

# Flat timing with the full adder's CON to SN arc
# The sign-off timer drops every Liberty arc that starts at an output pin, the adder's CON to SN arc among them,
# so its slack on paths through an adder rests on the A, B and CI arcs alone. This check times each release's final
# database flat on the hand-off parasitics, with the arc and without it, at each corner and mode, and fails on any
# negative slack with the arc.
ARC_CORNERS := slow fast
ARC_MODES := func shift

.PHONY: arc-timing arc-timing-1024 arc-timing-compact arc-timing-bad $(addprefix arc-timing-,$(HANDOFF_RELEASES))

# Slack table of one corner and mode
# $(1) release, $(2) corner, $(3) mode
define arc_table
$(HANDOFF_DIR)/$(1)/arc/$(2)_$(3).txt: FORCE
	@mkdir -p $$(@D)
	@test -s $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef || { echo "arc timing: $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(2).spef is missing or empty"; exit 1; }
	@echo "arc timing: $(1) at $(2), $(3)"
	@VIEW_CORNER=$(2) VIEW_MODE=$(3) MODE_SDC=$$($(1)_$(3)_sdc) STAGE_IN=$$($(1)_database)/final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	  ARC_DIR=$$(@D) $(call run_layout,flow/arc_timing.tcl) > $$(@D)/$(2)_$(3).log 2>&1 || { tail -20 $$(@D)/$(2)_$(3).log; exit 1; }
endef

# Judge the tables of one release
# $(1) release
define arc_check
$(foreach corner,$(ARC_CORNERS),$(foreach mode,$(ARC_MODES),$(eval $(call arc_table,$(1),$(corner),$(mode)))))
arc-timing-$(1): $(foreach corner,$(ARC_CORNERS),$(foreach mode,$(ARC_MODES),$(HANDOFF_DIR)/$(1)/arc/$(corner)_$(mode).txt))
	python3 scripts/arc_timing.py $(1) --dir $(HANDOFF_DIR)/$(1)/arc --corners $(ARC_CORNERS) --modes $(ARC_MODES) \
	  2>&1 | tee $(HANDOFF_DIR)/$(1)/arc/arc.log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach release,$(HANDOFF_RELEASES),$(eval $(call arc_check,$(release))))

arc-timing-1024:
	$(MAKE) SLOTS=1024 arc-timing-d1024
ifneq ($(VARIANT),compact)
arc-timing-compact:
	$(MAKE) VARIANT=compact arc-timing-compact
endif

# Time every release with the arc, and fail at the end if any of them failed
arc-timing:
	@status=0; for target in arc-timing-a0 arc-timing-b0 arc-timing-b1 arc-timing-c0 arc-timing-1024 arc-timing-compact; do \
	  $(MAKE) $$target || status=1; done; exit $$status

# Fail the check on a table where the arc takes one port's hold below zero
arc-timing-bad:
	@! python3 scripts/arc_timing.py bad --dir tests/cases/arc_timing --corners slow --modes func > $(HANDOFF_DIR)/arc_timing_bad.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/arc_timing_bad.log; echo "arc timing: the bad table passed"; exit 1; }
	@grep -q "FAIL: slow func: 1 ports below zero with the arc, first \['desc_valid'\]" $(HANDOFF_DIR)/arc_timing_bad.log \
	  || { cat $(HANDOFF_DIR)/arc_timing_bad.log; echo "arc timing: the bad table failed for another reason"; exit 1; }
	@echo "arc timing: the bad table fails on desc_valid, as it must"
