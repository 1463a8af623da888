# VERIFICATION TARGETS
BENCH_RUNS := "+test=workload" "+test=latency" "+test=reorder_split" "+test=distance" \
  "+test=errors" "+test=faults" "+test=backpressure" "+test=backpressure +seed=2 +reorder" \
  "+test=ring" "+test=resets" "+test=resets +seed=2" "+test=reset_sweep" \
  "+test=rate_skew5" "+test=rate_skew7" "+test=rate_late1" "+test=rate_late1 +reorder" \
  "+test=rate_jitter" "+test=rate_jitter +reorder" "+test=rate_equal +shuffle" \
  "+test=rate_split +shuffle" "+test=phase_sparse" "+test=rate_deep" \
  "+test=rate_reset"
BENCH_FILES := tb/crd_tb_pkg.sv tb/crd_tb_host.sv tb/crd_tb_east.sv tb/crd_tb_ring.sv tb/crd_tb.sv
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 4
# Two groups run side by side: the function checks at four cores, and the layout and its checks at eight
# threads. The own checks after sign-off read both routed levels, so they close the layout group.
CHECKS_FUNCTION := check-model check-adder check-proof check-proof-fault check-four-state \
  signoff-function-channel signoff-function-top
CHECKS_LAYOUT := place-channel place-top early-channel early-top check-floorplan \
  route-channel route-top routed-channel routed-top check-scan-channel check-scan-top \
  check-equivalence-channel check-equivalence-top
CHECKS := $(CHECKS_FUNCTION) $(CHECKS_LAYOUT)

.PHONY: check $(CHECKS) bench model

check:
	@scripts/check.sh $(CHECKS_FUNCTION) -- $(CHECKS_LAYOUT)

check-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

check-adder:
	tests/unit/run_fp32.sh

check-proof:
	$(MAKE) -C formal prove

check-proof-fault:
	$(MAKE) -C formal fault

# Every output must be known once reset has acted, from an unknown start. The bench checks the top's ports in
# four states, and the channel monitor checks the ports of every channel. The slot order monitor checks that no
# release of a slot meets its unsuccessful report, on which the request generator's registered reports rely.
FOUR_STATE_MONITORS := tb/crd_tb_channel_x.sv tb/crd_tb_slot_order.sv
FOUR_STATE_ARGS := +check_channel_x +check_slot_order
check-four-state:
	$(call simulate4,+test=latency $(FOUR_STATE_ARGS),$(BUILD_DIR)/xsim/latency.log,$(FOUR_STATE_MONITORS))
	@grep -q '^channel outputs checked' $(BUILD_DIR)/xsim/latency.log || { echo "the channel monitor did not run"; exit 1; }
	$(call simulate4,+test=resets $(FOUR_STATE_ARGS),$(BUILD_DIR)/xsim/resets.log,$(FOUR_STATE_MONITORS))
	@grep -q '^channel outputs checked' $(BUILD_DIR)/xsim/resets.log || { echo "the channel monitor did not run"; exit 1; }
	@grep -q '^slot order checked from the first unsuccessful report' $(BUILD_DIR)/xsim/resets.log || { echo "the slot order monitor saw no unsuccessful report"; exit 1; }
	$(call simulate4,+test=errors $(FOUR_STATE_ARGS),$(BUILD_DIR)/xsim/errors.log,$(FOUR_STATE_MONITORS))
	@grep -q '^slot order checked from the first unsuccessful report' $(BUILD_DIR)/xsim/errors.log || { echo "the slot order monitor saw no unsuccessful report"; exit 1; }

bench:
	tb/run.sh $(BENCH_RUNS)

model:
	model/murphi/run.sh

# SIGN-OFF, FUNCTION GROUP
signoff-function-channel:
	signoff run signoff/crd_channel.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/crd_channel.function

signoff-function-top:
	signoff run signoff/jamun_crd.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/jamun_crd.function

# SIGN-OFF, EARLY CONSTRAINTS AND TAPS
early-channel: $(CHANNEL)/placed.def
	signoff run signoff/crd_channel.toml --early $< -j $(SIGNOFF_CORES)

early-top: $(TOP)/placed.def views-channel
	signoff run signoff/jamun_crd.toml --early $(TOP)/placed.def -j $(SIGNOFF_CORES)

