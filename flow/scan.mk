# Courser-CSD scan chains

SCAN_NETLIST = $(dir $(PLACED_DEF))courser_chip.v
SCAN_REPORT = $(FLOW_REPORTS)/scan_chains.csv
SCAN_MAP := doc/chain_map.csv
SCAN_SIM_DIR := build/scan/sim
SCAN_BENCH = tb
SCAN_MODELS = $(wildcard $(SCAN_BENCH)/models/RM_*.sv $(SCAN_BENCH)/models/sram_model.sv \
	$(SCAN_BENCH)/models/sg13g2_IOPad*.sv)
PDK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: scan-place chain-map check-chains check-chain-map check-chains-fails scan-sim scan-sim-fails \
	scan-final scan-capture scan-capture-sim scan-capture-fails

# Restart at global placement when the stitching changes
$(FLOW_STAMPS)/stitch: flow/scan_stitch.tcl
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(@D) && touch $@

flow-inputs: $(FLOW_STAMPS)/stitch

# Place and stitch in a variant of its own
scan-place:
	$(MAKE) --no-print-directory place FLOW_VARIANT=scan FLOW_WORK=$(CURDIR)/build/scan/flow

# Copy the stitching's chain report into the repository
chain-map:
	python3 scripts/chain_map.py $(SCAN_REPORT) $(SCAN_MAP)

# Trace the chains in the placed netlist
check-chains:
	python3 scripts/check_chains.py $(SCAN_NETLIST)

# Hold the committed chain map to the placed netlist
check-chain-map:
	python3 scripts/check_chains.py --map $(SCAN_MAP) $(SCAN_NETLIST)

# Show the check failing on two swapped links, on a missing lockup latch and on a clock gate whose
# test enable is not scan_en
check-chains-fails:
	@mkdir -p build/scan/cases
	python3 scripts/check_chains.py --write build/scan/cases/chains.csv $(SCAN_NETLIST) \
		> build/scan/cases/intact.log 2>&1 || { tail -12 build/scan/cases/intact.log; false; }
	python3 tests/scan/break_chain.py swap build/scan/cases/chains.csv $(SCAN_NETLIST) \
		build/scan/cases/swapped.v
	if python3 scripts/check_chains.py build/scan/cases/swapped.v \
		> build/scan/cases/swapped.log 2>&1; then \
		echo "check-chains-fails: two swapped links passed" >&2; false; fi
	grep -E 'FAIL|passed' build/scan/cases/swapped.log
	grep -q 'FAIL flop_coverage' build/scan/cases/swapped.log
	python3 tests/scan/break_chain.py unlatch build/scan/cases/chains.csv $(SCAN_NETLIST) \
		build/scan/cases/unlatched.v
	if python3 scripts/check_chains.py build/scan/cases/unlatched.v \
		> build/scan/cases/unlatched.log 2>&1; then \
		echo "check-chains-fails: a chain without its lockup latch passed" >&2; false; fi
	grep -E 'FAIL|passed' build/scan/cases/unlatched.log
	grep -q 'FAIL lockup_latches' build/scan/cases/unlatched.log
	python3 tests/scan/break_chain.py gate-enable build/scan/cases/chains.csv $(SCAN_NETLIST) \
		build/scan/cases/gate_enable.v
	if python3 scripts/check_chains.py build/scan/cases/gate_enable.v \
		> build/scan/cases/gate_enable.log 2>&1; then \
		echo "check-chains-fails: a clock gate off scan_en passed" >&2; false; fi
	grep -E 'FAIL|passed' build/scan/cases/gate_enable.log
	grep -q 'FAIL scan_enable' build/scan/cases/gate_enable.log

# Shift a pattern through every chain of the placed netlist
# The kit's cell models are used with the project's pad and SRAM models. The lengths and lockup
# counts come from the chains as traced in the same netlist. The trace is run for its list
# alone, since check-chains gives its verdict.
scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	rm -f $(SCAN_SIM_DIR)/chains.csv
	-python3 scripts/check_chains.py --write $(SCAN_SIM_DIR)/chains.csv $(SCAN_NETLIST) \
		> $(SCAN_SIM_DIR)/trace.log 2>&1
	printf '%s\n' $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v \
		$(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH)/scan/scan_tb.sv \
		> $(SCAN_SIM_DIR)/files.f
	plusargs=$$(python3 $(SCAN_BENCH)/scan/chain_args.py $(SCAN_SIM_DIR)/chains.csv) || exit 1; \
	{ $(call sim_gate_run,$(SCAN_SIM_DIR)/files.f,scan_tb) $$plusargs; echo $$? > $(SCAN_SIM_DIR)/status; } \
		2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log | grep -v ': warning: '; \
	test "$$(cat $(SCAN_SIM_DIR)/status)" = 0 && grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/scan_sim.log

