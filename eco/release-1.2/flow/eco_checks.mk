# Courser-CSD own checks of the ECO layout

OWN_ECO_FINAL_DIR ?= build/eco/final
OWN_ECO_SIGNOFF_DIR ?= build/signoff/courser_chip_eco
OWN_ECO_SOURCE_DIR ?= build/eco/src
OWN_ECO_RELEASE_DIR ?= build/flow/final
OWN_ECO_RELEASE_PLACED ?= build/flow/placed/courser_chip.def
OWN_ECO_DIR ?= build/own/eco

OWN_ECO_DEF = $(OWN_ECO_FINAL_DIR)/courser_chip.def
OWN_ECO_NETLIST = $(OWN_ECO_FINAL_DIR)/courser_chip.v
OWN_ECO_RTL = $(OWN_ECO_SOURCE_DIR)/rtl
OWN_ECO_TB = $(OWN_ECO_SOURCE_DIR)/tb

.PHONY: own-checks-eco scan-capture-eco-fails

# Write the ECO layout as placement left it
# The floorplan check measures the utilization that placement starts from, and the ECO has no
# placed view. Its final DEF is copied without fill and decap cells and without the cells that 1.1
# gained after placement (in 1.1's final DEF but not in its placed DEF), which leaves 1.1's placed
# cells with the ECO's own gates. Connections to the removed cells are taken off the nets.
OWN_ECO_FLOORPLAN_DEF = $(OWN_ECO_DIR)/floorplan/courser_chip.def

$(OWN_ECO_FLOORPLAN_DEF): $(OWN_ECO_RELEASE_PLACED) $(OWN_ECO_RELEASE_DIR)/courser_chip.def $(OWN_ECO_DEF)
	@mkdir -p $(@D)
	@echo "eco: placed view of $(OWN_ECO_DEF)"
	awk 'FNR == 1 { file++ } \
		/^COMPONENTS / { section = "components"; if (file == 4) print "COMPONENTS " kept " ;"; next } \
		/^NETS / { section = "nets" } \
		/^END / { section = "" } \
		section == "components" && $$1 == "-" { \
			if (file == 1) placed[$$2] = 1; \
			else if (file == 2) { if (!($$2 in placed)) later[$$2] = 1 } \
			else { drop = ($$2 in later) || $$3 ~ /^sg13g2_(fill|decap)_/; \
				if (file == 3) { if (drop) { removed[$$2] = 1; gone++ } else kept++ } else if (!drop) print } \
			next } \
		file < 4 { next } \
		section == "nets" && ($$1 == "-" || $$1 == "(") { line = $$0; kept_text = ""; \
			while (match(line, /\( [^ ]+ [^ ]+ \)/)) { split(substr(line, RSTART, RLENGTH), part, " "); \
				kept_text = kept_text substr(line, 1, (part[2] in removed) ? RSTART - 1 : RSTART + RLENGTH - 1); \
				line = substr(line, RSTART + RLENGTH) } \
			print kept_text line; next } \
		{ print } \
		END { printf "eco: %d cells kept, %d removed\n", kept, gone > "/dev/stderr" }' \
		$(OWN_ECO_RELEASE_PLACED) $(OWN_ECO_RELEASE_DIR)/courser_chip.def $(OWN_ECO_DEF) $(OWN_ECO_DEF) > $@.new
	mv $@.new $@

OWN_ECO_ARGS_check-floorplan = $(OWN_ECO_FLOORPLAN_DEF) FLOORPLAN_DEF=$(OWN_ECO_FLOORPLAN_DEF) \
	FLOORPLAN_DIR=$(OWN_ECO_DIR)/floorplan

# Chains and shift
OWN_ECO_ARGS_scan-final = SCAN_FINAL_NETLIST=$(OWN_ECO_NETLIST) SCAN_FINAL_DIR=$(OWN_ECO_DIR)/scan/final_sim \
	SCAN_BENCH=$(OWN_ECO_TB)

# Capture
# The ECO has no placed netlist, so its routed netlist is captured against 1.1's routed netlist,
# which 1.1's own scan-capture holds to its placed netlist. A captured bit may differ only at the
# table discard count, whose next state the ECO changes, and at the readback record bits that the
# count feeds through register_value. The count also reaches the records clock gate, but only
# through rb_rec_next != rb_rec, so the other records registers keep their value either way.
OWN_ECO_CAPTURE_ALLOW := $(foreach bit,$(shell seq 0 15),u_core.u_cfg.table_discards[$(bit)] u_core.u_cfg.rb_rec[$(bit)])

OWN_ECO_ARGS_scan-capture = CAPTURE_REF=$(OWN_ECO_RELEASE_DIR)/courser_chip.v CAPTURE_DUT=$(OWN_ECO_NETLIST) \
	CAPTURE_DIR=$(OWN_ECO_DIR)/scan/capture SCAN_BENCH=$(OWN_ECO_TB) CAPTURE_ALLOW="$(OWN_ECO_CAPTURE_ALLOW)"

