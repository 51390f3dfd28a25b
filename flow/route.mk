# Courser-CSD clock tree, routing and GDS

# The placed design can come from another variant, so that routing trials leave the placement's
# own results alone: make route FLOW_VARIANT=trial PLACE_VARIANT=base
PLACE_VARIANT ?= $(FLOW_VARIANT)
PLACE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/$(PLACE_VARIANT)
ROUTE_CPUS ?= 8-14
ROUTE_THREADS ?= 7
ROUTE_STAMPS := $(FLOW_STAMPS)/route
FINAL_DIR := $(FLOW_WORK)/final
FINISH_DIR := $(FLOW_WORK)/finish/$(FLOW_VARIANT)
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_AREA_UM := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)

ROUTE_MAKE = taskset -c $(ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ROUTE_THREADS)

.PHONY: cts grt hold route gds route-picture units-picture clock-check enable-check enable-check-fails

# Hash one section of the settings
# A stage restarts when its own section of flow/config.mk changes, not on every edit of the file.
define section_stamp
	@mkdir -p $(@D)
	@sed -n '/^# $(1)$$/,/^# [A-Z][a-z ]*$$/p' flow/config.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ROUTE_STAMPS)/clock_tree.sha256: flow/config.mk
	$(call section_stamp,Clock tree)

$(ROUTE_STAMPS)/routing.sha256: flow/config.mk
	$(call section_stamp,Routing)

$(ROUTE_STAMPS)/routed_hold.sha256: flow/config.mk
	$(call section_stamp,Hold repair after routing)

$(ROUTE_STAMPS)/finishing.sha256: flow/config.mk
	$(call section_stamp,Finishing)

# Take over the placed design
# In the placement's own variant, placement runs first; its stamps decide whether it runs again,
# so a fresh checkout builds through to the GDS with one command.
ifneq ($(PLACE_VARIANT),$(FLOW_VARIANT))
$(FLOW_RESULTS)/3_place.odb: $(PLACE_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $(PLACE_RESULTS)/3_place.odb $(PLACE_RESULTS)/3_place.sdc $(PLACE_RESULTS)/1_2_yosys.v \
		$(PLACE_RESULTS)/1_2_yosys.sdc $(@D)/
else
$(FLOW_RESULTS)/3_place.odb: FORCE
	$(MAKE) --no-print-directory place
endif

.PHONY: FORCE
FORCE:

# Build the clock trees and repair timing on them
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/clock_latency.tcl \
		$(ROUTE_STAMPS)/clock_tree.sha256
	$(ROUTE_MAKE) do-4_1_cts do-4_cts
	@grep -h '^cts:' $(FLOW_WORK)/logs/ihp-sg13g2/courser_chip/$(FLOW_VARIANT)/4_1_cts.log

cts: $(FLOW_RESULTS)/4_cts.odb

# Route globally, repair timing and antennas
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/route_global.tcl \
		flow/route_global_repair.tcl flow/fastroute.tcl \
		$(ROUTE_STAMPS)/routing.sha256
	$(ROUTE_MAKE) do-5_1_grt
	@grep -A12 'Final congestion report' $(FLOW_WORK)/logs/ihp-sg13g2/courser_chip/$(FLOW_VARIANT)/5_1_grt.log \
		| tail -8

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Add decaps, route in detail, repair on the extracted wires and fill the rows
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_decap.tcl flow/route_repair.tcl \
		flow/route_lib.tcl flow/clock_latency.tcl
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair hold on the extracted wires, route the new cells and fill the rows again
$(FLOW_RESULTS)/5_4_hold.odb: $(FLOW_RESULTS)/5_route.odb flow/route_hold.tcl flow/route_lib.tcl \
		$(ROUTE_STAMPS)/routed_hold.sha256
	rm -f $@
	$(ROUTE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl RUN_LOG_NAME_STEM=5_4_hold
	@test -f $@
	@grep -h '^route_hold:' $(FLOW_WORK)/logs/ihp-sg13g2/courser_chip/$(FLOW_VARIANT)/5_4_hold.log

hold: $(FLOW_RESULTS)/5_4_hold.odb

# Extract, report and write the final DEF and netlist
# The flow's metal fill is not used, so the repaired database stands for its result.
# FINAL_DB is the variant's last database, the hold repair's unless a later stage names its own.
FINAL_DB ?= $(FLOW_RESULTS)/5_4_hold.odb

$(FLOW_RESULTS)/6_final.def: $(FINAL_DB)
	cp $(FINAL_DB) $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ROUTE_MAKE) do-6_final.sdc do-6_report

route: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/courser_chip.def
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/courser_chip.v
	cp $(FLOW_RESULTS)/6_final.sdc $(FINAL_DIR)/courser_chip.sdc
	@echo "route: $(FINAL_DIR)/courser_chip.def written from $(FLOW_VARIANT)"

# Draw the seal ring in a run-time copy of the kit's script
# The kit's cell takes its width along y, so the die's height is given as the width.
$(FINISH_DIR)/sealring.gds: $(ROUTE_STAMPS)/finishing.sha256 flow/config.mk
	@mkdir -p $(@D)
	cp $(KIT_SCRIPTS)/sealring.py $(@D)/sealring.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(@D)/sealring.py \
		-rd width=$(word 4,$(DIE_AREA_UM)) -rd height=$(word 3,$(DIE_AREA_UM)) -rd output=$@ \
		> $(@D)/sealring.log 2>&1 || { tail -20 $(@D)/sealring.log; false; }

# Merge the layout, fill it and copy the pins
# The kit's filler fills the metals. Its Activ and GatPoly step had not ended after half an hour
# on a die of this size, so those two layers are filled around the cells' outlines instead, and
# the gaps that its coarse metal raster leaves are filled on a finer one.
$(FINAL_DIR)/courser_chip.gds: $(FLOW_RESULTS)/6_final.def $(FINISH_DIR)/sealring.gds \
		flow/fill_activ.py flow/fill_gaps.py flow/finish_gds.py
	$(ROUTE_MAKE) do-gds
	cp $(KIT_SCRIPTS)/filler.py $(FINISH_DIR)/filler.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) taskset -c $(ROUTE_CPUS) klayout -n sg13g2 -zz \
		-r $(FINISH_DIR)/filler.py -rd output_file=$(FINISH_DIR)/metal_fill.gds -rd no_activ \
		$(FLOW_RESULTS)/6_final.gds > $(FINISH_DIR)/filler.log 2>&1 \
		|| { tail -20 $(FINISH_DIR)/filler.log; false; }
	klayout -zz -r flow/fill_activ.py -rd input=$(FINISH_DIR)/metal_fill.gds \
		-rd output=$(FINISH_DIR)/activ_fill.gds > $(FINISH_DIR)/fill_activ.log 2>&1 \
		|| { tail -20 $(FINISH_DIR)/fill_activ.log; false; }
	@cat $(FINISH_DIR)/fill_activ.log
	klayout -zz -r flow/fill_gaps.py -rd input=$(FINISH_DIR)/activ_fill.gds \
		-rd output=$(FINISH_DIR)/filled.gds > $(FINISH_DIR)/fill_gaps.log 2>&1 \
		|| { tail -20 $(FINISH_DIR)/fill_gaps.log; false; }
	@cat $(FINISH_DIR)/fill_gaps.log
	klayout -zz -r flow/finish_gds.py -rd input=$(FINISH_DIR)/filled.gds -rd output=$@ \
		> $(FINISH_DIR)/finish_gds.log 2>&1 || { tail -20 $(FINISH_DIR)/finish_gds.log; false; }
	@cat $(FINISH_DIR)/finish_gds.log

