# OWN SIGN-OFF CHECKS
# Targets of the specification that the sign-off command does not measure. They read the routed levels as
# they stand (route-channel and route-top build them) and write into CHECK_DIR alone. Each check fails on
# its own miss; make -k signoff-own runs them all.
CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CHECK_LEFS = $(KIT_LEFS) $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(CHANNEL)/views/crd_channel.lef
CHECK_SDC := $(foreach level,crd_channel jamun_crd,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))
FLAT_SLACK := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat/$(mode).$(corner).slack))

# SIGN-OFF
# The sign-off command at each level in turn, channel first, and then the own checks. Only SIGNOFF PASS
# signs a level off. The top's run reads the channel's report, so it waits for it; under make -j2 the top's
# layout is built while the channel's sign-off runs. Each step goes on past a level that fails, so every
# report is written, and make signoff fails if any step failed. SIGNOFF_FLAGS passes options to both runs:
# --record writes their figures to runs/signoff.csv, and --release applies the release bars, which compare
# the figures with the committed record. The two don't go together: a release run reads a record that a
# run of its own wrote and that was committed first.
SIGNOFF_RUN_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := signoff-own check-scan-channel check-scan-top check-four-state \
  check-equivalence-channel check-equivalence-top
.PHONY: signoff signoff-channel signoff-top
signoff:
	@status=0; \
	$(MAKE) -k signoff-channel route-top || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN) || status=1; \
	exit $$status

signoff-channel: route-channel
	signoff run signoff/crd_channel.toml -j $(SIGNOFF_RUN_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/crd_channel

signoff-top: route-top views-channel
	signoff run signoff/jamun_crd.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/jamun_crd

.PHONY: signoff-own signoff-flat-timing signoff-clock-tree signoff-hold signoff-vt signoff-utilization signoff-clock-slew
signoff-own: signoff-flat-timing signoff-clock-tree signoff-hold signoff-vt signoff-utilization signoff-clock-slew

# FLAT TIMING
# Both routed netlists with each level's final extraction, one session for each mode and corner.
FLAT_INPUTS := $(CHANNEL)/final.spef $(TOP)/final.spef $(CHANNEL)/final.v $(TOP)/final.v
$(CHECK_DIR)/flat/inputs.hash: $(FLAT_INPUTS) FORCE
	@$(STAMP) $@ $(FLAT_INPUTS) flow/kit.tcl flow/flat_timing.tcl flow/crd_channel.cfg.tcl flow/jamun_crd.cfg.tcl $(CHECK_SDC) \
	  --text "$(PNR_VERSION)"
$(CHECK_DIR)/flat/%.slow.slack: $(CHECK_DIR)/flat/inputs.hash
	$(call pnr_check,jamun_crd,$(TOP),flat_timing,$(CHECK_DIR),flat_$*_slow,MODE=$* CORNER=SS)
$(CHECK_DIR)/flat/%.fast.slack: $(CHECK_DIR)/flat/inputs.hash
	$(call pnr_check,jamun_crd,$(TOP),flat_timing,$(CHECK_DIR),flat_$*_fast,MODE=$* CORNER=FF)

signoff-flat-timing: $(FLAT_SLACK)
	$(PYTHON) scripts/flat_timing.py --dir $(CHECK_DIR)/flat --out $(CHECK_DIR)/flat_timing.txt

# RUN names the layouts that the checks read in the generated tables, for example RUN="r23 at 1a2b3c4".
# make doc-tables copies the tables of a recorded run into the documents.
RUN ?= the build checked at commit $(shell git rev-parse --short HEAD)
.PHONY: doc-tables
doc-tables: $(CHECK_DIR)/clock_schedule.rst $(CHECK_DIR)/hold_tally.rst
	cp $(CHECK_DIR)/clock_schedule.rst doc/clock_schedule.rst
	cp $(CHECK_DIR)/hold_tally.rst doc/hold_tally.rst

# CLOCK TREE
# The functional sessions dump every register and SRAM clock pin's arrival; the slow corner is judged.
signoff-clock-tree: $(CHECK_DIR)/flat/func.slow.slack $(CHECK_DIR)/flat/func.fast.slack
	$(PYTHON) scripts/clock_tree_check.py --arrivals $(CHECK_DIR)/flat/func.slow.arrivals \
	  --also $(CHECK_DIR)/flat/func.fast.arrivals --schedule constraints/skew_schedule.csv \
	  --out $(CHECK_DIR)/clock_tree.txt --table $(CHECK_DIR)/clock_schedule.rst --run "$(RUN)"

# CELLS
# The top comes first, and each channel counts once for each of its instances there.
signoff-hold:
	$(PYTHON) scripts/hold_tally.py jamun_crd=$(TOP)/final.def crd_channel=$(CHANNEL)/final.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $(CHECK_DIR)/hold_tally.txt \
	  --table $(CHECK_DIR)/hold_tally.rst --run "$(RUN)"

signoff-vt:
	$(PYTHON) scripts/vt_share.py jamun_crd=$(TOP)/final.def crd_channel=$(CHANNEL)/final.def \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $(CHECK_DIR)/vt_share.txt

signoff-utilization:
	$(PYTHON) scripts/utilization.py jamun_crd=$(TOP)/placed.def crd_channel=$(CHANNEL)/placed.def --build $(BUILD_DIR) \
	  $(foreach lef,$(CHECK_LEFS),--lef $(lef)) --out $(CHECK_DIR)/utilization.txt

# CLOCK SLEW
signoff-clock-slew:
	$(PYTHON) scripts/clock_slew.py $(CHECK_SDC)