# Four-state reset
OWN_ECO_ARGS_xsim-final = XSIM_NETLIST=$(OWN_ECO_NETLIST) XSIM_DIR=$(OWN_ECO_DIR)/xsim XSIM_RTL=$(OWN_ECO_RTL) \
	XSIM_TB=$(OWN_ECO_TB)

# Drop and grid current
OWN_ECO_ARGS_drop = DROP_DEF=$(OWN_ECO_DEF) DROP_NETLIST=$(OWN_ECO_NETLIST) DROP_SIGNOFF=$(OWN_ECO_SIGNOFF_DIR) \
	DROP_DIR=$(CURDIR)/$(OWN_ECO_DIR)/drop DROP_RTL=$(OWN_ECO_RTL) DROP_TB=$(OWN_ECO_TB)
OWN_ECO_ARGS_current-check = $(OWN_ECO_ARGS_drop)

# Clock arrivals and gate enables
OWN_ECO_ARGS_clock-check = CLOCK_DEF=$(OWN_ECO_DEF) \
	CLOCK_SPEF=$(OWN_ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CLOCK_CHECK_DIR=$(OWN_ECO_DIR)/clock_check
OWN_ECO_ARGS_enable-check = ENABLE_DEF=$(OWN_ECO_DEF) ENABLE_SPEF_DIR=$(OWN_ECO_SIGNOFF_DIR)/parasitics \
	ENABLE_CHECK_DIR=$(OWN_ECO_DIR)/enable_check

# Pinout
OWN_ECO_ARGS_pinout-check = PINOUT_DEF=$(OWN_ECO_DEF) PINOUT_DIR=$(OWN_ECO_DIR)/pinout

# Tester replays
OWN_ECO_ARGS_tap-replay = TESTER_NETLIST=$(OWN_ECO_NETLIST) TESTER_DIR=$(OWN_ECO_DIR)/tester \
	TESTER_BENCH=$(OWN_ECO_TB)
OWN_ECO_ARGS_scan-replay = $(OWN_ECO_ARGS_tap-replay)

# Checksum survivor proof, on the patched decoder
OWN_ECO_ARGS_mutant-proof = MUTANT_DIR=$(OWN_ECO_DIR)/mutants MUTANT_RTL=$(OWN_ECO_RTL)

# Run one own check on the ECO layout, as in make own-eco-drop
own-eco-%: $(OWN_ECO_SOURCE_DIR)/design.json
	$(MAKE) --no-print-directory $(OWN_CHECK_FLAGS_$*) $(OWN_ECO_ARGS_$*) $*

# Run every own check on the ECO layout, each even when one before it fails
own-checks-eco: $(OWN_ECO_SOURCE_DIR)/design.json
	@failed=""; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),echo "own-checks-eco: $(check)"; \
		$(MAKE) --no-print-directory $(OWN_CHECK_FLAGS_$(check)) $(OWN_ECO_ARGS_$(check)) $(check) \
		|| failed="$$failed $(check)"; ) \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed" >&2; exit 1; fi; \
	echo "own-checks-eco: every check passed"

# Show the ECO's capture comparison failing on a gate changed outside its allowance
# A nand2 in front of a clk flop becomes a nor2, as in scan-capture-fails, and the mismatches left
# once the allowed registers take the reference bit must fail the comparison.
OWN_ECO_CAPTURE_CASES = $(OWN_ECO_DIR)/scan/capture_cases

scan-capture-eco-fails:
	@mkdir -p $(OWN_ECO_CAPTURE_CASES)
	python3 scripts/check_chains.py --write $(OWN_ECO_CAPTURE_CASES)/chains.csv $(OWN_ECO_NETLIST) \
		> $(OWN_ECO_CAPTURE_CASES)/intact.log 2>&1 || { tail -12 $(OWN_ECO_CAPTURE_CASES)/intact.log; false; }
	python3 tests/scan/swap_cell.py $(OWN_ECO_CAPTURE_CASES)/chains.csv $(OWN_ECO_NETLIST) \
		$(OWN_ECO_CAPTURE_CASES)/swapped_gate.v
	if $(MAKE) --no-print-directory scan-capture $(OWN_ECO_ARGS_scan-capture) \
		CAPTURE_DUT=$(OWN_ECO_CAPTURE_CASES)/swapped_gate.v CAPTURE_DIR=$(OWN_ECO_CAPTURE_CASES)/run \
		> $(OWN_ECO_CAPTURE_CASES)/capture.log 2>&1; then \
		echo "scan-capture-eco-fails: a netlist with a changed gate passed" >&2; false; fi
	grep -E '^scan_capture: (PASS|FAIL)|^scan_capture: allowance|^CAPTURE' $(OWN_ECO_CAPTURE_CASES)/capture.log
	grep -q '^scan_capture: allowance: 32 registers' $(OWN_ECO_CAPTURE_CASES)/capture.log
	grep -q '^scan_capture: FAIL mismatches' $(OWN_ECO_CAPTURE_CASES)/capture.log
	grep -q '^CAPTURE FAIL' $(OWN_ECO_CAPTURE_CASES)/capture.log
