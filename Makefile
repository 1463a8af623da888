# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
BUILD_DIR ?= build
RTL_LIST ?= rtl/files.f
PYTHON ?= python3
IMAGE_RESOLUTION ?= 0.2

CHANNEL := $(BUILD_DIR)/crd_channel
TOP := $(BUILD_DIR)/jamun_crd
CHANNEL_SDC := constraints/crd_channel.func.sdc
TOP_SDC := constraints/jamun_crd.func.sdc
FLOW_COMMON := flow/setup.tcl flow/outline.tcl flow/kit.tcl
CHANNEL_FLOW := $(FLOW_COMMON) flow/crd_channel.cfg.tcl
TOP_FLOW := $(FLOW_COMMON) flow/jamun_crd.cfg.tcl
CHANNEL_VIEWS := $(CHANNEL)/views/crd_channel.lef $(CHANNEL)/views/crd_channel.slow.lib
STAMP := $(PYTHON) scripts/stamp.py

include tools/tools.mk
include verify.mk
include signoff.mk
include handoff.mk

.PHONY: all synth-channel place-channel views-channel route-channel synth-top place-top route-top images check-floorplan ir-estimate clean FORCE
all: place-top images check-floorplan

synth-channel: $(CHANNEL)/synth.v
place-channel: $(CHANNEL)/placed.odb
views-channel: $(CHANNEL_VIEWS) $(CHANNEL)/views/crd_channel.fast.lib $(CHANNEL)/views/crd_channel.typical.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/placed.odb
images: doc/images/crd_channel_placed.png doc/images/jamun_crd_placed.png \
  doc/images/crd_channel_routed.png doc/images/crd_channel_routed_detail.png doc/images/jamun_crd_routed.png

# Each stage's stamp holds a hash of its inputs and changes only with their content; see scripts/stamp.py.
FORCE:

# CHANNEL: SYNTHESIS
$(CHANNEL)/synth.hash: FORCE
	@$(STAMP) $@ tools/synth.tcl $(CHANNEL_SDC) --list $(RTL_LIST) --text "$(SYNTH_VERSION)"
$(CHANNEL)/synth.v: $(CHANNEL)/synth.hash
	$(call synthesize,crd_channel,$(RTL_LIST),$(CHANNEL_SDC),$(CHANNEL))

# CHANNEL: FLOORPLAN
$(CHANNEL)/floorplan.hash: $(CHANNEL)/synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan_channel.tcl flow/pins.tcl tools/pnr_settings.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) --text "$(PNR_VERSION)"
$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),floorplan_channel)

# CHANNEL: SCAN SWAP
$(CHANNEL)/swapped.hash: $(CHANNEL)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/scan_swap.tcl $(CHANNEL_FLOW) --text "$(PNR_VERSION)"
$(CHANNEL)/swapped.odb: $(CHANNEL)/swapped.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),scan_swap)

# CHANNEL: POWER GRID
$(CHANNEL)/pdn.hash: $(CHANNEL)/swapped.odb FORCE
	@$(STAMP) $@ $< flow/pdn_channel.tcl $(CHANNEL_FLOW) --text "$(PNR_VERSION)"
$(CHANNEL)/pdn.odb: $(CHANNEL)/pdn.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),pdn_channel)

# CHANNEL: GLOBAL PLACEMENT
$(CHANNEL)/global.hash: $(CHANNEL)/pdn.odb FORCE
	@$(STAMP) $@ $< flow/place_global.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) --text "$(PNR_VERSION)"
$(CHANNEL)/global.odb: $(CHANNEL)/global.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),place_global)

# CHANNEL: SCAN STITCH
$(CHANNEL)/stitched.hash: $(CHANNEL)/global.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.tcl $(CHANNEL_FLOW) --text "$(PNR_VERSION)"
$(CHANNEL)/stitched.odb: $(CHANNEL)/stitched.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),scan_stitch)

# CHANNEL: DETAILED PLACEMENT
$(CHANNEL)/placed.hash: $(CHANNEL)/stitched.odb FORCE
	@$(STAMP) $@ $< flow/place_detail.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) --text "$(PNR_VERSION)"
$(CHANNEL)/placed.odb: $(CHANNEL)/placed.hash
	$(call pnr_stage,crd_channel,$(CHANNEL),place_detail)
$(CHANNEL)/placed.def $(CHANNEL)/placed.v: $(CHANNEL)/placed.odb

# CHANNEL: VIEWS FOR THE TOP
# One session a corner; the layout view comes with the slow one. The views come from the channel after its
# last repair; CHANNEL_VIEW_STAGE=placed lets a trial top start before the channel is routed.
CHANNEL_VIEW_STAGE ?= eco
$(CHANNEL)/views.hash: $(CHANNEL)/$(CHANNEL_VIEW_STAGE).odb FORCE
	@$(STAMP) $@ $< $(if $(filter eco,$(CHANNEL_VIEW_STAGE)),$(CHANNEL)/final.spef) flow/abstract.tcl $(CHANNEL_FLOW) $(CHANNEL_SDC) --text "$(PNR_VERSION)"
