# Courser-CSD build

include tools/tools.mk
include tests/xsim.mk
include tests/duty.mk
include tests/gating.mk
include tests/mutants.mk
include tests/cut_trial.mk
include tests/sweep.mk
.DEFAULT_GOAL := all

LANES ?= 2
SIGNOFF ?= signoff
CONFIG := signoff/courser_chip.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(wildcard constraints/*.sdc)
SYNTH_INPUTS := design.json $(RTL) $(SDC) tools/synth.tcl tools/tools.mk

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/courser_chip.v
PLACED_NETLIST ?= build/flow/placed/courser_chip.v

.PHONY: all synth synth-lanes4 synth-units equiv equiv-fails early early-placed model-test bench ci signoff own-checks clean
.DELETE_ON_ERROR:

all: synth

# Hash each stage's inputs
# A stamp is rewritten only when the content of an input changes, so new dates alone rebuild nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $^ > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS)
	$(call stamp,LANES=$(LANES))

$(SYNTH_DIR)/lanes4/inputs.sha256: $(SYNTH_INPUTS)
	$(call stamp,LANES=4)

$(SYNTH_DIR)/units/inputs.sha256: $(SYNTH_INPUTS)
	$(call stamp,LANES=$(LANES))

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: LANES=$(LANES)"
	$(call synth_run,$(LANES),$(SYNTH_DIR))
	@grep -h '^cells\|^area\|^worst slack' $(SYNTH_DIR)/results.txt

# Cell count at four lanes
synth-lanes4: $(SYNTH_DIR)/lanes4/courser_chip.v

$(SYNTH_DIR)/lanes4/courser_chip.v: $(SYNTH_DIR)/lanes4/inputs.sha256
	@echo "synth: LANES=4"
	$(call synth_run,4,$(SYNTH_DIR)/lanes4)
	@grep -h '^cells\|^area\|^worst slack' $(SYNTH_DIR)/lanes4/results.txt

# Area by unit, from a run that keeps the units apart
synth-units: $(SYNTH_DIR)/units/cells.txt

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/units/inputs.sha256
	@echo "synth: area by unit, LANES=$(LANES)"
	$(call synth_units_run,$(LANES),$(SYNTH_DIR)/units)

# Constraints and structure before layout
early: $(NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(NETLIST) --out $(SYNTH_DIR)/early

# Reference model against floating-point math
model-test:
	python3 -m pytest -q tests/test_model.py

# Testbench, coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/bench

# Metal-only ECO of release 1.4
# The patches in eco/ are applied in the order of their names to a copy of the RTL, the testbench
# and design.json, and the copy is synthesized by the same script as the release.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/courser_chip.v
ECO_CONFIG := signoff/courser_chip_eco.toml
ECO_SOURCES := design.json $(RTL) $(wildcard tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.svh) $(ECO_PATCHES) \
	scripts/eco_design.py

.PHONY: eco-sources eco-synth eco-early eco-bench

$(ECO_DIR)/sources.sha256: $(ECO_SOURCES)
	$(call stamp,)

$(ECO_DESIGN): $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -N -d $(ECO_SRC) < $$patch || exit 1; \
	done
	find $(ECO_SRC) -name '*.orig' -delete
	python3 scripts/eco_design.py $(ECO_SRC)

eco-sources: $(ECO_DESIGN)

# The patched RTL files come with the copy, and synthesis hangs on their content.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
$(ECO_RTL): $(ECO_DESIGN) ;

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) $(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk
	$(call stamp,LANES=$(LANES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synth: patched RTL, LANES=$(LANES)"
	$(call synth_run,$(LANES),$(ECO_SYNTH_DIR),$(ECO_RTL))
	@grep -h '^cells\|^area\|^worst slack' $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_NETLIST)

# Constraints and structure of the patched netlist before layout
eco-early: $(ECO_NETLIST)
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_NETLIST) --out $(ECO_SYNTH_DIR)/early

# Testbench of the patched copy
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco_bench

# Placement and the rest of the layout
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/eco.mk
include flow/eco_checks.mk
else
place:
	@echo "place: flow/flow.mk is missing" >&2
	@false
endif

# Equivalence of the placed netlist with the RTL, through the synthesized netlist
equiv: $(PLACED_NETLIST) $(NETLIST)
	EQUIV_THROUGH=$(NETLIST) $(call equiv_run,$(PLACED_NETLIST),build/equiv,$(SYNTH_DIR)/stages)

# Show that the equivalence proof fails on a netlist with one gate changed
# The first two-input NAND of the placed netlist becomes a NOR, and the proof must end with the
# verdict 'not equivalent' (exit 1); no answer (exit 2) does not count as seen failing.
EQUIV_FAILS_DIR := build/equiv_fails
equiv-fails: $(PLACED_NETLIST) $(NETLIST)
	@mkdir -p $(EQUIV_FAILS_DIR)
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(PLACED_NETLIST) > $(EQUIV_FAILS_DIR)/faulty.v
	! cmp -s $(PLACED_NETLIST) $(EQUIV_FAILS_DIR)/faulty.v
	! EQUIV_THROUGH=$(NETLIST) $(call equiv_run,$(EQUIV_FAILS_DIR)/faulty.v,$(EQUIV_FAILS_DIR)/work,$(SYNTH_DIR)/stages) \
		> $(EQUIV_FAILS_DIR)/run.log 2>&1
	@grep -q 'FAIL (exit 1)' $(EQUIV_FAILS_DIR)/run.log \
		|| { tail -8 $(EQUIV_FAILS_DIR)/run.log; echo "equiv-fails: the proof did not find the changed gate" >&2; false; }
	@echo "equiv-fails: the proof found the changed gate: $$(grep 'FAIL (exit' $(EQUIV_FAILS_DIR)/run.log)"

# Constraints and taps on the placed layout
early-placed:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early_placed

# Continuous integration
# The steps run in this order, because the checks of the chains need the placed netlist.
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory gating-tests
	$(MAKE) --no-print-directory gating-tests-fails
	$(MAKE) --no-print-directory mutant-proof-fails
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory eco-early
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory equiv-fails
	$(MAKE) --no-print-directory early-placed
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory macros-fails
	$(MAKE) --no-print-directory check-chains
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(PLACED_DEF)
	$(MAKE) --no-print-directory spare-check-fails SPARE_DEF=$(PLACED_DEF)
	$(MAKE) --no-print-directory scan-sim

# Full sign-off from a clean checkout, through the GDS
# Both levels are built and signed off: courser_chip is release 1.3 as make rebuilds it, and
# courser_chip_eco the metal-only fix of release 1.4 on its routed database. The sign-off runs one
# level at a time, and the own checks of release 1.3's layout run beside the fix's sign-off. The
# project's own checks of each final layout run even when one before them fails: utilization and
# floorplan rules, the chains and their shift, the two-pulse capture, the four-state simulation
# after reset, the drop in the functional, scan-shift and BIST workloads, the grid's current
# density, the clock arrivals, the timing of the clock gates' enables, the pinout, the replay of
# the tester's TAP and scan sequences, the spare map and the spares' reach, and the proof of the
# packet checksum survivor. The fix's layout also runs the reset sweeps with the layout's delays.
# The target fails if either sign-off or any of these checks does.
# SIGNOFF_FLAGS passes options to the sign-off, such as --release.
SIGNOFF_OWN_CHECKS := check-floorplan scan-final scan-capture xsim-final drop current-check clock-check \
	enable-check pinout-check tap-replay scan-replay spare-check spare-reach mutant-proof

signoff: $(NETLIST) gds $(ECO_NETLIST) eco
	-$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/courser_chip
	@failed=""; \
	$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/courser_chip_eco; \
	wait $$own || failed=" own-checks"; \
	cat build/signoff/own_checks.log; \
	$(MAKE) --no-print-directory own-checks-eco || failed="$$failed own-checks-eco"; \
	for level in courser_chip courser_chip_eco; do \
		python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
			build/signoff/$$level/report.json || failed="$$failed sign-off:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: both sign-offs and every own check passed"

# Run the own checks of the final layout, after the sign-off has written its parasitics
# The drop runs its three workloads side by side, since one after another they take half an hour.
OWN_CHECK_FLAGS_drop := -j 4 DROP_CPUS=0-11
own-checks:
	@failed=""; \
	$(foreach check,$(SIGNOFF_OWN_CHECKS),echo "own-checks: $(check)"; \
		$(MAKE) --no-print-directory $(OWN_CHECK_FLAGS_$(check)) $(check) || failed="$$failed $(check)"; ) \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "own-checks: every check passed"

# Remove every build result; the build folder itself may be a link, so it stays
clean:
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
