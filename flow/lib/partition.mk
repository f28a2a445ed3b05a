# Partition flow settings

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources
DESIGN_JSON ?= $(PROJECT_DIR)/designs/$(DESIGN_NAME).json
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(DESIGN_JSON) $(PROJECT_DIR))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export LEVEL_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Macros
MACRO_NAMES ?=
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for the back end
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lib/scan_swap.tcl

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/place_post.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# Repair slew to 85% of the limit
# The estimated wires miss the detours of routed nets with about 100 loads,
# which then broke the 0.32 ns limit after routing.
export SLEW_MARGIN = 15

# Clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export CLOCK_SPLIT_SLEW_PS = 65 130
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lib/clock_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lib/clock_post.tcl

# Routing and final stages
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lib/route_pre.tcl
# The SRAM views have no layout, so the GDS leaves them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*|DFFHQN[VH][24].*

export SKIP_REPORT_METRICS = 1
