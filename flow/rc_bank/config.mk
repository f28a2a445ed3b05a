# Bank partition

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export LEVEL_DIR
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = rc_bank
MACRO_NAMES = fakeram7_64x28 fakeram_256x128

include $(PROJECT_DIR)/flow/lib/partition.mk

# Outline
export DIE_AREA = 0 0 180.36 114.75
export CORE_AREA = 1.08 1.08 179.28 113.67

# Repair setup with 15 ps to spare
# The wait queue's head select into the response register lost about 50 ps
# between the tree and sign-off's extracted parasitics.
export SETUP_SLACK_MARGIN = 15

# Scan
export SCAN_CHAINS = 28
export SCAN_COLUMN_UM = 12

# Repair hold with 15 ps to spare
# With 10 ps, two input paths from write_data missed hold at FF by 15.6 ps
# after routing. With 25 ps, three delay cells on a scan input into a gated
# chain head left setup no room (the ECO repairs the rest of hold on
# sign-off's parasitics).
export HOLD_SLACK_MARGIN = 15

# The ECO leaves the port registers' clocks as the tree built them
# Sign-off read the routed bank's port skew within its 50 ps limit, while
# the ECO's own count of port registers put their mean at 426.1 ps against
# sign-off's 397 ps, and moved 108 registers to other leaves; sign-off then
# read 50.5 ps.
export ECO_PORT_CLOCKS = 0

# The ECO brings the port registers within the port skew limit, gated ones
# too (flow/lib/eco_port_skew.tcl): the ninth rebuild's routed bank read
# 69.0 ps at SS, one gated response register reached through two wire
# buffers 95 um from its leaf at the late end and 58 request and fill
# input registers on the leaves by the lower right corner at the early
# end, where the step above, which leaves gated registers alone, finds no
# later leaf. On that database with its sign-off parasitics the step moves
# two late registers to a leaf behind their own clock gate and gives the
# early port registers of 28 leaves a clock buffer each; their paths keep
# at least 66.5 ps of setup at SS before the buffer's delay.
export ECO_PORT_SKEW = 1

# The ECO delays the clock of early registers that miss setup, where their
# own paths leave room (flow/lib/eco_useful_skew.tcl): the last misses were
# lk_set inputs into u_fill_table, whose registers take their clock before
# the mean. On bank-eco-9's database with its sign-off parasitics the step
# gave three leaves a buffer each and took u_fill_table.pending_ways[3]
# from -6.7 to +5.4 ps in the ECO's own timing.
export ECO_USEFUL_SKEW = 1

# An SRAM input below the ECO's SRAM hold margin takes a delay cell where
# its setup slack is at least 65 ps, not 100 as at registers: the 30 ps that
# the plan asks of the paths through SRAM pins at SS plus one HB1xp67 (25 to
# 35 ps at SS in its Liberty). The fifth rebuild's second round left
# u_tag3's addr_in[0] out at 70 ps (setup 67.6 ps, hold +10.9 ps in the
# ECO), and sign-off then read hold -0.1 ps in func and -2.1 ps in shift
# there (runs/rebuild-5.rst).
export ECO_SRAM_SETUP_FLOOR = 65
