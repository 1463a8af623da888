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
# $(call simulate4,PLUSARGS,LOG): passes only when the bench's last line is BENCH PASS, since the simulator
# exits 0 on BENCH FAIL.
simulate4 = mkdir -p $(BUILD_DIR)/xsim && \
  poppy sim -f rtl/files.f $(wildcard models/*.sv) $(BENCH_FILES) --top crd_tb --timescale 1ns/1ps \
  --threads 4 --cache $(BUILD_DIR)/xsim $(1) +period_ns=0.952 > $(2) 2>&1; \
  tail -n 3 $(2); tail -n 1 $(2) | grep -qx 'BENCH PASS'

# SCAN SHIFT SIMULATION
# $(call simulate_scan,DIR): runs the scan bench on what scripts/scan_prepare.py wrote into DIR, and passes only
# when the bench's last line is BENCH PASS. Specify blocks are turned off, because with them the channel took
# 20 minutes instead of 4 seconds.
simulate_scan = /usr/bin/time -f 'run time %e s, peak memory %M KB' -o $(1)/time.txt \
  poppy sim -f $(1)/files.f --top scan_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --cache $(1)/cache +chains=$(1)/chains.txt > $(1)/shift.log 2>&1; \
  tail -n 30 $(1)/shift.log; cat $(1)/time.txt; \
  tail -n 1 $(1)/shift.log | grep -qx 'BENCH PASS'