$(CHANNEL)/views/crd_channel.slow.lib: $(CHANNEL)/views.hash
	$(call pnr_view,crd_channel,$(CHANNEL),SS,$(CHANNEL_VIEW_STAGE))
$(CHANNEL)/views/crd_channel.lef: $(CHANNEL)/views/crd_channel.slow.lib
$(CHANNEL)/views/crd_channel.fast.lib: $(CHANNEL)/views.hash
	$(call pnr_view,crd_channel,$(CHANNEL),FF,$(CHANNEL_VIEW_STAGE))
$(CHANNEL)/views/crd_channel.typical.lib: $(CHANNEL)/views.hash
	$(call pnr_view,crd_channel,$(CHANNEL),TT,$(CHANNEL_VIEW_STAGE))

# TOP: SYNTHESIS
# The channel is a black box here; the top reads the hardened channel's views from its floorplan on.
$(TOP)/synth.hash: FORCE
	@$(STAMP) $@ tools/synth.tcl $(TOP_SDC) --list $(RTL_LIST) --text "$(SYNTH_VERSION)"
$(TOP)/synth.v: $(TOP)/synth.hash
	$(call synthesize,jamun_crd,$(RTL_LIST),$(TOP_SDC),$(TOP),crd_channel)

# TOP: FLOORPLAN
$(TOP)/floorplan.hash: $(TOP)/synth.v $(CHANNEL_VIEWS) FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/floorplan_top.tcl flow/pins.tcl tools/pnr_settings.tcl $(TOP_FLOW) $(TOP_SDC) --text "$(PNR_VERSION)"
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call pnr_stage,jamun_crd,$(TOP),floorplan_top)

# TOP: SCAN SWAP
$(TOP)/swapped.hash: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/scan_swap.tcl $(TOP_FLOW) --text "$(PNR_VERSION)"
$(TOP)/swapped.odb: $(TOP)/swapped.hash
	$(call pnr_stage,jamun_crd,$(TOP),scan_swap)

# TOP: POWER GRID
$(TOP)/pdn.hash: $(TOP)/swapped.odb FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/pdn_top.tcl $(TOP_FLOW) --text "$(PNR_VERSION)"
$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(call pnr_stage,jamun_crd,$(TOP),pdn_top)

# TOP: GLOBAL PLACEMENT
$(TOP)/global.hash: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/place_global.tcl $(TOP_FLOW) $(TOP_SDC) --text "$(PNR_VERSION)"
$(TOP)/global.odb: $(TOP)/global.hash
	$(call pnr_stage,jamun_crd,$(TOP),place_global)

# TOP: SCAN STITCH
$(TOP)/stitched.hash: $(TOP)/global.odb FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/scan_stitch.tcl $(TOP_FLOW) --text "$(PNR_VERSION)"
$(TOP)/stitched.odb: $(TOP)/stitched.hash
	$(call pnr_stage,jamun_crd,$(TOP),scan_stitch)

# TOP: DETAILED PLACEMENT
$(TOP)/placed.hash: $(TOP)/stitched.odb FORCE
	@$(STAMP) $@ $< $(CHANNEL_VIEWS) flow/place_detail.tcl $(TOP_FLOW) $(TOP_SDC) --text "$(PNR_VERSION)"
$(TOP)/placed.odb: $(TOP)/placed.hash
	$(call pnr_stage,jamun_crd,$(TOP),place_detail)
$(TOP)/placed.def $(TOP)/placed.v: $(TOP)/placed.odb

# CLOCK TREE, ROUTING, REPAIR ON THE ROUTED LAYOUT AND GDS, BOTH LEVELS
# $(call layout_stages,LEVEL,RESULTS_DIR,EXTRA_INPUTS,EXTRA_GDS)
KLAYOUT_PYTHON ?= /opt/eda/bin/python
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define layout_stages
$(2)/cts.hash: $(2)/placed.odb $(3) FORCE
	@$$(STAMP) $$@ $$< $(3) flow/cts.tcl flow/scenes.tcl $$(FLOW_COMMON) flow/$(1).cfg.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(wildcard constraints/$(1).shift_window.sdc) --text "$$(PNR_VERSION)"
$(2)/cts.odb: $(2)/cts.hash
	$$(call pnr_stage,$(1),$(2),cts)

$(2)/groute.hash: $(2)/cts.odb $(3) FORCE
	@$$(STAMP) $$@ $$< $(3) flow/route_global.tcl flow/scenes.tcl $$(FLOW_COMMON) flow/$(1).cfg.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(wildcard constraints/$(1).shift_window.sdc) --text "$$(PNR_VERSION)"
