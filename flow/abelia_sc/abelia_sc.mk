# Abelia-SC top: synthesis with the tile as a Liberty cell, floorplan and
# placement, report and picture
#
# Needs tools/tools.mk and flow/scripts/asap7.mk included first.

TOP_RTL = $(sort $(wildcard rtl/top/*.v)) rtl/common/clock_gate.v
TOP_SDC = constraints/abelia_sc.sdc
TOP_BUILD = build/abelia_sc
TOP_THREADS ?= 4

# The tile's views, from its placed or routed layout
TOP_TILE_VIEWS ?= build/road_tile/views
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_SLOW_LIBS = $(KIT_SLOW_LIBS) $(TOP_TILE_VIEWS)/road_tile_slow.lib $(TOP_SRAM_LIB)
TOP_FAST_LIBS = $(KIT_FAST_LIBS) $(TOP_TILE_VIEWS)/road_tile_fast.lib $(TOP_SRAM_LIB)
TOP_MACRO_LEFS = $(TOP_TILE_VIEWS)/road_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/abelia_sc.v
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/abelia_sc/base
TOP_LOGS = $(TOP_BUILD)/flow/logs/asap7/abelia_sc/base
TOP_PLACED = $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_PLACED_DEF = $(TOP_BUILD)/abelia_sc_placed.def

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	TECH_LEF=$(firstword $(KIT_LEFS)) \
	CELL_LEFS="$(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS)) $(TOP_MACRO_LEFS)" \
	TOP_SDC=$(TOP_SDC) TOP_PLACED=$(TOP_PLACED) TOP_PLACED_DEF=$(TOP_PLACED_DEF) \
	TOP_PICTURE=$(TOP_BUILD)/abelia_sc_placed.png

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/abelia_sc/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)/flow) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(KIT_FLOW_DONT_USE)" \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS))

.PHONY: top-synth top-floorplan top-place top-report top-picture

# Synthesis
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synthesis.tcl
	$(call synthesize,abelia_sc,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),$(TOP_SLOW_LIBS),$(KIT_DONT_USE),$(TOP_THREADS))

# Floorplan and placement
# The stock flow takes the netlist and constraints as they stand. Each stage
# runs unconditionally, and each leaves its database in the results folder:
# global placement, repair of slew and load, legal placement, then repair
# of setup.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: top-floorplan
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report top-picture

# Placed timing, utilization and the DEF for sign-off
top-report:
	$(TOP_ENV) $(call run_layout,flow/abelia_sc/place_report.tcl,$(TOP_LOGS)/3_report.log)
	grep -E '^(worst|total|cells|flops|macros|utilization|slvt|supply)' $(TOP_LOGS)/3_report.log

# Picture of the placed top
top-picture:
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/abelia_sc/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
