# Elvas-RC top level

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export LEVEL_DIR
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = elvas_rc
export DESIGN_NICKNAME = elvas_rc

# Sources
# The partitions are black boxes here. They are synthesized and placed in
# their own runs, so their RTL stays out of this synthesis and the top reads
# their ports from the views in VIEW_DIR.
PARTITION_RTL = %/rc_bank.sv %/rc_bank_%.sv %/rc_front.sv %/rc_front_%.sv %/rc_sram_%.sv %/rc_bist_collar.sv
DESIGN_FILES = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(sys.argv[2], f) for f in d["files"]))' $(PROJECT_DIR)/design.json $(PROJECT_DIR))
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rc_bank rc_front
export SDC_FILE ?= $(firstword $(wildcard $(LEVEL_DIR)/flow.sdc) $(LEVEL_DIR)/func.sdc)
export LEVEL_SDC = $(SDC_FILE)

# Partition views
export VIEW_DIR ?= $(PROJECT_DIR)/build/elvas_rc/views
PARTITIONS = rc_bank rc_front
export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(VIEW_DIR)/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,$(PARTITIONS),$(VIEW_DIR)/$(p)_slow.lib)

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for the back end
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(VIEW_DIR)/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach p,$(PARTITIONS),$(VIEW_DIR)/$(p)_fast.lib)

# Outline
# The die is the bounding box of the L. The core is the L itself, so rows
# stop at the notch, and the floorplan blocks the notch for routing.
export DIE_AREA = 0 0 664.308 0 664.308 384.48 0 384.48
export CORE_AREA = 1.08 1.08 331.074 1.08 331.074 193.32 663.228 193.32 663.228 383.4 1.08 383.4
export SPINE_HEIGHT_UM = 71.01
export CHANNEL_UM = 10.8
export TOP_STRIP_UM = 5.4

# Floorplan
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
# Rows keep 1.35 um from the partitions' top and bottom edges, since pdngen
# stops the M5 straps up to 1.06 um short of them, and a rail in between
# has no via to the grid.
export MACRO_ROWS_HALO_Y = 1.35

# Top cells held in the hub and the test region, and moved into the spine,
# as instance name patterns of their registers
export HUB_CELLS = u_gather*
export TEST_CELLS = u_reg_port* u_reg_core* u_bist_ctrl*
export SPINE_CELLS = u_fill_bcast*

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# Gate cloning copied clock gates, whose clones then drove their registers
# without a tree.
export SKIP_GATE_CLONING = 1

# Scan
# The top's own chains follow the partitions' and the two reset
# synchronizers' chains, from scan_in[126]: one on reg_clk, the rest on clk.
export SCAN_CHAINS = 61
export SCAN_FIRST_CHAIN = 126
export SCAN_DOMAINS = reg_clk 1 clk 60
export SCAN_COLUMN_UM = 12
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/scan_stitch.tcl

# Clock tree
# The partitions get branches of their own from the clock port, each leading
# the top's registers by the partition's insertion delay (clock_post.tcl).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_post.tcl

# Routing and final stages
# The stock repair after global routing is replaced by the level's own,
# whose hold pass is bounded: on the first routed top the stock one did not
# converge (1,540 rounds, stuck at -15 ps over the gather's inputs).
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rc_bank/results/asap7/rc_bank/$(BANK_VARIANT)/6_final.gds \
  $(PROJECT_DIR)/build/rc_front/results/asap7/rc_front/$(FRONT_VARIANT)/6_final.gds
# The partitions' final databases are their timing ECO variants, the ones
# that their sign-off runs and the top's (signoff/elvas_rc.toml) read
BANK_VARIANT ?= eco
FRONT_VARIANT ?= eco
# The SRAM views have no layout, so the GDS leaves them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*|DFFHQN[VH][24].*

export SKIP_REPORT_METRICS = 1

# The ECO leaves the port registers' clocks as the tree built them
# In the fifth rebuild (runs/rebuild-5.rst) sign-off's timing of the routed
# top passed port skew and clock-pin slew, and the ECO's port-clock step
# then gave 18 buffers to registers with no leaf within reach. Their routed
# nets were long: eco_port_clkbuf_3 took 105.7 ps at FF to its 22
# registers, hold fell to -69.1 ps at FF in the fill broadcast's scan
# paths, port skew rose to 107.2 ps at SS (u_fill_bcast.fill_err) and
# clock-pin slew to 174.1 ps at TT.
export ECO_PORT_CLOCKS = 0
