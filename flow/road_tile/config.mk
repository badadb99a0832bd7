# Road tile on ASAP7

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_FLOW_DIR)/../..)
TILE_BUILD_DIR ?= $(PROJECT_DIR)/build/road_tile

export DESIGN_NAME = road_tile
export DESIGN_NICKNAME = road_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_BUILD_DIR)/synth/road_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/road_tile.sdc

# Libraries
# LVT comes first, so flops, ties, taps and fill are LVT. Both corners are
# loaded so that repair sees setup at SS and hold at FF.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# The core holds the scan netlist, 1,630 um2, at 58%: 615 sites by 314 rows,
# 33.21 x 84.78 um. A margin of 0.54 um keeps the rails and straps inside the
# die, which is 34.29 x 85.86 um (1:2.5) with the long edges west and east.
export DIE_AREA = 0 0 34.29 85.86
export CORE_AREA = 0.54 0.54 33.75 85.32
export MAX_ROUTING_LAYER = M5
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# Power grid
# A VSS and VDD strap pair every 5.4 um. The offset is the first strap's
# centre from the core's west edge, chosen so that the die's middle falls
# halfway between two pairs, where clk sits.
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export TILE_STRAP_WIDTH = 0.216
export TILE_STRAP_SPACING = 0.072
export TILE_STRAP_PITCH = 5.4
export TILE_STRAP_OFFSET = 2.961

# Placement
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.08
export SCAN_CHAINS = 4
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scripts/scan_restitch.tcl

# Clock tree
# The tree's options stand in road_tile.mk. Repair waits until the constraints
# have been read again with the tree in place (post_cts.tcl), because the port
# budgets follow the mean clock arrival. The flow unsets SDC_FILE before this
# stage, so the constraints travel under a name of their own.
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export TILE_SDC_FILE = $(SDC_FILE)

# Repair
# The repair after the clock tree keeps a little hold slack at FF, since hold
# inside a tile reads a few ps worse in flat timing across the top than in the
# tile alone. The repair after global routing keeps none (road_tile.mk).
export HOLD_SLACK_MARGIN = 5
