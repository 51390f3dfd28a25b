# Courser-CSD tester sequences

TAP_SEQUENCE := tester/tap_sequence.txt
SCAN_SEQUENCE := tester/scan_sequence.txt
TESTER_NETLIST = $(FINAL_DIR)/courser_chip.v
TESTER_DIR := build/tester
TESTER_THREADS ?= 2
TESTER_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TESTER_BENCH = tb
TESTER_MODELS = $(wildcard $(TESTER_BENCH)/models/RM_*.sv $(TESTER_BENCH)/models/sram_model.sv \
	$(TESTER_BENCH)/models/sg13g2_IOPad*.sv)

# Settings of one replay, set by the targets below
REPLAY_TOP = tap_replay_tb
REPLAY_SEQUENCE = $(TAP_SEQUENCE)
REPLAY_DIR = $(TESTER_DIR)/tap
REPLAY_ARGS =
REPLAY_VERDICT = TAP REPLAY

.PHONY: tester-files tester-files-check tap-replay tap-replay-fails scan-replay scan-replay-fails tester-replay

tester-files tester-files-check tap-replay tap-replay-fails scan-replay scan-replay-fails tester-replay: \
	THREADS = $(TESTER_THREADS)

# Write both sequences from their generators
tester-files:
	python3 scripts/tester_tap.py $(TAP_SEQUENCE)
	python3 scripts/tester_scan.py $(SCAN_MAP) $(SCAN_SEQUENCE)

# Fail when a committed sequence differs from what its generator writes now
tester-files-check:
	@mkdir -p $(TESTER_DIR)/fresh
	python3 scripts/tester_tap.py $(TESTER_DIR)/fresh/tap_sequence.txt
	python3 scripts/tester_scan.py $(SCAN_MAP) $(TESTER_DIR)/fresh/scan_sequence.txt
	@stale=""; \
	cmp -s $(TESTER_DIR)/fresh/tap_sequence.txt $(TAP_SEQUENCE) || stale="$$stale $(TAP_SEQUENCE)"; \
	cmp -s $(TESTER_DIR)/fresh/scan_sequence.txt $(SCAN_SEQUENCE) || stale="$$stale $(SCAN_SEQUENCE)"; \
	if [ -n "$$stale" ]; then echo "tester-files-check: stale:$$stale, run make tester-files" >&2; exit 1; fi; \
	echo "tester-files-check: both sequences match their generators"

# Replay one sequence on a netlist with the kit's cell models and the project's SRAM and pad models
# The run passes only on exit 0 together with the PASS line.
tester-replay:
	@mkdir -p $(REPLAY_DIR)
	test -f $(TESTER_NETLIST)
	test -f $(REPLAY_SEQUENCE)
	printf '%s\n' $(TESTER_CELLS)/sg13g2_udp.v $(TESTER_CELLS)/sg13g2_stdcell.v \
		$(TESTER_MODELS) $(TESTER_NETLIST) \
		$(TESTER_BENCH)/tester/$(REPLAY_TOP).sv > $(REPLAY_DIR)/files.f
	rm -f $(REPLAY_DIR)/status
	periods=$$(tclsh $(TESTER_BENCH)/scan/clock_periods.tcl constraints/clocks.sdc) || exit 1; \
	{ $(call sim_gate_run,$(REPLAY_DIR)/files.f,$(REPLAY_TOP)) $$periods +sequence=$(REPLAY_SEQUENCE) \
		$(REPLAY_ARGS); echo $$? > $(REPLAY_DIR)/status; } 2>&1 | tee $(REPLAY_DIR)/sim.log | grep -v ': warning: '; \
	test "$$(cat $(REPLAY_DIR)/status)" = 0 && grep -q '^$(REPLAY_VERDICT) PASS' $(REPLAY_DIR)/sim.log

# Replay the TAP sequence on the routed netlist
tap-replay: tester-files-check
	$(MAKE) --no-print-directory tester-replay TESTER_NETLIST=$(TESTER_NETLIST) THREADS=$(THREADS)

# Replay the scan flush on the routed netlist
scan-replay: tester-files-check
	$(MAKE) --no-print-directory tester-replay TESTER_NETLIST=$(TESTER_NETLIST) THREADS=$(THREADS) \
		REPLAY_TOP=scan_replay_tb REPLAY_SEQUENCE=$(SCAN_SEQUENCE) REPLAY_DIR=$(TESTER_DIR)/scan \
		REPLAY_VERDICT='SCAN REPLAY'

# Show a replay that must fail, and where
# $(1) is the run's folder, $(2) what it replays, and $(3) the make settings of the run.
define replay_expect_fail
if $(MAKE) --no-print-directory tester-replay TESTER_NETLIST=$(TESTER_NETLIST) THREADS=$(THREADS) REPLAY_DIR=$(1) $(3) \
	> $(1).log 2>&1; then echo "$@: $(2) passed" >&2; false; fi
