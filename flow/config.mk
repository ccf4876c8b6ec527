# Stock flow settings for bch_decoder on IHP SG13G2

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= build/flow
FLOW_SDC ?= constraints/flow.sdc
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = bch_decoder
export DESIGN_NICKNAME = bch_decoder
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export VERILOG_FILES = $(FLOW_ROOT)/$(FLOW_BUILD)/synth/bch_decoder.v
export SYNTH_NETLIST_FILES = $(FLOW_ROOT)/$(FLOW_BUILD)/synth/bch_decoder.v
export SDC_FILE = $(abspath $(FLOW_ROOT)/$(FLOW_SDC))

# SRAM views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Floorplan
# The outline was derived from the netlist by flow/floorplan.tcl and frozen with
# the RTL in flow/outline.mk. The floorplan stage copies it into the build.
-include $(FLOW_ROOT)/$(FLOW_BUILD)/floorplan/outline.mk
export MAKE_TRACKS = $(FLOW_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS_REPORT = $(FLOW_ROOT)/$(FLOW_BUILD)/orfs/reports/ihp-sg13g2/bch_decoder/base/scan_chains.rpt

# Clock tree
# Leaves of at most 8 sinks, since the kit's fanout limit of 8 binds clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
export CLOCK_REPORT_TCL = $(FLOW_ROOT)/flow/clock_report.tcl

# Repair after the tree
# The stock repair in the tree step would run before the port budgets follow the tree, so
# post_cts.tcl reads the constraints again and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_PATH = $(abspath $(FLOW_ROOT)/$(FLOW_SDC))
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_gate.tcl
export ROUTE_SETUP_LIMIT = -0.1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Finishing
# Decap cells are left out because they break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export NUM_CORES ?= 8