gds: route $(FINAL_DIR)/courser_chip.gds

# Draw the routed layout for the documents
route-picture: $(FINAL_DIR)/courser_chip.def
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/doc/layout_routed.png PICTURE_VIEW=routed QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/route_picture.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/route_picture.log; false; }
	@tail -1 $(FINAL_DIR)/route_picture.log

# Draw the README's floorplan picture, with the registers coloured by unit
PICTURE_UNITS_DEF = $(FINAL_DIR)/courser_chip.def

units-picture:
	@test -f $(PICTURE_UNITS_DEF) || { echo "units-picture: $(PICTURE_UNITS_DEF) is missing" >&2; exit 1; }
	@mkdir -p build/picture
	klayout -zz -r flow/picture_units.py -rd def_file=$(PICTURE_UNITS_DEF) -rd lefs="$(HANDOFF_LEFS)" \
		-rd png=$(CURDIR)/doc/layout_units.png > build/picture/units.log 2>&1 \
		|| { tail -20 build/picture/units.log; exit 1; }
	@cat build/picture/units.log

# Check the clock arrivals of the routed chip on the sign-off's slow-corner parasitics
# The plan's window for the SRAMs' lead is checked, and insertion delay and skew are reported.
CLOCK_CHECK_DIR = build/clock_check
CLOCK_DEF = $(FINAL_DIR)/courser_chip.def
CLOCK_SPEF = build/signoff/courser_chip/parasitics/slow_1p08V_125C.spef
SRAM_LEAD_MIN = 0.3
SRAM_LEAD_MAX = 0.5

clock-check:
	@mkdir -p $(CLOCK_CHECK_DIR)
	@test -f $(CLOCK_SPEF) || { echo "clock-check: $(CLOCK_SPEF) is missing, run the sign-off first" >&2; false; }
	CLOCK_LEFS="$(HANDOFF_LEFS)" CLOCK_DEF=$(CLOCK_DEF) \
		CLOCK_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" CLOCK_SPEF=$(CLOCK_SPEF) \
		SIGNOFF_MODE=func CLOCK_SDC=constraints/courser_chip.sdc CLOCK_REPORT=$(CLOCK_CHECK_DIR)/arrivals.rpt \
		SRAM_LEAD_MIN=$(SRAM_LEAD_MIN) SRAM_LEAD_MAX=$(SRAM_LEAD_MAX) \
		taskset -c $(HANDOFF_CPUS) openroad -no_init -threads $(HANDOFF_THREADS) -exit \
		flow/clock_check.tcl > $(CLOCK_CHECK_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(clock_check|CLOCK|Error)' $(CLOCK_CHECK_DIR)/check.log; \
	test $$status = 0 && grep -q '^CLOCK PASS' $(CLOCK_CHECK_DIR)/check.log

