# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synthesize = mkdir -p $(4) && \
  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) \
  > $(4)/synth.log 2>&1 || { tail -n 30 $(4)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call pnr_stage,LEVEL,RESULTS_DIR,SCRIPT) and $(call pnr_view,LEVEL,RESULTS_DIR,CORNER)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
pnr_stage = mkdir -p $(2)/logs && \
  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) \
  /usr/bin/time -f '$(3): %e s, %M KB' -a -o $(2)/logs/times.txt \
  laypnr -threads $(THREADS) -exit flow/$(3).tcl > $(2)/logs/$(3).log 2>&1 || { tail -n 30 $(2)/logs/$(3).log; exit 1; }
pnr_view = mkdir -p $(2)/logs && \
  LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(2) CORNER=$(3) \
  /usr/bin/time -f 'abstract $(3): %e s, %M KB' -a -o $(2)/logs/times.txt \
  laypnr -threads $(THREADS) -exit flow/abstract.tcl > $(2)/logs/abstract_$(3).log 2>&1 || { tail -n 30 $(2)/logs/abstract_$(3).log; exit 1; }

# FOUR-STATE SIMULATION
# $(call simulate4,PLUSARGS,LOG): passes only when the bench's last line is BENCH PASS, since the simulator
# exits 0 on BENCH FAIL.
simulate4 = mkdir -p $(BUILD_DIR)/xsim && \
  poppy sim -f rtl/files.f $(wildcard models/*.sv) $(BENCH_FILES) --top crd_tb --timescale 1ns/1ps \
  --threads 4 --cache $(BUILD_DIR)/xsim $(1) +period_ns=0.952 > $(2) 2>&1; \
  tail -n 3 $(2); tail -n 1 $(2) | grep -qx 'BENCH PASS'