$(2)/groute.odb: $(2)/groute.hash
	$$(call pnr_stage,$(1),$(2),route_global)

$(2)/routed.hash: $(2)/groute.odb FORCE
	@$$(STAMP) $$@ $$< flow/route_detail.tcl flow/droute.tcl $$(FLOW_COMMON) flow/$(1).cfg.tcl --text "$$(PNR_VERSION)"
$(2)/routed.odb: $(2)/routed.hash
	$$(call pnr_stage,$(1),$(2),route_detail)

$(2)/eco.hash: $(2)/routed.odb $(3) FORCE
	@$$(STAMP) $$@ $$< $(3) flow/eco.tcl flow/droute.tcl flow/extraction.tcl flow/parasitics.tcl tools/routed_repair.tcl flow/scenes.tcl $$(FLOW_COMMON) flow/$(1).cfg.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(wildcard constraints/$(1).shift_window.sdc) --text "$$(PNR_VERSION)"
$(2)/eco.odb: $(2)/eco.hash
	$$(call pnr_stage,$(1),$(2),eco)
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/eco.odb

# The merge reads the final DEF; its stamp keeps a fresh checkout from merging again an unchanged layout.
$(2)/gds.hash: $(2)/final.def $(4) FORCE
	@$$(STAMP) $$@ $$< $(4) $(5) scripts/def2gds.py
$(2)/final.gds: $(2)/gds.hash
	$$(KLAYOUT_PYTHON) scripts/def2gds.py --def $(2)/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(KIT_LEFS) $$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $$(PLATFORM_DIR)/lef/fakeram_256x64.lef $$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(5),--lef $$(lef)) \
	  $$(foreach gds,$$(KIT_GDS) $(4),--gds $$(gds)) --allow-empty 'fake*' --out $$@ > $(2)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(2)/logs/gds.log; exit 1; }
endef

$(eval $(call layout_stages,crd_channel,$(CHANNEL),,,))
$(eval $(call layout_stages,jamun_crd,$(TOP),$(CHANNEL_VIEWS) $(CHANNEL)/views/crd_channel.fast.lib,$(CHANNEL)/final.gds,$(CHANNEL)/views/crd_channel.lef))

route-channel: $(CHANNEL)/final.gds
route-top: $(TOP)/final.gds

# PICTURES
# Drawn by OpenROAD from the placed and the final DEF, since the router draws none.
doc/images/%_placed.png: $(BUILD_DIR)/%/placed.odb flow/image.tcl
	mkdir -p $(@D)
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD_DIR)/$* QT_QPA_PLATFORM=offscreen IMAGE_STAGE=placed \
	IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_FILE=$@ openroad -no_init -exit flow/image.tcl \
	> $(BUILD_DIR)/$*/logs/image.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$*/logs/image.log; exit 1; }

# Routed pictures are drawn by KLayout from the merged GDS, with the supply layers M5 and up left out and the
# macros outlined from the DEF. The close-up shows rows, cells and wires beside one register file.
LAYOUT_PICTURE := $(KLAYOUT_PYTHON) scripts/layout_picture.py

doc/images/crd_channel_routed.png: $(CHANNEL)/final.gds $(CHANNEL)/final.def scripts/layout_picture.py
	mkdir -p $(@D)
	$(LAYOUT_PICTURE) --gds $(CHANNEL)/final.gds --def $(CHANNEL)/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --width 1600 --out $@

doc/images/crd_channel_routed_detail.png: $(CHANNEL)/final.gds $(CHANNEL)/final.def scripts/layout_picture.py
	mkdir -p $(@D)
	$(LAYOUT_PICTURE) --gds $(CHANNEL)/final.gds --def $(CHANNEL)/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --window 31 62 41 68 --resolution 0.00625 --show 100/0 --out $@

doc/images/jamun_crd_routed.png: $(TOP)/final.gds $(TOP)/final.def $(CHANNEL)/views/crd_channel.lef scripts/layout_picture.py
	mkdir -p $(@D)
	$(LAYOUT_PICTURE) --gds $(TOP)/final.gds --def $(TOP)/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
	  --lef $(CHANNEL)/views/crd_channel.lef --width 1200 --out $@

# STATIC DROP ESTIMATE
# Default activity at placement; sign-off's figure comes from the workload.
ir-estimate: $(CHANNEL)/placed.odb $(TOP)/placed.odb
	$(call pnr_stage,crd_channel,$(CHANNEL),ir_estimate)
	$(call pnr_stage,jamun_crd,$(TOP),ir_estimate)
	grep -H -e "^Net " -e "Percentage drop" $(CHANNEL)/logs/ir_estimate.log $(TOP)/logs/ir_estimate.log

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(CHANNEL)/placed.odb $(TOP)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD_DIR) crd_channel jamun_crd

clean:
	rm -rf $(CHANNEL) $(TOP)