# SIGN-OFF ON THE ROUTED LEVELS
# Negative slack or a slew miss that signoff/pending does not list, a router fault or an unrouted net, an
# illegal macro or an unconnected supply fails CI. The constraint audit is left to the whole run, which takes
# over an hour.
ROUTED_CHECKS := slack,electrical,routing,macros,grid
routed-channel: route-channel
	signoff run signoff/crd_channel.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/crd_channel.routed

routed-top: route-top views-channel
	signoff run signoff/jamun_crd.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/jamun_crd.routed

# SCAN SHIFT
# Each level's netlist is copied with its chain record and shifted through every chain.
.PHONY: check-scan-channel check-scan-top

check-scan-channel: $(CHANNEL)/final.v
	$(PYTHON) scripts/scan_prepare.py --level crd_channel --netlist $< --chains $(<D)/scan_chains.txt \
	  --platform $(PLATFORM_DIR) --out $(BUILD_DIR)/scan/crd_channel
	$(call simulate_scan,$(BUILD_DIR)/scan/crd_channel)

check-scan-top: $(TOP)/final.v $(CHANNEL)/final.v
	$(PYTHON) scripts/scan_prepare.py --level jamun_crd --netlist $< --chains $(<D)/scan_chains.txt \
	  --channel-netlist $(word 2,$^) --channel-chains $(dir $(word 2,$^))scan_chains.txt \
	  --platform $(PLATFORM_DIR) --out $(BUILD_DIR)/scan/jamun_crd
	$(call simulate_scan,$(BUILD_DIR)/scan/jamun_crd)

# EQUIVALENCE
# The last netlist of a level against the RTL, with scan held off. The stitched chains drive scan_out, which the
# RTL ties, so that port is taken off both sides. The top compares the channel at its pins.
EQUIVALENCE_CLOCKS := clk_core clk_ring
EQUIVALENCE_CONSTANTS := scan_en=0
EQUIVALENCE_REMOVED := scan_out
EQUIVALENCE_RUN = runs/$(basename $(notdir $(NETLIST)))
.PHONY: check-equivalence-channel check-equivalence-top

$(EQUIVALENCE_DIR)/%/reference.hash: FORCE
	@$(STAMP) $@ tools/synth.tcl tools/synth_stages.tcl constraints/$*.func.sdc --list $(RTL_LIST) \
	  --text "$(SYNTH_VERSION) $(EQUIVALENCE_REMOVED)"

$(EQUIVALENCE_DIR)/crd_channel/reference/reference.v: $(EQUIVALENCE_DIR)/crd_channel/reference.hash
	$(call equivalence_reference,crd_channel,$(RTL_LIST),$(CHANNEL_SDC),$(EQUIVALENCE_DIR)/crd_channel,$(EQUIVALENCE_REMOVED))

$(EQUIVALENCE_DIR)/jamun_crd/reference/reference.v: $(EQUIVALENCE_DIR)/jamun_crd/reference.hash
	$(call equivalence_reference,jamun_crd,$(RTL_LIST),$(TOP_SDC),$(EQUIVALENCE_DIR)/jamun_crd,$(EQUIVALENCE_REMOVED),crd_channel)

check-equivalence-channel: NETLIST ?= $(CHANNEL)/final.v
check-equivalence-channel: $(EQUIVALENCE_DIR)/crd_channel/reference/reference.v
	@cmp -s $(EQUIVALENCE_DIR)/crd_channel/synth/synth.v $(CHANNEL)/synth.v || echo "note: $(CHANNEL)/synth.v differs from the synthesis rerun that guides the proof"
	$(call equivalence,crd_channel,$(NETLIST),$(EQUIVALENCE_DIR)/crd_channel,$(EQUIVALENCE_RUN),$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_CONSTANTS),$(EQUIVALENCE_REMOVED))

check-equivalence-top: NETLIST ?= $(TOP)/final.v
check-equivalence-top: $(EQUIVALENCE_DIR)/jamun_crd/reference/reference.v
	@cmp -s $(EQUIVALENCE_DIR)/jamun_crd/synth/synth.v $(TOP)/synth.v || echo "note: $(TOP)/synth.v differs from the synthesis rerun that guides the proof"
	$(call equivalence,jamun_crd,$(NETLIST),$(EQUIVALENCE_DIR)/jamun_crd,$(EQUIVALENCE_RUN),$(EQUIVALENCE_CLOCKS),$(EQUIVALENCE_CONSTANTS),$(EQUIVALENCE_REMOVED))