# Show the simulation failing without the lockup latch in front of the falling edge
# The falling-edge flop then takes its bit in the same cycle, and the chain loses a shift.
scan-sim-fails:
	@mkdir -p build/scan/cases
	python3 scripts/check_chains.py --write build/scan/cases/chains.csv $(SCAN_NETLIST) \
		> build/scan/cases/intact.log 2>&1 || { tail -12 build/scan/cases/intact.log; false; }
	python3 tests/scan/break_chain.py unlatch-fall build/scan/cases/chains.csv $(SCAN_NETLIST) \
		build/scan/cases/unlatched_fall.v
	if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=build/scan/cases/unlatched_fall.v \
		SCAN_SIM_DIR=build/scan/cases/sim > build/scan/cases/scan_sim.log 2>&1; then \
		echo "scan-sim-fails: a chain without its lockup latch passed" >&2; false; fi
	grep -E '^scan_sim: chain|SCAN' build/scan/cases/scan_sim.log
	grep -q 'SCAN FAIL' build/scan/cases/scan_sim.log

# Check and shift the routed netlist
SCAN_FINAL_NETLIST = $(FLOW_WORK)/final/courser_chip.v
SCAN_FINAL_DIR = build/scan/final_sim

scan-final:
	$(MAKE) --no-print-directory check-chains scan-sim SCAN_NETLIST=$(SCAN_FINAL_NETLIST) \
		SCAN_SIM_DIR=$(SCAN_FINAL_DIR)

# Capture two-pulse patterns in a reference and a netlist under test
# The placed netlist is the reference, since equivalence was proved on its logic, and the routed
# one adds only trees, buffers, diodes and fill. Both simulations run side by side with
# CAPTURE_THREADS each, and the comparison matches their flops by name through each netlist's own
# traced chains.
CAPTURE_REF = $(dir $(PLACED_DEF))courser_chip.v
CAPTURE_DUT = $(FLOW_WORK)/final/courser_chip.v
CAPTURE_DIR = build/scan/capture
CAPTURE_PATTERNS = 300
CAPTURE_SEED = 1
CAPTURE_THREADS = 4

# Registers whose captured bits may differ, named without the suffix that synthesis appends
# With none named, every captured bit must match.
CAPTURE_ALLOW =
CAPTURE_ALLOWED_DUMP = $(CAPTURE_DIR)/dut/capture_allowed.txt

# Give each allowed register of the netlist under test the reference's captured bit
# An unknown bit is kept, so that the comparison still fails on it. Each allowed name must stand
# exactly once in each netlist's chains, or the step fails.
capture_allow = awk -v allow="$(CAPTURE_ALLOW)" -v masked=$(CAPTURE_ALLOWED_DUMP) ' \
	BEGIN { count = split(allow, names, " "); for (i = 1; i <= count; i++) wanted[names[i]] = 1 } \
	FNR == 1 { file++ } \
	file <= 2 { split($$0, field, ","); name = field[3]; sub(/\$$.*/, "", name); \
		if (name in wanted) { chain[file, name] = field[1]; position[file, name] = field[2]; found[file, name]++ } \
		next } \
	file == 3 { if ($$1 == "unload") reference[$$2, $$3] = $$4; next } \
	$$1 == "unload" { for (i = 1; i <= count; i++) { name = names[i]; if (chain[2, name] != $$3) continue; \
		ours = substr($$4, position[2, name], 1); theirs = substr(reference[$$2, chain[1, name]], position[1, name], 1); \
		if (ours != theirs && ours ~ /[01]/ && theirs ~ /[01]/) { \
			$$4 = substr($$4, 1, position[2, name] - 1) theirs substr($$4, position[2, name] + 1); \
			differ[name]++; total++ } } } \
	{ print > masked } \
	END { for (i = 1; i <= count; i++) for (side = 1; side <= 2; side++) if (found[side, names[i]] != 1) { \
			printf "scan_capture: FAIL allowance: %s stands %d times in the %s chains\n", names[i], \
				found[side, names[i]], side == 1 ? "reference" : "netlist under test"; bad = 1 } \
		shown = 0; for (name in differ) if (shown++ < 4) printf "scan_capture: allowance: %s differs in %d patterns\n", name, differ[name]; \
		printf "scan_capture: allowance: %d registers, %d captured bits differ there and take the reference bit\n", count, total; \
		exit bad }' \
	$(CAPTURE_DIR)/ref/chains.csv $(CAPTURE_DIR)/dut/chains.csv $(CAPTURE_DIR)/ref/capture.txt \
	$(CAPTURE_DIR)/dut/capture.txt > $(CAPTURE_DIR)/allow.log; status=$$?; cat $(CAPTURE_DIR)/allow.log; test $$status = 0