# Time the clock gates' enables on the sign-off's parasitics
# Each mode is read at the slow and the fast corner in a session of its own, and the check fails on
# a missing report as on negative slack.
ENABLE_CHECK_DIR = build/enable_check
ENABLE_DEF = $(FINAL_DIR)/courser_chip.def
ENABLE_SPEF_DIR = build/signoff/courser_chip/parasitics
ENABLE_MODES := func shift capture bist
ENABLE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ENABLE_SDC = constraints/courser_chip.sdc
ENABLE_REPORTS = $(foreach mode,$(ENABLE_MODES),$(foreach corner,$(ENABLE_CORNERS),$(ENABLE_CHECK_DIR)/$(mode)_$(corner).rpt))

# $(1) is the mode and $(2) the corner.
enable_run = echo "enable-check: $(1) at $(2)"; \
	ENABLE_LEFS="$(HANDOFF_LEFS)" ENABLE_DEF=$(ENABLE_DEF) ENABLE_LIBS="$(HANDOFF_LIBS_$(2))" \
	ENABLE_SPEF=$(ENABLE_SPEF_DIR)/$(2).spef ENABLE_CORNER=$(2) SIGNOFF_MODE=$(1) ENABLE_SDC=$(ENABLE_SDC) \
	ENABLE_REPORT=$(ENABLE_CHECK_DIR)/$(1)_$(2).rpt \
	taskset -c $(HANDOFF_CPUS) $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit flow/enable_check.tcl \
	> $(ENABLE_CHECK_DIR)/$(1)_$(2).log 2>&1 || grep -h '^Error\|^\[ERROR' $(ENABLE_CHECK_DIR)/$(1)_$(2).log;

enable-check:
	@mkdir -p $(ENABLE_CHECK_DIR)
	rm -f $(ENABLE_CHECK_DIR)/*.rpt
	@$(foreach mode,$(ENABLE_MODES),$(foreach corner,$(ENABLE_CORNERS),$(call enable_run,$(mode),$(corner)))) true
	@failed=0; \
	for report in $(ENABLE_REPORTS); do \
		if ! test -s $$report; then echo "enable-check: FAIL $$report is missing"; failed=1; continue; fi; \
		cat $$report; \
		awk '/worst slack/ { if ($$(NF - 3) + 0 < 0) bad = 1 } END { exit bad }' $$report \
			|| { echo "enable-check: FAIL negative slack in $$report"; failed=1; }; \
	done; \
	test $$failed = 0 && echo "enable-check: every enable meets setup and hold in every mode at both corners"

# Show the check failing on an enable that misses setup and hold, and on missing parasitics
# The clk uncertainty is raised past a period for setup and past the hold window for hold, in the
# functional mode at the slow corner, so every enable on clk must fail both.
enable-check-fails:
	@mkdir -p $(ENABLE_CHECK_DIR)/cases
	printf 'source %s\nset_clock_uncertainty -setup 9.0 [get_clocks clk]\nset_clock_uncertainty -hold 9.0 [get_clocks clk]\n' \
		$(CURDIR)/$(ENABLE_SDC) > $(ENABLE_CHECK_DIR)/cases/uncertain.sdc
	if $(MAKE) --no-print-directory enable-check ENABLE_CHECK_DIR=$(ENABLE_CHECK_DIR)/cases/run \
		ENABLE_SDC=$(ENABLE_CHECK_DIR)/cases/uncertain.sdc ENABLE_MODES=func \
		ENABLE_CORNERS=slow_1p08V_125C > $(ENABLE_CHECK_DIR)/cases/run.log 2>&1; then \
		echo "enable-check-fails: enables that miss by a period passed" >&2; false; fi
	grep '^setup\|^hold\|FAIL' $(ENABLE_CHECK_DIR)/cases/run.log
	grep -q '^setup func slow_1p08V_125C: .* worst slack -' $(ENABLE_CHECK_DIR)/cases/run.log
	grep -q '^hold func slow_1p08V_125C: .* worst slack -' $(ENABLE_CHECK_DIR)/cases/run.log
	if $(MAKE) --no-print-directory enable-check ENABLE_CHECK_DIR=$(ENABLE_CHECK_DIR)/cases/bare \
		ENABLE_SPEF_DIR=$(ENABLE_CHECK_DIR)/cases/no_parasitics ENABLE_MODES=func \
		ENABLE_CORNERS=fast_1p32V_m40C > $(ENABLE_CHECK_DIR)/cases/bare.log 2>&1; then \
		echo "enable-check-fails: a run without parasitics passed" >&2; false; fi
	grep 'FAIL' $(ENABLE_CHECK_DIR)/cases/bare.log
	grep -q 'FAIL .*func_fast_1p32V_m40C.rpt is missing' $(ENABLE_CHECK_DIR)/cases/bare.log
