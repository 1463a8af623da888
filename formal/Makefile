ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/formal

.PHONY: prove fault

prove:
	mkdir -p $(BUILD)
	cd $(ROOT)/formal && sby -f -d $(BUILD)/secded_prove secded.sby prove

# A decoder whose syndrome bit 3 also takes data[40] must fail the proof.
# The target passes only on the proof's FAIL status (2).
fault:
	mkdir -p $(BUILD)/mutant
	sed 's/^  assign syndrome = .*/  assign syndrome = check[6:0] ^ expected[6:0] ^ {3'"'"'d0, data[40], 3'"'"'d0};/' \
	  $(ROOT)/rtl/crd_secded_dec.sv > $(BUILD)/mutant/crd_secded_dec.sv
	! cmp -s $(ROOT)/rtl/crd_secded_dec.sv $(BUILD)/mutant/crd_secded_dec.sv
	cd $(ROOT)/formal && sby -f -d $(BUILD)/secded_fault secded.sby fault; test $$? -eq 2
