# Courser-CSD hand-off views

# The views of release 1.4 come from the metal-only fix's final layout; HANDOFF_FINAL=$(FINAL_DIR)
# gives release 1.3's.
HANDOFF_FINAL ?= $(CURDIR)/$(ECO_DIR)/final
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_DEF := $(HANDOFF_FINAL)/courser_chip.def
HANDOFF_CPUS ?= 12-14
HANDOFF_THREADS ?= 3
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC := $(filter-out constraints/flow.sdc,$(SDC))

# Platform views
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAMS := $(shell sed -n 's/^SRAM_NAMES = //p' flow/config.mk)
HANDOFF_LEFS := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(HANDOFF_PLATFORM)/lef/sg13g2_io.lef $(HANDOFF_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach name,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lef/$(name).lef)
HANDOFF_RCX_RULES := $(HANDOFF_PLATFORM)/rcx_patterns.rules

# Liberty and capacitance scale of each corner
# The platform's extraction rules hold one nominal set, so the slow and fast SPEF scale its
# capacitance by 12% either way, as sign-off does for its max and min RC corners.
handoff_corner_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(HANDOFF_PLATFORM)/lib/sg13g2_io_$(2).lib \
	$(foreach name,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_DIR)/lib/$(name)_$(3).lib)
HANDOFF_LIBS_slow_1p08V_125C := $(call handoff_corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C := $(call handoff_corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C := $(call handoff_corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
HANDOFF_CSCALE_slow_1p08V_125C := 1.12
HANDOFF_CSCALE_typ_1p20V_25C := 1
HANDOFF_CSCALE_fast_1p32V_m40C := 0.88

HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_VIEWS := $(HANDOFF_DIR)/courser_chip.gds $(HANDOFF_DIR)/courser_chip.v \
	$(HANDOFF_DIR)/courser_chip_pwr.v $(HANDOFF_DIR)/courser_chip.lef $(HANDOFF_DIR)/courser_chip_spares.csv \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/courser_chip_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/courser_chip_$(corner).lib \
		$(HANDOFF_DIR)/spef/courser_chip_$(corner).spef)

.PHONY: handoff handoff-views handoff-check handoff-check-fails handoff-compare

# Refuse a GDS that is older than the routed DEF, since make gds has not followed make route then
handoff: handoff-views
	@test $(HANDOFF_FINAL)/courser_chip.gds -nt $(HANDOFF_FINAL)/courser_chip.def \
		|| { echo "handoff: FAIL the GDS is older than the routed DEF" >&2; false; }
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)

# Hash the routed results
# The hand-off takes the layout as make route and make gds left it and never rebuilds it, so the
# stages below hang on these hashes rather than on the layout's own rules.
.PHONY: handoff-force
handoff-force:

$(HANDOFF_WORK)/%.sha256: handoff-force
	@mkdir -p $(@D)
	@test -f $(HANDOFF_FINAL)/courser_chip.$* || { echo "handoff: $(HANDOFF_FINAL)/courser_chip.$* is missing" >&2; false; }
	@sha256sum $(HANDOFF_FINAL)/courser_chip.$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the layout
$(HANDOFF_DIR)/courser_chip.gds: $(HANDOFF_WORK)/gds.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/courser_chip.gds $@

# Write the spare map of the routed chip and hold it to the committed map
$(HANDOFF_DIR)/courser_chip_spares.csv: $(HANDOFF_WORK)/def.sha256 doc/spare_map.csv
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-map SPARE_DEF=$(HANDOFF_DEF) SPARE_MAP=$@.new
	tail -n +2 doc/spare_map.csv > $@.committed
	tail -n +2 $@.new | cmp -s - $@.committed \
		|| { echo "handoff: the routed chip's spares differ from doc/spare_map.csv" >&2; false; }
	rm $@.committed
	mv $@.new $@

# Write the netlists and the abstract from the routed chip
$(HANDOFF_DIR)/courser_chip.v $(HANDOFF_DIR)/courser_chip_pwr.v $(HANDOFF_DIR)/courser_chip.lef &: \
		$(HANDOFF_WORK)/def.sha256 flow/handoff_read.tcl flow/handoff_design.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff_design.tcl > $(HANDOFF_WORK)/design.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/design.log; false; }
	@grep '^handoff:' $(HANDOFF_WORK)/design.log

