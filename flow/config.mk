# Courser-CSD flow settings

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME = courser_chip
export DESIGN_NICKNAME = courser_chip
export PLATFORM = ihp-sg13g2

# Netlist and constraints
# The constraints source their neighbours, so the flow reads them through a one-line wrapper
# in the build folder that keeps their own path.
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/courser_chip.v
export SDC_FILE ?= $(WORK_HOME)/courser_chip_flow.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Timing corners
# The slow corner is named first, so placement and repair time against it.
export CORNERS = slow fast

# Die and core
# The width is two pad pitches more than the south side's 25 pads need, because the north pads
# stand 10 um apart for the I/O supply pads' contact spacing and the sensor keeps nine slots.
# The height is one pad pitch more than the west and east pads need, because the synthesized
# cells at 52% need a core of 3.33 mm2 and a 2,400 um die leaves 3.30. The core's width follows
# from the netlist's cell area, which the floorplan's first hook measures, and CORE_AREA below
# is only the largest core that fits.
export DIE_AREA = 0 0 2800 2480
export CORE_AREA = 350.40 351.54 2452.00 2131.92
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_size.tcl
export CORE_WIDTH = 1905.12

# Pad ring
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1

# Routing layers and tracks
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pad_straps.tcl

# Spare cells
# Islands of spare gates, ties and one scan flop stand on a grid of SPARE_PITCH snapped to the free
# rows, and more are added until every free place lies within SPARE_REACH of one. They are placed
# and fixed ahead of global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PITCH = 220
export SPARE_REACH = 150

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export REMOVE_ABC_BUFFERS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl

# Cells
# Pads are kept out of repair, or input pads are taken for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, down to the leaves. CTS_ARGS replaces the
# stock options, so the cluster size of 8 is given there. Each clock gate is a node of the tree
# with a tree of its own below it, and the gated branches are balanced against the ungated ones.
# No distance between tree buffers is set: at 100 um the clk tree grew to 47 levels and 3.6 to
# 4.3 ns of latency, against 13 levels and 1.9 to 2.9 ns without. Timing repair waits for the
# tree step's last hook, which reads the constraints again on the built tree.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -balance_levels -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export SRAM_CLOCK_LEAD = 0.4
# Hold repair keeps 0.15 ns in hand. With 0.1 the scan input of chain 3 missed hold in shift mode
# at the fast corner by 0.029 ns at the sign-off's extraction of the gated layout, and by 0.017 ns
# with 0.15; the hold repair after routing (section below) mends what the routed wires leave short.
export HOLD_SLACK_MARGIN = 0.15

# Setup repair keeps 0.1 ns in hand, because the queue SRAM's read path into the gated prefetch
# register came out 0.033 ns short at sign-off's extraction after repair had met it on the global
# routes.
export SETUP_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_global_repair.tcl
export ROUTE_CAP_MARGIN = 45
export ROUTE_SLEW_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_decap.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export DECAP_GATE_AREA = 7000

# Finishing
# Metal fill is drawn on the merged GDS by the kit's own script, so the flow's fill step is left out.
export USE_FILL = 0
export SEAL_GDS = $(WORK_HOME)/finish/$(FLOW_VARIANT)/sealring.gds

# Hold repair after routing
# The scan inputs' first flops, on the routed wires, lie below the margin that repair kept ahead
# of routing. Delay cells go ahead of every endpoint below ROUTED_HOLD_MARGIN, from the smallest
# of ROUTED_HOLD_CELLS up, at most ROUTED_HOLD_MOST_CELLS to an endpoint; setup keeps
# SETUP_SLACK_MARGIN.
export ROUTED_HOLD_MARGIN = 0.1
export ROUTED_HOLD_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ROUTED_HOLD_MOST_CELLS = 3
