# Courser-CSD functional ECO on the routed layout of release 1.1

# The ECO starts from the hold-repaired database of the base variant, as make rebuilds it, and
# works in a variant of its own, so that release 1.1's results stay as they are.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/courser_chip/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/courser_chip/$(ECO_VARIANT)
ECO_START := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/base
ECO_CUT_DIR := $(ECO_DIR)/cut
ECO_FINAL := $(ECO_DIR)/final
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_STD_LIB := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_FIXED_LIBS := $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
	$(ECO_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

ECO_MAKE = taskset -c $(ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ROUTE_THREADS) \
	ECO_PATCH=$(CURDIR)/$(ECO_CUT_DIR)/patch.txt ECO_CHANGES=$(CURDIR)/$(ECO_CUT_DIR)/changes.txt

.PHONY: eco eco-cut eco-route eco-repair

# Find the cut and copy its logic from the patched netlist
# The cut is every register input, macro input and clock gate enable whose function differs
# between release 1.1's netlist and the patched one. Gates of the cut's logic that release 1.1's
# layout already holds, with the same function, are reused rather than copied. The stamps hash the netlists and the patch,
# so a new synthesis that writes the same netlist leaves the layout's stages alone.
ECO_START_DEF := $(FLOW_WORK)/final/courser_chip.def
ECO_START_NETLIST := $(FLOW_WORK)/final/courser_chip.v

$(ECO_CUT_DIR)/inputs.sha256: $(NETLIST) $(ECO_NETLIST) $(ECO_START_DEF) $(ECO_START_NETLIST) flow/eco_cut.py
	$(call stamp,)

$(ECO_CUT_DIR)/patch.txt: $(ECO_CUT_DIR)/inputs.sha256
	@mkdir -p $(@D)
	python3 flow/eco_cut.py --liberty $(ECO_STD_LIB) --fixed $(ECO_FIXED_LIBS) --old $(NETLIST) \
		--new $(ECO_NETLIST) --layout $(ECO_START_DEF) --layout-netlist $(ECO_START_NETLIST) --out $(@D) \
		> $(@D)/cut.log 2>&1 \
		|| { tail -5 $(@D)/cut.log; false; }
	@cat $(@D)/cut.txt

$(ECO_CUT_DIR)/patch.sha256: $(ECO_CUT_DIR)/patch.txt
	$(call stamp,)

eco-cut: $(ECO_CUT_DIR)/patch.txt

# Take over release 1.1's routed database
$(ECO_RESULTS)/7_0_start.odb: $(ECO_START)/5_4_hold.odb
	@mkdir -p $(@D)
	cp $(ECO_START)/5_4_hold.odb $@
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/7_0_start.sdc
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START)/1_2_yosys.v $(ECO_START)/1_2_yosys.sdc $(@D)/

# Apply the patch and remove the gates left without a load
$(ECO_RESULTS)/7_1_patch.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_CUT_DIR)/patch.sha256 flow/eco_patch.tcl
	rm -f $@
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=7_1_patch > /dev/null
	@test -f $@
	@grep -h '^eco_patch:' $(ECO_LOGS)/7_1_patch.log | grep -v ' from '

# Place the new cells with every start cell locked, and route what changed
$(ECO_RESULTS)/7_2_route.odb: $(ECO_RESULTS)/7_1_patch.odb flow/eco_route.tcl flow/route_lib.tcl
	rm -f $@
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_2_route > /dev/null
	@test -f $@
	@grep -h '^eco_route:' $(ECO_LOGS)/7_2_route.log

eco-route: $(ECO_RESULTS)/7_2_route.odb

# Repair hold where the change reaches, on the extracted wires
$(ECO_RESULTS)/7_3_repair.odb: $(ECO_RESULTS)/7_2_route.odb flow/eco_repair.tcl flow/route_lib.tcl \
		$(ROUTE_STAMPS)/routed_hold.sha256
	rm -f $@
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=7_3_repair > /dev/null
	@test -f $@
	@grep -h '^eco_repair:' $(ECO_LOGS)/7_3_repair.log

eco-repair: $(ECO_RESULTS)/7_3_repair.odb

# Write the ECO's final views and its GDS with seal ring and fill
# The base variant's rules serve, with the variant, its last database and the final folder set to
# the ECO's.
ECO_FINAL_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
	FINAL_DB=$(ECO_RESULTS)/7_3_repair.odb FINAL_DIR=$(CURDIR)/$(ECO_FINAL)

eco: $(ECO_RESULTS)/7_3_repair.odb
	$(ECO_FINAL_MAKE) route $(CURDIR)/$(ECO_FINAL)/courser_chip.gds
	@echo "eco: $(ECO_FINAL)/courser_chip.def and .gds written"
