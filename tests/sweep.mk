# Courser-CSD reset sweeps on a routed layout

# Layout under test
# The defaults are release 1.3's layout. Name another one by its database, parasitics and netlist,
# and give its results a folder of their own.
RELEASE_1_3_RESULTS := build/flow/results/ihp-sg13g2/courser_chip/base
RELEASE_1_3_NETLIST := build/flow/final/courser_chip.v
SWEEP_DIR ?= build/sweep/release-1.3
SDF_DB ?= $(RELEASE_1_3_RESULTS)/6_final.odb
SDF_SPEF ?= $(SDF_DB:.odb=.spef)
SDF_OUT ?= $(SWEEP_DIR)/courser_chip.sdf
SWEEP_SDF ?= $(SDF_OUT)
SWEEP_NETLIST ?= $(RELEASE_1_3_NETLIST)
SWEEP_CPUS ?= 5-9
SWEEP_PIECES ?= 5
SWEEP_THREADS ?= 4

# Offsets step by 10 ps, which puts about ten points in the narrowest window of failing offsets that
# release 1.3's layout shows.
SWEEP_STEP_NS ?= 0.01

.PHONY: sdf reset-sweep reset-sweep-fails

# Write the delays of the layout at the slow corner
# The slow corner gives the longest delays and so the widest spread of arrivals inside a cycle.
sdf: $(SDF_OUT)

$(SDF_OUT): $(SDF_DB) $(SDF_SPEF) flow/sdf.tcl
	@test -n "$(HANDOFF_LIBS_slow_1p08V_125C)" || { echo "sdf: the slow corner's Liberty files are not named" >&2; false; }
	@mkdir -p $(@D)
	SDF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" SDF_DB=$(SDF_DB) SDF_SPEF=$(SDF_SPEF) SDF_OUT=$@.new \
		taskset -c $(SWEEP_CPUS) $(OPENROAD_EXE) -no_init -threads $(SWEEP_THREADS) -exit flow/sdf.tcl \
		> $(@D)/sdf.log 2>&1 || { tail -20 $(@D)/sdf.log; false; }
	@grep '^sdf:' $(@D)/sdf.log
	mv $@.new $@

# Copy the testbench with the sweep's patch
# The ECO build applies every patch in eco/ to its own copy, which SWEEP_SRC=build/eco/src takes.
SWEEP_COPY := build/sweep/src
SWEEP_SRC ?= $(SWEEP_COPY)
SWEEP_PATCH := eco/05-bench-reset-sweep.patch

$(SWEEP_COPY)/tb/sweep/reset_sweep_tb.sv: $(SWEEP_PATCH) $(wildcard tb/*.sv tb/*.svh tb/models/*) rtl/courser_pkg.sv
	rm -rf $(SWEEP_COPY) && mkdir -p $(SWEEP_COPY)
	cp -r rtl tb $(SWEEP_COPY)/
	patch -p1 -s -N -d $(SWEEP_COPY) < $(SWEEP_PATCH)
	find $(SWEEP_COPY) -name '*.orig' -delete

# List the kit's cell models, the project's pad and SRAM models, the netlist and the bench
SWEEP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

$(SWEEP_DIR)/files.f: $(SWEEP_NETLIST) $(SWEEP_SRC)/tb/sweep/reset_sweep_tb.sv
	@mkdir -p $(@D)
	{ echo "+incdir+$(SWEEP_SRC)"; echo "+incdir+$(SWEEP_SRC)/tb"; \
		ls $(SWEEP_CELLS)/sg13g2_udp.v $(SWEEP_CELLS)/sg13g2_stdcell.v $(SWEEP_SRC)/tb/models/RM_*.sv \
			$(SWEEP_SRC)/tb/models/sram_model.sv $(SWEEP_SRC)/tb/models/sg13g2_IOPad*.sv; \
		echo $(SWEEP_NETLIST); \
		printf '$(SWEEP_SRC)/%s\n' rtl/courser_pkg.sv tb/courser_tb_pkg.sv tb/sample_host.sv \
			tb/report_monitor.sv tb/jtag_host.sv tb/sweep/reset_sweep_tb.sv; } > $@.new
	mv $@.new $@

# Take the table SRAM's setup and hold windows from the SDF
$(SWEEP_DIR)/windows.txt: $(SWEEP_SDF) scripts/sdf_windows.py
	python3 scripts/sdf_windows.py $(SWEEP_SDF) 'u_core\.u_table\.u_sram\.u_macro' A_CLK \
		A_ADDR=address A_WEN=write_enable A_MEN=memory_enable > $@.new
	mv $@.new $@

# Sweep smp_rst_n through a register write and rst_n through a table write
# Each sweep runs in SWEEP_PIECES simulations side by side, and the target fails if either sweep
# has a failing point or a piece that did not finish.
SWEEP_RUN = python3 scripts/reset_sweep.py --pieces $(SWEEP_PIECES) --dir $(SWEEP_DIR) \
	--summary $(SWEEP_DIR)/summary.txt \
	--simulate "taskset -c $(SWEEP_CPUS) $(call sim_timed_run,$(SWEEP_DIR)/files.f,reset_sweep_tb,$(SWEEP_SDF))" \
	--annotated "$(sim_timed_annotated)"

reset-sweep: $(SWEEP_DIR)/files.f $(SWEEP_SDF) $(SWEEP_DIR)/windows.txt scripts/reset_sweep.py
	@rm -f $(SWEEP_DIR)/summary.txt
	@echo "reset-sweep: $(SWEEP_NETLIST) with $(SWEEP_SDF), steps of $(SWEEP_STEP_NS) ns"
	@status=0; \
	$(SWEEP_RUN) --sweep link -- +step_ns=$(SWEEP_STEP_NS) || status=1; \
	$(SWEEP_RUN) --sweep table -- +step_ns=$(SWEEP_STEP_NS) $$(cat $(SWEEP_DIR)/windows.txt) || status=1; \
	grep -v '^ ' $(SWEEP_DIR)/summary.txt; \
	exit $$status

# Show both sweeps failing on release 1.3's layout
# Each sweep must finish in every piece without a bench error and find failing points.
RELEASE_1_3_SWEEP := build/sweep/release-1.3

reset-sweep-fails:
	if $(MAKE) --no-print-directory reset-sweep SWEEP_DIR=$(RELEASE_1_3_SWEEP) \
		SDF_DB=$(RELEASE_1_3_RESULTS)/6_final.odb SDF_SPEF=$(RELEASE_1_3_RESULTS)/6_final.spef \
		SDF_OUT=$(RELEASE_1_3_SWEEP)/courser_chip.sdf SWEEP_SDF=$(RELEASE_1_3_SWEEP)/courser_chip.sdf \
		SWEEP_NETLIST=$(RELEASE_1_3_NETLIST); then \
		echo "reset-sweep-fails: both sweeps passed on release 1.3's layout" >&2; false; fi
	@for sweep in link table; do \
		grep -q "^$$sweep: [0-9]* points, [1-9][0-9]* failing, 0 bench errors, $(SWEEP_PIECES) of $(SWEEP_PIECES) pieces" \
			$(RELEASE_1_3_SWEEP)/summary.txt \
			|| { echo "reset-sweep-fails: the $$sweep sweep did not fail cleanly on release 1.3's layout" >&2; exit 1; }; \
	done
	@echo "reset-sweep-fails: both sweeps fail on release 1.3's layout"
