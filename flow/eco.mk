# Courser-CSD metal-only fix on the routed layout of release 1.3

# The fix starts from the final database of the base variant, as make rebuilds it, and works in a
# variant of its own, so that release 1.3's results stay as they are.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/courser_chip/$(ECO_VARIANT)
ECO_START := $(FLOW_WORK)/results/ihp-sg13g2/courser_chip/base
ECO_START_DEF := $(FLOW_WORK)/final/courser_chip.def
ECO_START_NETLIST := $(FLOW_WORK)/final/courser_chip.v
ECO_CUT_DIR := $(ECO_DIR)/cut
ECO_FINAL := $(ECO_DIR)/final

# New registers of the patched RTL and the spare flip-flops that take them, beside the core reset
ECO_SPARE_FLOPS := u_core.u_table_reset.u_stage0=spare_x3y3_dff_0 \
	u_core.u_table_reset.u_stage1=spare_x3y4_dff_0

ECO_MAKE = taskset -c $(ROUTE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ROUTE_THREADS) \
	ECO_CONNECTIONS=$(CURDIR)/$(ECO_CUT_DIR)/connections.txt

.PHONY: eco eco-cut eco-metal

# Find the fewest nets of the layout's netlist whose new drivers give the patched function
$(ECO_CUT_DIR)/inputs.sha256: $(ECO_NETLIST) $(ECO_START_NETLIST) scripts/metal_cut.py
	$(call stamp,$(ECO_SPARE_FLOPS))

$(ECO_CUT_DIR)/courser_chip.v: $(ECO_CUT_DIR)/inputs.sha256
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/metal_cut.py $(CUT_VIEWS) --layout $(ECO_START_NETLIST) --patched $(ECO_NETLIST) \
		--spare-flop $(ECO_SPARE_FLOPS) --out $(@D) > $(@D)/cut.log 2>&1 \
		|| { tail -20 $(@D)/cut.log; false; }
	@cat $(@D)/cut.txt

# Map the cut's cells onto spares near their pins and list every pin that moves
$(ECO_CUT_DIR)/connections.txt: $(ECO_CUT_DIR)/courser_chip.v $(ECO_START_DEF) $(SPARE_MAP) scripts/eco_spares.py
	python3 scripts/eco_spares.py --layout $(ECO_START_NETLIST) --cut $< --def $(ECO_START_DEF) \
		--map $(SPARE_MAP) --out $(@D) > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; false; }
	@grep -v ' takes ' $(@D)/spares.log

eco-cut: $(ECO_CUT_DIR)/connections.txt

# Take over release 1.3's final database
$(ECO_RESULTS)/7_0_start.odb: $(ECO_START)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_START)/6_final.odb $@
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/7_0_start.sdc
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START)/1_2_yosys.v $(ECO_START)/1_2_yosys.sdc $(@D)/

# Connect the spares and route the touched nets, with every cell in its place
$(ECO_RESULTS)/7_1_metal.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_CUT_DIR)/connections.txt flow/eco_metal.tcl
	rm -f $@
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=7_1_metal > /dev/null
	@test -f $@
	@grep -h '^eco_metal:' $(ECO_LOGS)/7_1_metal.log | grep -v 'new net'

eco-metal: $(ECO_RESULTS)/7_1_metal.odb

# Write the fix's final views and its GDS with seal ring and fill
ECO_FINAL_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
	FINAL_DB=$(ECO_RESULTS)/7_1_metal.odb FINAL_DIR=$(CURDIR)/$(ECO_FINAL)

eco: $(ECO_RESULTS)/7_1_metal.odb
	$(ECO_FINAL_MAKE) route $(CURDIR)/$(ECO_FINAL)/courser_chip.gds
	@echo "eco: $(ECO_FINAL)/courser_chip.def and .gds written"
