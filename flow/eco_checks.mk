# Courser-CSD own checks of the fixed layout

OWN_ECO_FINAL_DIR ?= build/eco/final
OWN_ECO_SIGNOFF_DIR ?= build/signoff/courser_chip_eco
OWN_ECO_SOURCE_DIR ?= build/eco/src
OWN_ECO_RELEASE_DIR ?= build/flow/final
OWN_ECO_CUT_DIR ?= $(ECO_CUT_DIR)
OWN_ECO_DIR ?= build/own/eco

OWN_ECO_DEF = $(OWN_ECO_FINAL_DIR)/courser_chip.def
OWN_ECO_NETLIST = $(OWN_ECO_FINAL_DIR)/courser_chip.v
OWN_ECO_RTL = $(OWN_ECO_SOURCE_DIR)/rtl
OWN_ECO_TB = $(OWN_ECO_SOURCE_DIR)/tb

.PHONY: own-checks-eco

# Floorplan rules on the placed layout, which the fix leaves as it was
OWN_ECO_ARGS_check-floorplan =

# Chains and shift
OWN_ECO_ARGS_scan-final = SCAN_FINAL_NETLIST=$(OWN_ECO_NETLIST) SCAN_FINAL_DIR=$(OWN_ECO_DIR)/scan/final_sim \
	SCAN_BENCH=$(OWN_ECO_TB)

# Capture
# The fixed netlist is captured against release 1.3's routed netlist, which 1.3's own scan-capture
# holds to its placed netlist. A captured bit may differ only at a register whose inputs the cut
# found to differ between the two netlists (differing.txt of the cut).
OWN_ECO_CAPTURE_ALLOW = $(shell grep -E '/(D|RESET_B)$$' $(OWN_ECO_CUT_DIR)/differing.txt 2>/dev/null | sed 's|/[A-Z_]*$$||' | sort -u)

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

# Spares: the map of release 1.3, with the spares that the fix connects taken off the tie rules
OWN_ECO_ARGS_spare-check = SPARE_DEF=$(OWN_ECO_DEF) SPARE_USED=$(CURDIR)/$(OWN_ECO_CUT_DIR)/spares_used.txt \
	SPARE_CHECK_LOG=$(OWN_ECO_DIR)/spares/check.log
OWN_ECO_ARGS_spare-reach = SPARE_DEF=$(OWN_ECO_DEF) SPARE_DIR=$(CURDIR)/$(OWN_ECO_DIR)/spares

# Checksum survivor proof, on the patched decoder
# Both copies take the table port's reset from the miter's rst_n, which it follows but for the one
# or two clk edges after rst_n falls.
OWN_ECO_ARGS_mutant-proof = MUTANT_DIR=$(OWN_ECO_DIR)/mutants MUTANT_RTL=$(OWN_ECO_RTL) \
	MUTANT_EXTRA_PORTS=".table_rst_n(rst_n)"

# Reset sweeps with the fixed layout's delays
OWN_ECO_RESULTS = build/flow/results/ihp-sg13g2/courser_chip/eco
OWN_ECO_ARGS_reset-sweep = SWEEP_NETLIST=$(OWN_ECO_NETLIST) SDF_DB=$(OWN_ECO_RESULTS)/6_final.odb \
	SWEEP_DIR=$(OWN_ECO_DIR)/sweep SWEEP_SRC=$(OWN_ECO_SOURCE_DIR)
OWN_ECO_CHECKS = $(SIGNOFF_OWN_CHECKS) reset-sweep

# Run one own check on the fixed layout, as in make own-eco-drop
own-eco-%: $(OWN_ECO_SOURCE_DIR)/design.json
	$(MAKE) --no-print-directory $(OWN_CHECK_FLAGS_$*) $(OWN_ECO_ARGS_$*) $*

# Run every own check on the fixed layout, each even when one before it fails
own-checks-eco: $(OWN_ECO_SOURCE_DIR)/design.json
	@failed=""; \
	$(foreach check,$(OWN_ECO_CHECKS),echo "own-checks-eco: $(check)"; \
		$(MAKE) --no-print-directory $(OWN_CHECK_FLAGS_$(check)) $(OWN_ECO_ARGS_$(check)) $(check) \
		|| failed="$$failed $(check)"; ) \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed" >&2; exit 1; fi; \
	echo "own-checks-eco: every check passed"
