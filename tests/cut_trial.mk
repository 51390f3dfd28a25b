# Courser-CSD cut trial for a metal-only fix

# A sample change is made in a copy of the sources and synthesized there. Its cut is searched on
# the layout's own netlist, applied to a copy of that netlist and proved equal to the changed RTL.
# The change is never released.
CUT_TRIAL_DIR := build/trial
CUT_TRIAL_PATCH ?= tests/cases/trials/count_term.patch
CUT_LAYOUT_NETLIST ?= $(firstword $(wildcard build/flow/final/courser_chip.v) build/flow/placed/courser_chip.v)
CUT_TRIAL_NETLIST := $(CUT_TRIAL_DIR)/synth/courser_chip.v
CUT_NETLIST := $(CUT_TRIAL_DIR)/cut/courser_chip.v
CUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CUT_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CUT_VIEWS = --liberty $(CUT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--fixed $(CUT_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(CUT_KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
	$(foreach macro,$(CUT_MACROS),$(CUT_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CUT_SEARCH = python3 scripts/metal_cut.py $(CUT_VIEWS) --layout $(CUT_LAYOUT_NETLIST) --patched $(CUT_TRIAL_NETLIST)

# Prove a netlist equal to the changed RTL, through the changed copy's synthesized netlist
# $(1) is the netlist and $(2) the working folder.
cut_trial_proof = EQUIV_RTL=$(CUT_TRIAL_DIR)/src EQUIV_THROUGH=$(CUT_TRIAL_NETLIST) \
	$(call equiv_run,$(1),$(2),$(CUT_TRIAL_DIR)/synth/stages)

# Print a step's time
cut_trial_time = echo "cut-trial: $(1) took $$(( $$(date +%s) - $$start )) s"

.PHONY: cut-trial cut-trial-cut cut-trial-fails

# Copy the sources, apply the change and synthesize the copy
$(CUT_TRIAL_NETLIST): $(CUT_TRIAL_PATCH) design.json $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) \
		tools/synth.tcl tools/tools.mk
	rm -rf $(CUT_TRIAL_DIR)/src $(@D)
	mkdir -p $(CUT_TRIAL_DIR)/src $(@D)
	cp -r rtl design.json $(CUT_TRIAL_DIR)/src/
	patch -s -d $(CUT_TRIAL_DIR)/src -p1 < $(CUT_TRIAL_PATCH)
	@echo "cut-trial: synthesizing the changed copy, LANES=$(LANES)"
	@start=$$(date +%s); \
	$(call synth_run,$(LANES),$(@D),$(patsubst rtl/%,$(CUT_TRIAL_DIR)/src/rtl/%,$(RTL))) && \
	$(call cut_trial_time,synthesis)
	@grep -h '^cells\|^registers' $(@D)/results.txt

# Search the cut on the layout's netlist and apply it to a copy
# The layout netlist is not a prerequisite, so that this target never starts the layout; the
# search runs on every call and takes about a minute.
cut-trial-cut: $(CUT_TRIAL_NETLIST)
	@test -f $(CUT_LAYOUT_NETLIST) || { echo "$@: no layout netlist $(CUT_LAYOUT_NETLIST)" >&2; false; }
	@mkdir -p $(dir $(CUT_NETLIST))
	@rm -f $(CUT_NETLIST)
	@echo "$@: searching the cut of $(CUT_TRIAL_PATCH) on $(CUT_LAYOUT_NETLIST)"
	@start=$$(date +%s); \
	{ $(CUT_SEARCH) --out $(dir $(CUT_NETLIST)) 2>&1; echo $$? > $(dir $(CUT_NETLIST))cut.status; } \
		| tee $(dir $(CUT_NETLIST))cut.log; \
	test "$$(cat $(dir $(CUT_NETLIST))cut.status)" = 0 && $(call cut_trial_time,the cut search)

# Prove the cut layout netlist equal to the changed RTL
cut-trial: cut-trial-cut
	@echo "$@: proving $(CUT_NETLIST) equal to the RTL in $(CUT_TRIAL_DIR)/src"
	@start=$$(date +%s); \
	$(call cut_trial_proof,$(CUT_NETLIST),$(CUT_TRIAL_DIR)/equiv) && $(call cut_trial_time,the proof)
	@echo "$@: the cut layout netlist is equal to the changed RTL"

# Show the re-simulation and the proof failing on a cut with one new cell's function changed
# The first new NAND, NOR, AOI or OAI cell takes its dual (an AND for an OR). The re-simulation
# must report differing compare points and the proof must end with the verdict 'not equivalent'
# (exit 1); a crash or no answer (exit 2) does not count as seen failing.
CUT_FAILS_DIR := $(CUT_TRIAL_DIR)/fails
CUT_DUAL := s/_nand2_1 cut_/_NOR2 cut_/; s/_nor2_1 cut_/_nand2_1 cut_/; s/_NOR2 cut_/_nor2_1 cut_/; \
	s/_a21oi_1 cut_/_OAI21 cut_/; s/_o21ai_1 cut_/_a21oi_1 cut_/; s/_OAI21 cut_/_o21ai_1 cut_/

cut-trial-fails: cut-trial-cut
	@rm -rf $(CUT_FAILS_DIR) && mkdir -p $(CUT_FAILS_DIR)
	@line=$$(grep -n -m1 -E '^ *sg13g2_(nand2|nor2|a21oi|o21ai)_1 cut_' $(CUT_NETLIST) | cut -d: -f1); \
	test -n "$$line" || { echo "$@: the cut has no cell to change" >&2; false; }; \
	sed "$${line}{$(CUT_DUAL)}" $(CUT_NETLIST) > $(CUT_FAILS_DIR)/faulty.v
	@diff $(CUT_NETLIST) $(CUT_FAILS_DIR)/faulty.v | grep '^[<>]' || { echo "$@: no cell changed" >&2; false; }
	! $(CUT_SEARCH) --check $(CUT_FAILS_DIR)/faulty.v > $(CUT_FAILS_DIR)/check.log 2>&1
	@grep -q 'FAIL: [0-9]* compare points of .* differ' $(CUT_FAILS_DIR)/check.log \
		|| { tail -8 $(CUT_FAILS_DIR)/check.log; echo "$@: the re-simulation did not find the changed cell" >&2; false; }
	@grep 'FAIL:' $(CUT_FAILS_DIR)/check.log
	! $(call cut_trial_proof,$(CUT_FAILS_DIR)/faulty.v,$(CUT_FAILS_DIR)/work) > $(CUT_FAILS_DIR)/equiv.log 2>&1
	@grep -q 'FAIL (exit 1)' $(CUT_FAILS_DIR)/equiv.log \
		|| { tail -8 $(CUT_FAILS_DIR)/equiv.log; echo "$@: the proof did not find the changed cell" >&2; false; }
	@echo "$@: the re-simulation and the proof found the changed cell: $$(grep 'FAIL (exit' $(CUT_FAILS_DIR)/equiv.log)"