grep -E 'MISMATCH|REPLAY (PASS|FAIL)' $(1)/sim.log | head -4
endef

# Show the file check and the TAP replay failing on one flipped bit, and the replay failing on a
# fault planted in the table SRAM
# The flipped bit is the first compared bit of the IDCODE read after the tms reset. The fault
# inverts bit 0 of the table's last word, which sets fail bit 7 of BIST_STATUS.
tap-replay-fails:
	@mkdir -p $(TESTER_DIR)/cases
	awk '!/^#/ && !done && $$11 == "idcode_after_tms" && $$6 == 1 { $$5 = 1 - $$5; done = 1; \
		print $$1 > "$(TESTER_DIR)/cases/tap_flipped.cycle" } { print }' $(TAP_SEQUENCE) \
		> $(TESTER_DIR)/cases/tap_flipped.txt
	@echo "tap-replay-fails: expected tdo flipped in cycle $$(cat $(TESTER_DIR)/cases/tap_flipped.cycle)"
	if $(MAKE) --no-print-directory tester-files-check TAP_SEQUENCE=$(TESTER_DIR)/cases/tap_flipped.txt \
		> $(TESTER_DIR)/cases/tap_flipped_check.log 2>&1; then \
		echo "$@: the file check passed a changed file" >&2; false; fi
	grep 'stale' $(TESTER_DIR)/cases/tap_flipped_check.log
	$(call replay_expect_fail,$(TESTER_DIR)/cases/tap_flipped,the file with a flipped bit,\
		REPLAY_SEQUENCE=$(TESTER_DIR)/cases/tap_flipped.txt)
	grep -q "^tap_replay: MISMATCH cycle $$(cat $(TESTER_DIR)/cases/tap_flipped.cycle), idcode_after_tms" \
		$(TESTER_DIR)/cases/tap_flipped/sim.log
	grep -q 'TAP REPLAY FAIL: 1 of' $(TESTER_DIR)/cases/tap_flipped/sim.log
	$(call replay_expect_fail,$(TESTER_DIR)/cases/tap_sram_fault,the netlist with a faulty table SRAM,\
		REPLAY_ARGS=+bist_fault=6)
	grep -q '^tap_replay: MISMATCH cycle [0-9]*, bist_status: tdo 1, expected 0' \
		$(TESTER_DIR)/cases/tap_sram_fault/sim.log
	grep -q 'TAP REPLAY FAIL: 1 of' $(TESTER_DIR)/cases/tap_sram_fault/sim.log

# Show the scan replay failing with trst_n held low and on one flipped bit
# With trst_n low the TAP's flops stay in reset, so only the chain that holds them fails.
scan-replay-fails:
	@mkdir -p $(TESTER_DIR)/cases
	awk '/^#/ { print; next } { $$6 = 0; print }' $(SCAN_SEQUENCE) > $(TESTER_DIR)/cases/scan_trst_low.txt
	$(call replay_expect_fail,$(TESTER_DIR)/cases/scan_trst_low,the flush with trst_n low,\
		REPLAY_TOP=scan_replay_tb REPLAY_VERDICT='SCAN REPLAY' \
		REPLAY_SEQUENCE=$(TESTER_DIR)/cases/scan_trst_low.txt)
	grep '^scan_replay: chain [0-9]: [1-9]' $(TESTER_DIR)/cases/scan_trst_low/sim.log
	test $$(grep -c '^scan_replay: chain [0-9]: [1-9]' $(TESTER_DIR)/cases/scan_trst_low/sim.log) = 1
	grep -q 'SCAN REPLAY FAIL' $(TESTER_DIR)/cases/scan_trst_low/sim.log
	awk '!/^#/ && $$1 == 1500 { $$8 = substr($$8, 1, 7) (1 - substr($$8, 8, 1)) } { print }' $(SCAN_SEQUENCE) \
		> $(TESTER_DIR)/cases/scan_flipped.txt
	$(call replay_expect_fail,$(TESTER_DIR)/cases/scan_flipped,the flush with a flipped bit,\
		REPLAY_TOP=scan_replay_tb REPLAY_VERDICT='SCAN REPLAY' \
		REPLAY_SEQUENCE=$(TESTER_DIR)/cases/scan_flipped.txt)
	grep -q '^scan_replay: MISMATCH cycle 1500, chain 0' $(TESTER_DIR)/cases/scan_flipped/sim.log
	grep -q 'SCAN REPLAY FAIL: 1 of' $(TESTER_DIR)/cases/scan_flipped/sim.log
