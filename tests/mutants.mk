# Proof of the packet checksum survivor

MUTANT_DIR := build/mutants
MUTANT_RTL ?= rtl
MUTANT_SOURCES := $(MUTANT_RTL)/courser_pkg.sv $(MUTANT_RTL)/clock_gate.sv tb/models/sg13g2_slgcp_1.sv \
	$(MUTANT_RTL)/cfg_decoder.sv tests/mutants/packet_check_miter.sv tests/mutants/packet_check.sby
MUTANT_PATCHES := tests/cases/mutants/packet_check_hold.patch tests/cases/mutants/packet_check_accumulate.patch

.PHONY: mutant-proof mutant-proof-fails

# Ports that a patched decoder adds, each joined to a net of the miter in both copies
MUTANT_EXTRA_PORTS ?=

# Copy the decoder, and write each mutated copy under the name cfg_decoder_mutant
$(MUTANT_DIR)/inputs.stamp: $(MUTANT_SOURCES) $(MUTANT_PATCHES)
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	cp $(MUTANT_SOURCES) $(MUTANT_DIR)/
	if [ -n '$(MUTANT_EXTRA_PORTS)' ]; then \
		sed -i 's/^    [.]clk, [.]rst_n, /&$(MUTANT_EXTRA_PORTS), /' $(MUTANT_DIR)/packet_check_miter.sv \
		&& test $$(grep -c -F '$(MUTANT_EXTRA_PORTS)' $(MUTANT_DIR)/packet_check_miter.sv) = 2 || exit 1; \
	fi
	for name in hold accumulate; do \
		cp $(MUTANT_RTL)/cfg_decoder.sv $(MUTANT_DIR)/$$name.sv \
			&& (cd $(MUTANT_DIR) && patch -s $$name.sv) < tests/cases/mutants/packet_check_$$name.patch \
			&& sed -i 's/^module cfg_decoder$$/module cfg_decoder_mutant/' $(MUTANT_DIR)/$$name.sv \
			&& grep -q '^module cfg_decoder_mutant$$' $(MUTANT_DIR)/$$name.sv || exit 1; \
	done
	touch $@

# Prove the survivor unobservable at the decoder's outputs with scan_en held at 0
# The prover starts both copies from zeros, as the sign-off's mutant prover does. Only a PASS
# passes: a time-out or an unknown status fails.
mutant-proof: $(MUTANT_DIR)/inputs.stamp
	@echo "mutant-proof: packet checksum survivor, scan_en held at 0"
	cd $(MUTANT_DIR) && sby -f packet_check.sby held > held.log 2>&1; status=$$?; \
	grep -E 'summary|DONE' held.log | tail -3; \
	test $$status = 0 && grep -q 'DONE (PASS, rc=0)' held.log

# See the same check fail on a checksum fault that functional mode shows, and on the survivor
# with scan_en free
mutant-proof-fails: $(MUTANT_DIR)/inputs.stamp
	@for task in planted free; do \
		echo "mutant-proof-fails: $$task"; \
		(cd $(MUTANT_DIR) && sby -f packet_check.sby $$task > $$task.log 2>&1); status=$$?; \
		grep -E 'failed assertion|DONE' $(MUTANT_DIR)/$$task.log | tail -2; \
		test $$status = 0 && grep -q 'DONE (FAIL, rc=0)' $(MUTANT_DIR)/$$task.log || exit 1; \
		grep -q 'Assert failed in packet_check_miter' $(MUTANT_DIR)/packet_check_$$task/engine_0/logfile.txt || exit 1; \
	done
	@echo "mutant-proof-fails: both copies fail as they must"
