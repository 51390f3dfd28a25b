# Courser-CSD layout rules

FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/courser_chip/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_NETLIST ?= $(NETLIST)
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
PLACED_DEF := $(FLOW_WORK)/placed/courser_chip.def
CHECK_SDC_FILE ?= $(CURDIR)/constraints/flow.sdc

# Run the stock flow on the project's settings
# Synthesis is never rerun here: the netlist and the constraints are handed in as its results,
# and make is told that they are up to date. The stamps below restart the flow instead.
FLOW_MAKE = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place check-constraints check-constraints-fails check-floorplan \
	check-floorplan-fails macros-fails placed-report

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC)
	@mkdir -p $(@D)
	echo "source $(CURDIR)/constraints/flow.sdc" > $@

# Restart at the first stage whose inputs changed
$(FLOW_STAMPS)/synth: $(FLOW_NETLIST) $(SDC) flow/config.mk
	rm -f $(FLOW_RESULTS)/1_synth.odb
	@mkdir -p $(@D) && touch $@

$(FLOW_STAMPS)/floorplan: flow/core_size.tcl flow/pad_ring.tcl flow/scan_swap.tcl flow/tracks.tcl \
		flow/fastroute.tcl
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	@mkdir -p $(@D) && touch $@

$(FLOW_STAMPS)/macros: flow/macros.tcl flow/keepouts.tcl
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	@mkdir -p $(@D) && touch $@

$(FLOW_STAMPS)/pdn: flow/pad_straps.tcl
	rm -f $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	@mkdir -p $(@D) && touch $@

$(FLOW_STAMPS)/place: flow/placed.tcl flow/clock_latency.tcl
	rm -f $(FLOW_RESULTS)/3_5_place_dp.odb
	@mkdir -p $(@D) && touch $@

$(FLOW_STAMPS)/spares: flow/spares.tcl flow/scan_stitch.tcl
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	@mkdir -p $(@D) && touch $@

flow-inputs: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
		$(FLOW_STAMPS)/synth $(FLOW_STAMPS)/floorplan $(FLOW_STAMPS)/macros $(FLOW_STAMPS)/pdn \
		$(FLOW_STAMPS)/place $(FLOW_STAMPS)/spares
	@test -n "$(OPENROAD_EXE)" || { echo "flow: the place-and-route tool is not installed" >&2; false; }
	@test -d "$(FLOW_HOME)" || { echo "flow: FLOW_HOME is not set" >&2; false; }

floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

place: flow-inputs
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory -k check-constraints check-floorplan

# Hold the placed design to its constraints
# A pattern that matches nothing and an endpoint without a constraint both fail.
check-constraints:
	@mkdir -p $(FLOW_REPORTS)
	CHECK_DEF=$(PLACED_DEF) CHECK_SDC=$(CHECK_SDC_FILE) CHECK_DIR=$(FLOW_REPORTS) \
		openroad -no_init -exit flow/check_constraints.tcl > $(FLOW_REPORTS)/constraints.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/constraints.log; false; }
	@grep -E '^\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(FLOW_REPORTS)/constraints.log \
		> $(FLOW_REPORTS)/constraints_unmatched.txt || true
	@grep '^unconstrained endpoint:' $(FLOW_REPORTS)/constraints.log \
		> $(FLOW_REPORTS)/constraints_unconstrained.txt || true
	@grep -q '^check_constraints: [0-9]* unconstrained endpoints' $(FLOW_REPORTS)/constraints.log \
		|| { echo "check-constraints: the endpoint count is missing" >&2; false; }
	@unmatched=$$(wc -l < $(FLOW_REPORTS)/constraints_unmatched.txt); \
	unconstrained=$$(wc -l < $(FLOW_REPORTS)/constraints_unconstrained.txt); \
	echo "check-constraints: $$unmatched patterns match nothing, $$unconstrained endpoints unconstrained"; \
	head -5 $(FLOW_REPORTS)/constraints_unmatched.txt $(FLOW_REPORTS)/constraints_unconstrained.txt; \
	test $$unmatched -eq 0 -a $$unconstrained -eq 0

# Show the constraints check failing on an unmatched pattern and an untimed output
check-constraints-fails:
	@mkdir -p $(FLOW_WORK)/cases
	printf 'source %s\nset_max_delay 5.0 -to [get_pins {u_core.no_such_register/D}]\nunset_output_delay -clock tck [get_ports tdo]\n' \
		$(CURDIR)/constraints/flow.sdc > $(FLOW_WORK)/cases/unmatched.sdc
	if $(MAKE) --no-print-directory check-constraints FLOW_REPORTS=$(FLOW_WORK)/cases \
		CHECK_SDC_FILE=$(FLOW_WORK)/cases/unmatched.sdc; then \
		echo "check-constraints-fails: the broken constraints passed" >&2; false; fi

# Hold the placed design to the floorplan
FLOORPLAN_DEF = $(PLACED_DEF)
FLOORPLAN_DIR = $(FLOW_REPORTS)

