# Abelia-SC top level on ASAP7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = abelia_sc
export DESIGN_NICKNAME = abelia_sc
export PLATFORM = asap7

# Netlist and constraints
# The top is synthesized with the tile and the SRAM as Liberty cells.
export TOP_NETLIST ?= $(PROJECT_DIR)/build/abelia_sc/synth/abelia_sc.v
export VERILOG_FILES = $(TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/abelia_sc.sdc

# Macros
export TOP_TILE_VIEWS ?= $(PROJECT_DIR)/build/road_tile/views
export ADDITIONAL_LEFS = $(TOP_TILE_VIEWS)/road_tile.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Libraries
# LVT first, as in the tile, so flops, ties and taps are LVT. The SRAM has a
# typical view only, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/road_tile_slow.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/road_tile_fast.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan
# Two rows of eight tiles with 10 um channels and a central channel of 10 um,
# the column of logic and SRAMs at the west edge, and the margin at the east
# edge through which tile 7 reaches tile 8. The column holds two stacks of four
# SRAMs 8 um apart and about 53 um of rows, in which the top's placed cells
# (about 5,500 um2) come to half density. outline.tcl turns these and the
# tile's size into the die, and macros.tcl places the macros by the same rules.
export TOP_EDGE = 2.16
export TOP_COLUMN = 80
export TOP_SRAM_CHANNEL = 8
export TOP_CHANNEL = 10
export TOP_CENTRAL_CHANNEL = 10
export TOP_EAST_MARGIN = 14
TOP_OUTLINE := $(shell TOP_EDGE=$(TOP_EDGE) TOP_COLUMN=$(TOP_COLUMN) TOP_CHANNEL=$(TOP_CHANNEL) \
	TOP_CENTRAL_CHANNEL=$(TOP_CENTRAL_CHANNEL) TOP_EAST_MARGIN=$(TOP_EAST_MARGIN) \
	tclsh $(TOP_FLOW_DIR)/outline.tcl $(TOP_TILE_VIEWS)/road_tile.lef)
export DIE_AREA = $(wordlist 2,5,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 7,10,$(TOP_OUTLINE))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# Scan
# The tiles' chains are joined in pairs in the RTL as chains 0 to 31. The top's
# own flops are stitched after global placement as chains 32 to 39, about
# 1,150 flops each.
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 32
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scripts/scan_restitch.tcl

# Repair after placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl

# Clock tree
# clock_tree.tcl builds the trunk and the tiles' H-tree and leaves the
# register tree to the builder, whose options stand in abelia_sc.mk. Nets of
# the tree that reach no register or macro clock pin, the trunk among them,
# are routed on M6 and M7. Repair waits until the constraints have been read
# again with the tree in place (post_cts.tcl). The flow unsets SDC_FILE before
# this stage, so the constraints travel under a name of their own.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Levels of the register tree between an SRAM's clock and the leaf buffers
# (post_cts.tcl)
export TOP_SRAM_CLOCK_LEAD = 2
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)
export MIN_CLK_ROUTING_LAYER = M6

# Repair
# Repair after the tree keeps a few ps of hold in hand at FF. The SRAMs'
# 50 ps of hold comes from their clock plan (post_cts.tcl).
export HOLD_SLACK_MARGIN = 5

# Final
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis, so final.tcl sets them first. The tile's GDS is merged in, and
# the SRAM model has no layout, so the merge lets it stand empty.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
export TOP_TILE_GDS ?= $(PROJECT_DIR)/build/road_tile/road_tile.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile_64x64