scan-capture:
	@mkdir -p $(CAPTURE_DIR)
	rm -f $(CAPTURE_DIR)/compare.log
	$(MAKE) --no-print-directory scan-capture-sim CAPTURE_NETLIST=$(CAPTURE_REF) CAPTURE_SIDE=ref \
		THREADS=$(CAPTURE_THREADS) & ref=$$!; \
	$(MAKE) --no-print-directory scan-capture-sim CAPTURE_NETLIST=$(CAPTURE_DUT) CAPTURE_SIDE=dut \
		THREADS=$(CAPTURE_THREADS) & dut=$$!; \
	wait $$ref; ref_status=$$?; wait $$dut; dut_status=$$?; \
	test $$ref_status = 0 && test $$dut_status = 0
	$(if $(CAPTURE_ALLOW),$(capture_allow))
	python3 $(SCAN_BENCH)/scan/compare_capture.py --patterns $(CAPTURE_PATTERNS) \
		--ref $(CAPTURE_DIR)/ref/chains.csv $(CAPTURE_DIR)/ref/capture.txt \
		--dut $(CAPTURE_DIR)/dut/chains.csv $(if $(CAPTURE_ALLOW),$(CAPTURE_ALLOWED_DUMP),$(CAPTURE_DIR)/dut/capture.txt) \
		2>&1 | tee $(CAPTURE_DIR)/compare.log
	grep -q '^CAPTURE PASS' $(CAPTURE_DIR)/compare.log

# Simulate the capture of one netlist
scan-capture-sim:
	@mkdir -p $(CAPTURE_DIR)/$(CAPTURE_SIDE)
	rm -f $(CAPTURE_DIR)/$(CAPTURE_SIDE)/chains.csv $(CAPTURE_DIR)/$(CAPTURE_SIDE)/capture.txt
	-python3 scripts/check_chains.py --write $(CAPTURE_DIR)/$(CAPTURE_SIDE)/chains.csv \
		$(CAPTURE_NETLIST) > $(CAPTURE_DIR)/$(CAPTURE_SIDE)/trace.log 2>&1
	printf '%s\n' $(PDK_CELLS)/sg13g2_udp.v $(PDK_CELLS)/sg13g2_stdcell.v \
		$(SCAN_MODELS) $(CAPTURE_NETLIST) $(SCAN_BENCH)/scan/capture_tb.sv \
		> $(CAPTURE_DIR)/$(CAPTURE_SIDE)/files.f
	chains=$$(python3 $(SCAN_BENCH)/scan/chain_args.py $(CAPTURE_DIR)/$(CAPTURE_SIDE)/chains.csv) || exit 1; \
	periods=$$(tclsh $(SCAN_BENCH)/scan/clock_periods.tcl constraints/clocks.sdc) || exit 1; \
	{ $(call sim_gate_run,$(CAPTURE_DIR)/$(CAPTURE_SIDE)/files.f,capture_tb) $$chains $$periods \
		+patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED) +side=$(CAPTURE_SIDE) \
		+dump=$(CAPTURE_DIR)/$(CAPTURE_SIDE)/capture.txt; \
		echo $$? > $(CAPTURE_DIR)/$(CAPTURE_SIDE)/status; } \
		2>&1 | tee $(CAPTURE_DIR)/$(CAPTURE_SIDE)/sim.log | grep -v ': warning: '; \
	test "$$(cat $(CAPTURE_DIR)/$(CAPTURE_SIDE)/status)" = 0 && \
		grep -q '^scan_capture: .* patterns written' $(CAPTURE_DIR)/$(CAPTURE_SIDE)/sim.log

# Show the comparison failing on a routed netlist with one gate of the clk logic changed
# A nand2 in front of a clk flop becomes a nor2, which has the same pins, so the copy still
# compiles and shifts, and only the capture can tell.
scan-capture-fails:
	@mkdir -p build/scan/capture/cases
	python3 scripts/check_chains.py --write build/scan/capture/cases/chains.csv $(CAPTURE_DUT) \
		> build/scan/capture/cases/intact.log 2>&1 || { tail -12 build/scan/capture/cases/intact.log; false; }
	python3 tests/scan/swap_cell.py build/scan/capture/cases/chains.csv $(CAPTURE_DUT) \
		build/scan/capture/cases/swapped_gate.v
	if $(MAKE) --no-print-directory scan-capture CAPTURE_DUT=build/scan/capture/cases/swapped_gate.v \
		CAPTURE_DIR=build/scan/capture/cases/run > build/scan/capture/cases/capture.log 2>&1; then \
		echo "scan-capture-fails: a netlist with a changed gate passed" >&2; false; fi
	grep -E '^scan_capture: (PASS|FAIL)|^CAPTURE' build/scan/capture/cases/capture.log
	grep -q '^scan_capture: FAIL mismatches' build/scan/capture/cases/capture.log
	grep -q '^CAPTURE FAIL' build/scan/capture/cases/capture.log
