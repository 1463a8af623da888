# HAND-OFF VIEWS
# What integration receives of each routed level, in HANDOFF_DIR/LEVEL. The views are read from the routed
# levels as they stand and never rebuild them, because route-channel and route-top do that. Each view depends
# on a hash of the level's database and GDS instead, which changes only with their content, and each session
# on a hash of that and of its own scripts, so that a new checkout of the same files reruns nothing.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_LEVELS := crd_channel jamun_crd
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
  .gds .lef .v .pg.v $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))
handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,$(if $(filter fast,$(1)),FF,$(error no corner $(1)))))

.PHONY: handoff handoff-check handoff-shift-power
handoff: $(HANDOFF_FILES)

# Stamps that pattern rules make are kept, or make would delete them as intermediate files and rerun the
# sessions behind them next time.
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/sdc.$(mode).hash)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/jamun_crd/views.$(corner).hash) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/$(mode).$(corner).slack.hash))

# $(call handoff_level,LEVEL,INPUTS,GDS_INPUTS): INPUTS are views that the level's sessions read besides its
# database, GDS_INPUTS the files that its GDS must be newer than besides the database
HANDOFF_LINKED := eco.odb final.spef
define handoff_level
# ROUTED RESULTS
# Sessions that would write into the level's results folder run in a work folder instead, with links to the
# database and, where the layout has them, its final parasitics.
$(HANDOFF_WORK)/$(1)/results.hash: FORCE
	@mkdir -p $(HANDOFF_WORK)/$(1) && for file in $$(notdir $$(wildcard $$(addprefix $$(BUILD_DIR)/$(1)/,$$(HANDOFF_LINKED)))); do \
	  ln -sfn $$(abspath $$(BUILD_DIR)/$(1))/$$$$file $(HANDOFF_WORK)/$(1)/$$$$file; done
	@$$(STAMP) $$@ $$(wildcard $$(addprefix $$(BUILD_DIR)/$(1)/,$$(HANDOFF_LINKED))) $$(BUILD_DIR)/$(1)/final.gds --text "$$(PNR_VERSION)"

# GDS
# The GDS is merged from the final DEF, so one older than its database was merged from an earlier layout.
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/results.hash
	@for input in $$(BUILD_DIR)/$(1)/eco.odb $(3); do \
	  test $$(BUILD_DIR)/$(1)/final.gds -nt $$$$input || { echo "$$(BUILD_DIR)/$(1)/final.gds is older than $$$$input"; exit 1; }; \
	done
	mkdir -p $$(@D) && cp $$(BUILD_DIR)/$(1)/final.gds $$@

# NETLISTS
$(HANDOFF_WORK)/$(1)/netlist.hash: $(HANDOFF_WORK)/$(1)/results.hash FORCE
	@$$(STAMP) $$@ $$< flow/handoff_netlist.tcl
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(HANDOFF_WORK)/$(1)/netlist.hash
	$$(call pnr_check,$(1),$(HANDOFF_WORK)/$(1),handoff_netlist,$(HANDOFF_WORK),netlist_$(1),HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1))

# PARASITICS
# The level's final extraction, the one that sign-off reads. The kit's rules hold one model, which serves every
# corner. The top's timing views and both levels' constraints are written on these parasitics.
$(HANDOFF_DIR)/$(1)/$(1).%.spef: $(HANDOFF_WORK)/$(1)/results.hash
	mkdir -p $$(@D) && cp $$(BUILD_DIR)/$(1)/final.spef $$@

# CONSTRAINTS
# The session places each mode's budgets on the routed trees and writes the clocks' reference pins and mean
# arrivals; the script writes them into a copy of the mode's constraints.
$(HANDOFF_WORK)/$(1)/sdc.%.hash: $(HANDOFF_WORK)/$(1)/results.hash $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1).$(corner).spef) $(2) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) constraints/$(1).$$*.sdc $$(FLOW_COMMON) flow/$(1).cfg.tcl flow/handoff_sdc.tcl flow/scenes.tcl \
	  scripts/handoff_sdc.py $$(wildcard constraints/$(1).shift_window.sdc) --text "$$(PNR_VERSION)"
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_WORK)/$(1)/sdc.%.hash
	$$(call pnr_check,$(1),$(HANDOFF_WORK)/$(1),handoff_sdc,$(HANDOFF_WORK),sdc_$(1)_$$*,MODE=$$* HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1))
	$$(PYTHON) scripts/handoff_sdc.py --source constraints/$(1).$$*.sdc --arrivals $(HANDOFF_WORK)/$(1).$$*.arrivals --out $$@
endef

HANDOFF_CHANNEL_VIEWS := $(addprefix $(HANDOFF_WORK)/crd_channel/views/crd_channel,.lef $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib))
$(eval $(call handoff_level,crd_channel,,))
$(eval $(call handoff_level,jamun_crd,$(HANDOFF_CHANNEL_VIEWS),$(CHANNEL)/final.gds))

# CHANNEL VIEWS
# Written by the same sessions as the views that the top was built on, with the layout view's supply pins in
# pieces as the top's grid lands on them. The top's own sessions read these.
$(HANDOFF_WORK)/crd_channel/views.hash: $(HANDOFF_WORK)/crd_channel/results.hash FORCE
	@$(STAMP) $@ $< flow/abstract.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) --text "$(PNR_VERSION)"
$(HANDOFF_WORK)/crd_channel/views/crd_channel.slow.lib: $(HANDOFF_WORK)/crd_channel/views.hash
	$(call pnr_view,crd_channel,$(HANDOFF_WORK)/crd_channel,SS,eco)