check-floorplan:
	@mkdir -p $(FLOORPLAN_DIR)
	CHECK_DEF=$(FLOORPLAN_DEF) openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(FLOORPLAN_DIR)/check_floorplan.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(FLOORPLAN_DIR)/check_floorplan.log; exit $$status

# Show the check failing on a macro turned R180
check-floorplan-fails:
	@mkdir -p $(FLOW_WORK)/cases
	awk '/RM_IHPSG13_2P_512x32/ && !done { sub(/ N ;/, " S ;"); done = 1 } { print }' \
		$(PLACED_DEF) > $(FLOW_WORK)/cases/macro_r180.def
	if CHECK_DEF=$(FLOW_WORK)/cases/macro_r180.def openroad -no_init -exit \
		scripts/check_floorplan.tcl > $(FLOW_WORK)/cases/macro_r180.log 2>&1; then \
		echo "check-floorplan-fails: a macro in R180 passed" >&2; false; fi
	grep -E 'FAIL|passed' $(FLOW_WORK)/cases/macro_r180.log
	grep -q 'FAIL macro_orientation' $(FLOW_WORK)/cases/macro_r180.log

# Show the macro script stopping on memories that no longer fit its bands
# Copies of the kit's views make the strips 300 um tall, which leaves channel B too low, and the
# single-port 512x32 560 um wide, which runs the top front-end row into the notch.
MACRO_CASES = $(FLOW_WORK)/cases/macros
MACRO_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

macros-fails:
	@mkdir -p $(MACRO_CASES)
	sed 's/^  SIZE 685.49 BY 219.77 ;/  SIZE 685.49 BY 300.00 ;/' \
		$(MACRO_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef > $(MACRO_CASES)/tall_strip.lef
	grep -q 'SIZE 685.49 BY 300.00' $(MACRO_CASES)/tall_strip.lef
	sed 's/^  SIZE 416.64 BY 191.34 ;/  SIZE 560.00 BY 191.34 ;/' \
		$(MACRO_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef > $(MACRO_CASES)/wide_line.lef
	grep -q 'SIZE 560.00 BY 191.34' $(MACRO_CASES)/wide_line.lef
	@for case in tall_strip:RM_IHPSG13_2P_512x32:"channel B is only" \
			wide_line:RM_IHPSG13_1P_512x32:"top front-end row ends at"; do \
		name=$${case%%:*}; rest=$${case#*:}; master=$${rest%%:*}; message=$${rest#*:}; \
		{ for lef in $(HANDOFF_LEFS); do \
			case $$lef in *$${master}_*) echo "read_lef $(MACRO_CASES)/$$name.lef";; \
			*) echo "read_lef $$lef";; esac; done; \
		echo "read_def $(PLACED_DEF)"; echo "source $(CURDIR)/flow/macros.tcl"; } \
			> $(MACRO_CASES)/$$name.tcl; \
		if openroad -no_init -exit $(MACRO_CASES)/$$name.tcl > $(MACRO_CASES)/$$name.log 2>&1; then \
			echo "macros-fails: $$name was placed" >&2; exit 1; fi; \
		grep '^macros: strips\|^macros: channel\|^\[ERROR\|^Error' $(MACRO_CASES)/$$name.log; \
		grep -q "$$message" $(MACRO_CASES)/$$name.log \
			|| { echo "macros-fails: $$name stopped without its message" >&2; exit 1; }; \
	done
	@echo "macros-fails: both derivatives stopped at their band"

# Time the placed design in each mode, read the congestion and draw the layout
placed-report:
	for mode in func capture shift bist; do \
		SIGNOFF_MODE=$$mode PROJECT_SDC=$(CURDIR)/constraints/courser_chip.sdc RESULTS_DIR=$(FLOW_RESULTS) \
		REPORTS_DIR=$(FLOW_REPORTS) taskset -c $(FLOW_CPUS) $(OPENROAD_EXE) -threads $(FLOW_THREADS) \
		-exit flow/timing_placed.tcl > $(FLOW_REPORTS)/placed_timing_$$mode.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/placed_timing_$$mode.log; exit 1; }; \
		echo "placed-report: $$mode $$(head -2 $(FLOW_REPORTS)/placed_timing_$$mode.rpt | tr '\n' ' ')"; \
	done
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) taskset -c $(FLOW_CPUS) \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/congestion.tcl \
		> $(FLOW_REPORTS)/placed_congestion.log 2>&1 || { tail -20 $(FLOW_REPORTS)/placed_congestion.log; false; }
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_REPORTS)/placed.png PICTURE_VIEW=placed QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW_REPORTS)/placed_picture.log 2>&1 \
		|| { tail -20 $(FLOW_REPORTS)/placed_picture.log; false; }
include flow/route.mk
include flow/scan.mk
include flow/tester.mk
include flow/handoff.mk
include flow/drop.mk
include flow/pinout.mk
include flow/spares.mk
include flow/base_trial.mk
