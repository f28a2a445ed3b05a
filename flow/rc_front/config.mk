# Front-end partition

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export LEVEL_DIR
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = rc_front
MACRO_NAMES = fakeram7_64x28 fakeram7_64x256

include $(PROJECT_DIR)/flow/lib/partition.mk

# Outline
export DIE_AREA = 0 0 88.56 95.58
export CORE_AREA = 1.08 1.08 87.48 94.50

# Give the frame table's clock leaves that span an SRAM a buffer on each side
export CLOCK_SPLIT_ACROSS_MACROS = 1

# Scan
export SCAN_CHAINS = 12
export SCAN_COLUMN_UM = 12

# The ECO delays the clock of early registers that miss setup, where their
# own paths leave room (flow/lib/eco_useful_skew.tcl), as in the bank: the
# front end's fourth round in the third rebuild missed only setup, -3.3 ps
# from req_valid into u_split.req_ready at SS.
export ECO_USEFUL_SKEW = 1