# Resolve the constraints of each mode on the netlist
$(HANDOFF_DIR)/sdc/courser_chip_%.sdc: $(HANDOFF_DIR)/courser_chip.v $(HANDOFF_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	SIGNOFF_MODE=$* HANDOFF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" HANDOFF_NETLIST=$< \
		PROJECT_SDC=$(CURDIR)/constraints/courser_chip.sdc HANDOFF_OUT=$@ \
		$(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/sdc_$*.log; false; }
	@grep '^handoff:' $(HANDOFF_WORK)/sdc_$*.log

# Drop the board's driving cell from the timing views' constraints
# The cell names the slow library and its delay would enter every input arc of each view.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_DIR)/sdc/courser_chip_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@

# Extract the routed wires at nominal RC
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_WORK)/def.sha256 flow/handoff_read.tcl flow/handoff_extract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$@ $(HANDOFF_RUN) flow/handoff_extract.tcl \
		> $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; false; }
	@grep '^handoff:' $(HANDOFF_WORK)/extract.log

# Scale the capacitance to each corner
$(HANDOFF_DIR)/spef/courser_chip_%.spef: $(HANDOFF_WORK)/nominal.spef
	@mkdir -p $(@D)
	@test -n "$(HANDOFF_CSCALE_$*)" || { echo "handoff: no capacitance scale for corner $*" >&2; false; }
	sed '1,40s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CSCALE_$*) PF/' $< > $@
	@grep -q '^\*C_UNIT $(HANDOFF_CSCALE_$*) PF$$' $@ \
		|| { echo "handoff: $@ has no C_UNIT of $(HANDOFF_CSCALE_$*) PF" >&2; rm -f $@; false; }

# Write each corner's timing view in a session of its own
$(HANDOFF_DIR)/lib/courser_chip_%.lib: $(HANDOFF_WORK)/def.sha256 \
		$(HANDOFF_DIR)/spef/courser_chip_%.spef $(HANDOFF_WORK)/views.sdc flow/handoff_read.tcl \
		flow/handoff_timing.tcl
	@mkdir -p $(@D)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no Liberty for corner $*" >&2; false; }
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_SPEF=$(HANDOFF_DIR)/spef/courser_chip_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
		HANDOFF_OUT=$@ $(HANDOFF_RUN) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$*.log; false; }
	@grep '^handoff:' $(HANDOFF_WORK)/timing_$*.log

# Read every view back
# A SPEF node or SDC object that the reader can't find fails the check. The cells' Liberty has no
# supply ports, so the power-aware netlist's supply connections are left to the layout check.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LOG = $(HANDOFF_CHECK_DIR)/checks/check.log

handoff-check: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)/checks
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cell(); box = top.dbbox(); \
		print(f"handoff-check: GDS top cell {top.name}, {box.width():.1f} x {box.height():.1f} um"); \
		sys.exit(top.name != "courser_chip")' $(HANDOFF_CHECK_DIR)/courser_chip.gds
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DIR=$(HANDOFF_CHECK_DIR) \
		HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		HANDOFF_LIBS="$(HANDOFF_LIBS_typ_1p20V_25C)" \
		taskset -c $(HANDOFF_CPUS) openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_check.tcl \
		> $(HANDOFF_CHECK_LOG) 2>&1; status=$$?; \
	grep -E '^(handoff-check|Error)' $(HANDOFF_CHECK_LOG); \
	grep -E '^\[WARNING STA-[0-9]+\].*(\.spef|\.sdc|not found)' $(HANDOFF_CHECK_LOG) \
		| grep -vE 'STA-0201\].* port (VDD|VSS|IOVDD|IOVSS) not found' > $(HANDOFF_CHECK_LOG:.log=_unread.txt); \
	unread=$$(wc -l < $(HANDOFF_CHECK_LOG:.log=_unread.txt)); \
	echo "handoff-check: $$unread warnings on unread SPEF or SDC entries"; \
	head -5 $(HANDOFF_CHECK_LOG:.log=_unread.txt); \
	test $$status -eq 0 -a $$unread -eq 0 && grep -q '^handoff-check: all views read' $(HANDOFF_CHECK_LOG)