$(HANDOFF_WORK)/crd_channel/views/crd_channel.lef: $(HANDOFF_WORK)/crd_channel/views/crd_channel.slow.lib
$(HANDOFF_WORK)/crd_channel/views/crd_channel.typical.lib: $(HANDOFF_WORK)/crd_channel/views.hash
	$(call pnr_view,crd_channel,$(HANDOFF_WORK)/crd_channel,TT,eco)
$(HANDOFF_WORK)/crd_channel/views/crd_channel.fast.lib: $(HANDOFF_WORK)/crd_channel/views.hash
	$(call pnr_view,crd_channel,$(HANDOFF_WORK)/crd_channel,FF,eco)

$(HANDOFF_DIR)/crd_channel/crd_channel.%.lib: $(HANDOFF_WORK)/crd_channel/views/crd_channel.%.lib
	mkdir -p $(@D) && cp $< $@
$(HANDOFF_DIR)/crd_channel/crd_channel.lef: $(HANDOFF_WORK)/crd_channel/views/crd_channel.lef
	mkdir -p $(@D) && cp $< $@

# TOP VIEWS
# One session a corner; the layout view comes with the slow one.
$(HANDOFF_WORK)/jamun_crd/views.%.hash: $(HANDOFF_WORK)/jamun_crd/results.hash $(HANDOFF_DIR)/jamun_crd/jamun_crd.%.spef \
  $(HANDOFF_CHANNEL_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/handoff_views.tcl $(TOP_FLOW) $(TOP_SDC) --text "$(PNR_VERSION)"
$(HANDOFF_DIR)/jamun_crd/jamun_crd.%.lib: $(HANDOFF_WORK)/jamun_crd/views.%.hash
	$(call pnr_check,jamun_crd,$(HANDOFF_WORK)/jamun_crd,handoff_views,$(HANDOFF_WORK),views_jamun_crd_$*,CORNER=$(call handoff_corner,$*) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/jamun_crd)
$(HANDOFF_DIR)/jamun_crd/jamun_crd.lef: $(HANDOFF_DIR)/jamun_crd/jamun_crd.slow.lib

# INTEGRATION TIMING
# A standard timer reads the top's netlist, both levels' parasitics and the top's constraints from the
# hand-off alone, in one session for each mode and corner, and the figures are set beside sign-off's.
SIGNOFF_TOP_DIR ?= $(BUILD_DIR)/signoff/jamun_crd
HANDOFF_TIMING_INPUTS := $(addprefix $(HANDOFF_DIR)/crd_channel/crd_channel,.v .slow.spef .fast.spef) \
  $(addprefix $(HANDOFF_DIR)/jamun_crd/jamun_crd,.v .slow.spef .fast.spef .func.sdc .shift.sdc)
HANDOFF_SLACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/$(mode).$(corner).slack))

$(HANDOFF_CHECK_DIR)/%.slack.hash: $(HANDOFF_TIMING_INPUTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/kit.tcl flow/handoff_read.tcl flow/handoff_check.tcl flow/crd_channel.cfg.tcl \
	  flow/jamun_crd.cfg.tcl
$(HANDOFF_CHECK_DIR)/%.slack: $(HANDOFF_CHECK_DIR)/%.slack.hash
	mkdir -p $(HANDOFF_CHECK_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	MODE=$(basename $*) CORNER=$(call handoff_corner,$(subst .,,$(suffix $*))) \
	/usr/bin/time -f 'timing $*: %e s, %M KB' -a -o $(HANDOFF_CHECK_DIR)/logs/times.txt \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/logs/timing_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_CHECK_DIR)/logs/timing_$*.log; exit 1; }

handoff-check: $(HANDOFF_FILES) $(HANDOFF_SLACK) $(HANDOFF_CHANNEL_VIEWS) scripts/handoff_check.py
	$(PYTHON) scripts/handoff_check.py --dir $(HANDOFF_CHECK_DIR) --signoff $(SIGNOFF_TOP_DIR) \
	  --views $(HANDOFF_WORK)/crd_channel/views --built-on $(CHANNEL)/views --out $(HANDOFF_CHECK_DIR)/comparison.txt

# SHIFT POWER
# An estimate of the power of scan shift, which sign-off's power, run on the functional workload with the scan
# inputs held, does not give (flow/shift_power.tcl says how it is made). It is read from the hand-off at TT.
SHIFT_POWER_INPUTS := $(addprefix $(HANDOFF_DIR)/crd_channel/crd_channel,.v .typical.spef) \
  $(addprefix $(HANDOFF_DIR)/jamun_crd/jamun_crd,.v .typical.spef .shift.sdc)
$(HANDOFF_CHECK_DIR)/shift_power.hash: $(SHIFT_POWER_INPUTS) FORCE
	@$(STAMP) $@ $(SHIFT_POWER_INPUTS) flow/kit.tcl flow/handoff_read.tcl flow/shift_power.tcl flow/crd_channel.cfg.tcl \
	  flow/jamun_crd.cfg.tcl
$(HANDOFF_CHECK_DIR)/shift.typical.power.rpt: $(HANDOFF_CHECK_DIR)/shift_power.hash
	mkdir -p $(HANDOFF_CHECK_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MODE=shift CORNER=TT \
	/usr/bin/time -f 'shift power: %e s, %M KB' -a -o $(HANDOFF_CHECK_DIR)/logs/times.txt \
	sta -no_init -no_splash -threads $(CHECK_THREADS) -exit flow/shift_power.tcl > $(HANDOFF_CHECK_DIR)/logs/shift_power.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_CHECK_DIR)/logs/shift_power.log; exit 1; }

handoff-shift-power: $(HANDOFF_CHECK_DIR)/shift.typical.power.rpt
