# ORFS design configuration of mpi_engine
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mpi_engine
export DESIGN_NICKNAME = mpi_engine

# Sources and views
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
# The flow's SDC reads sign-off's functional constraints and adds what only the flow
# needs (flow/flow.sdc).
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export MPI_FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export MPI_DECISION_SDC = $(FLOW_DIR)/decision.sdc

# The SRAM views are run-time copies from flow.mk with the output load limit in pF.
SRAM = $(WORK_HOME)/views/RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM)_slow_1p08V_125C.lib

# Wire RC of the estimates before routing, fitted to the third pass's routed extraction
# at the slow corner (flow/calibrate_rc.py)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Run
export NUM_CORES = 8
export OR_SEED = 1151

# Synthesis
# The SystemVerilog goes through the slang frontend: Yosys's own parser stops at
# function return statements with size casts.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
export ABC_AREA = 1
# Booth multipliers: 11% fewer logic cells than the default mapping at the
# same placed slack (trial 3), and a shorter ABC run
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline was frozen with the RTL: 53% utilization of the core at the third pass's
# synthesis, aspect 0.5 and a 10 um margin, on the site and row grid.
export DIE_AREA = 0 0 2780.16 1402.38
export CORE_AREA = 10.08 11.34 2770.08 1391.04
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl

# Clock tree
# Leaves of seven sinks, one under the fanout limit, so that a flop added later by a
# metal change still fits on the control register's leaf nets.
export CTS_CLUSTER_SIZE = 7
# Clusters up to 200 um across, four times the default. With 50 um the large gated
# branches had leaves one buffer apart (stage 13 at five and six levels). At 200 um
# stage 13 is even, and the earliest flop of the first pass came 54 ps later.
export CTS_CLUSTER_DIAMETER = 200
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export MPI_SDC = $(FLOW_DIR)/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# Setup repair after the tree keeps 0.34 ns in hand: with flow/layer_rc.tcl the tree
# stage still read the third pass's 20 worst endpoints up to 0.333 ns better than
# sign-off did (run record "Parasitics correlation on the third pass").
export SETUP_SLACK_MARGIN = 0.34
# Setup repair works on the worst tenth of the failing endpoints. On the trial-5
# tree a full repair ran 20 minutes without moving the worst slack, which is set
# by the solver's lane products.
export TNS_END_PERCENT = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# No repair at global route. Setup repair there ran over 20 minutes on the lane
# products without moving the worst slack, and electrical repair after the
# antenna jumpers stops with EST-0104. Hold and electrical repair come after the
# clock tree on placement parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# Finishing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
