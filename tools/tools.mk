# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = mkdir -p $(4) && \
  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) \
  > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call pnr_stage,LEVEL,RESULTS_DIR,SCRIPT) and $(call pnr_view,LEVEL,RESULTS_DIR,CORNER,STAGE)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
pnr_stage = mkdir -p $(2)/logs && \
  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) \
  /usr/bin/time -f '$(3): %e s, %M KB' -a -o $(2)/logs/times.txt \
  laypnr -threads $(THREADS) -exit flow/$(3).tcl > $(2)/logs/$(3).log 2>&1 || { tail -n 30 $(2)/logs/$(3).log; exit 1; }
pnr_view = mkdir -p $(2)/logs && \
  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) CORNER=$(3) STAGE=$(4) \
  /usr/bin/time -f 'abstract $(3): %e s, %M KB' -a -o $(2)/logs/times.txt \
  laypnr -threads $(THREADS) -exit flow/abstract.tcl > $(2)/logs/abstract_$(3).log 2>&1 || { tail -n 30 $(2)/logs/abstract_$(3).log; exit 1; }

# $(call pnr_check,LEVEL,RESULTS_DIR,SCRIPT,CHECK_DIR,NAME,VARIABLES): a session that reads a level's results
# and writes reports into CHECK_DIR alone, with its log under NAME
pnr_check = mkdir -p $(4)/logs && \
  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) CHECK_DIR=$(4) $(6) \
  /usr/bin/time -f '$(5): %e s, %M KB' -a -o $(4)/logs/times.txt \
  laypnr -threads $(CHECK_THREADS) -exit flow/$(3).tcl > $(4)/logs/$(5).log 2>&1 || { tail -n 30 $(4)/logs/$(5).log; exit 1; }

# FOUR-STATE SIMULATION
# $(call simulate4,PLUSARGS,LOG,MONITORS): MONITORS are bench files outside the sign-off bench. A run passes only
# when the bench's last line is BENCH PASS, since the simulator exits 0 on BENCH FAIL, and when the simulator
# exits 0, which it does not after an $error.
simulate4 = mkdir -p $(BUILD_DIR)/xsim && \
  /usr/bin/time -f 'run time %e s, peak memory %M KB' -o $(2).time \
  poppy sim -f $(RTL_LIST) $(wildcard models/*.sv) $(BENCH_FILES) $(3) --top crd_tb --timescale 1ns/1ps \
  --threads 4 --cache $(BUILD_DIR)/xsim $(1) +period_ns=0.952 > $(2) 2>&1; status=$$?; \
  tail -n 3 $(2); cat $(2).time; test $$status -eq 0 && tail -n 1 $(2) | grep -qx 'BENCH PASS'

# SCAN SHIFT SIMULATION
# $(call simulate_scan,DIR): runs the scan bench on what scripts/scan_prepare.py wrote into DIR, and passes only
# when the bench's last line is BENCH PASS. Specify blocks are turned off, because with them the channel took
# 20 minutes instead of 4 seconds.
simulate_scan = /usr/bin/time -f 'run time %e s, peak memory %M KB' -o $(1)/time.txt \
  poppy sim -f $(1)/files.f --top scan_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --cache $(1)/cache +chains=$(1)/chains.txt > $(1)/shift.log 2>&1; \
  tail -n 30 $(1)/shift.log; cat $(1)/time.txt; \
  tail -n 1 $(1)/shift.log | grep -qx 'BENCH PASS'

# EQUIVALENCE
# $(call equivalence_reference,TOP,FILE_LIST,SDC,OUT_DIR,REMOVED_PORTS,BLACK_BOXES) reruns synthesis with its stages,
# which leave the netlist as it was, and writes the reference without the removed outputs.
# $(call equivalence,TOP,NETLIST,OUT_DIR,RUN,CLOCKS,CONSTANTS,REMOVED_PORTS) proves a copy of NETLIST against them in
# OUT_DIR/RUN and passes only on exit 0, since 2 (no answer) can hide a real difference.
EQUIVALENCE_DIR := $(shell readlink -f $(BUILD_DIR))/eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE, \
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

equivalence_reference = rm -rf $(4)/synth $(4)/reference && mkdir -p $(4)/synth $(4)/reference && \
  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth_stages.tcl $(4)/synth/stages $(1) $(2) $(3) $(4)/synth \
  $(EQUIVALENCE_THREADS) $(6) > $(4)/synth/synth.log 2>&1 || { tail -n 30 $(4)/synth/synth.log; exit 1; }; \
  gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(addprefix --blackbox ,$(6)) -f $(2) \
  $(addprefix --remove-port ,$(5)) --findings $(4)/reference/findings.txt -o $(4)/reference/reference.v \
  > $(4)/reference/reference.log 2>&1 || { tail -n 30 $(4)/reference/reference.log; exit 1; }

EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
equivalence = test -f $(2) || { echo "missing netlist $(2)"; exit 1; }; \
  $(PYTHON) tools/equivalence_job.py --work $(3) --run $(4) --top $(1) --netlist $(2) \
  --reference $(3)/reference/reference.v --stages $(3)/synth/stages $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
  $(addprefix --clock ,$(5)) $(addprefix --constant ,$(6)) $(addprefix --remove-port ,$(7)) \
  --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS) || exit 1; \
  cd $(3) && /usr/bin/time -f 'run time %e s, peak memory %M KB' -o $(4)/time.txt \
  eqcheck --config $(4)/job.yaml > $(4)/eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict:' $(4)/eqcheck.out || tail -n 20 $(4)/eqcheck.out; cat $(4)/time.txt; \
  echo "$(EQUIVALENCE_VERSION): $(2), exit $$status" > $(4)/result.txt; \
  test $$status -eq 0