# Show the check failing on a timing view without tdo and on a SPEF that names a missing net
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-check-fails: $(HANDOFF_VIEWS)
	@for case in lib spef; do \
		rm -rf $(HANDOFF_CASES)/$$case && mkdir -p $(HANDOFF_CASES)/$$case && \
		cp -rs $(HANDOFF_DIR)/courser_chip.gds $(HANDOFF_DIR)/courser_chip.lef $(HANDOFF_DIR)/courser_chip_pwr.v \
			$(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_CASES)/$$case/ || exit 1; \
	done
	rm $(HANDOFF_CASES)/lib/lib/courser_chip_typ_1p20V_25C.lib
	sed 's/pin("tdo")/pin("tdo_missing")/' $(HANDOFF_DIR)/lib/courser_chip_typ_1p20V_25C.lib \
		> $(HANDOFF_CASES)/lib/lib/courser_chip_typ_1p20V_25C.lib
	rm $(HANDOFF_CASES)/spef/spef/courser_chip_fast_1p32V_m40C.spef
	sed '/^\*NAME_MAP/{n;s/ .*/ no_such_net/}' $(HANDOFF_DIR)/spef/courser_chip_fast_1p32V_m40C.spef \
		> $(HANDOFF_CASES)/spef/spef/courser_chip_fast_1p32V_m40C.spef
	@for case in lib spef; do \
		if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_CASES)/$$case; then \
			echo "handoff-check-fails: the bad $$case view passed" >&2; exit 1; fi; \
		echo "handoff-check-fails: the bad $$case view failed the check"; \
	done

# Compare each timing view with flat timing, port by port
# The views leave out exceptions that end inside the die, such as the report bus's hold
# multicycle, so the differences are printed and not judged.
HANDOFF_COMPARE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).txt)

handoff-compare: $(HANDOFF_COMPARE)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff-compare: $$corner, port, flat setup and hold, view setup and hold"; \
		cat $(HANDOFF_WORK)/compare_$$corner.txt; \
	done

$(HANDOFF_WORK)/compare_%.txt: $(HANDOFF_DIR)/lib/courser_chip_%.lib flow/handoff_compare.tcl
	for side in flat view; do \
		$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SIDE=$$side \
			HANDOFF_OUT=$(HANDOFF_WORK)/compare_$*_$$side.txt $(HANDOFF_RUN) flow/handoff_compare.tcl \
			> $(HANDOFF_WORK)/compare_$*_$$side.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/compare_$*_$$side.log; exit 1; }; \
		grep '^handoff:' $(HANDOFF_WORK)/compare_$*_$$side.log; \
	done
	for side in flat view; do LC_ALL=C sort -o $(HANDOFF_WORK)/compare_$*_$$side.txt \
		$(HANDOFF_WORK)/compare_$*_$$side.txt; done
	LC_ALL=C join $(HANDOFF_WORK)/compare_$*_flat.txt $(HANDOFF_WORK)/compare_$*_view.txt | column -t > $@
	@test $$(wc -l < $@) -eq $$(wc -l < $(HANDOFF_WORK)/compare_$*_view.txt) \
		|| { echo "handoff: the view of $* has ports that the flat chip lacks" >&2; rm -f $@; false; }
