# Abelia-SC top: synthesis with the tile as a Liberty cell, floorplan,
# placement, clock tree, routing, the final layout and its ECO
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
TOP_CTS = $(TOP_RESULTS)/4_cts.odb
TOP_ROUTED = $(TOP_RESULTS)/5_route.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
TOP_FINAL_DEF = $(TOP_BUILD)/abelia_sc_final.def
TOP_GDS = $(TOP_BUILD)/abelia_sc.gds
TOP_ECO = $(TOP_BUILD)/eco

TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(TOP_SLOW_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" \
	TECH_LEF=$(firstword $(KIT_LEFS)) \
	CELL_LEFS="$(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS)) $(TOP_MACRO_LEFS)" \
	TOP_SDC=$(TOP_SDC) TOP_PLACED=$(TOP_PLACED) TOP_PLACED_DEF=$(TOP_PLACED_DEF) \
	TOP_FINAL_DEF=$(TOP_FINAL_DEF)

# Clock tree
# LVT buffers below the hand-built trunk and tile tree, a balanced register
# tree (no skew on purpose, so repair keeps it), and the slew at the register
# pins near the 60 ps that sign-off allows at TT.
TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_SKEW = 0
TOP_CLOCK_SLEW = 60

# The platform sets its own tracks script over the design's, so the top's
# (tracks.tcl) goes on the command line, as the cells kept out of repair do.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/abelia_sc/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)/flow) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(KIT_FLOW_DONT_USE)" \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
	TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	TOP_TILE_GDS=$(abspath $(TILE_GDS)) \
	MAKE_TRACKS=$(abspath flow/abelia_sc/tracks.tcl) \
	CTS_ARGS="$(call clock_tree_args,$(TOP_CLOCK_BUFFERS),$(TOP_CLOCK_SKEW),$(TOP_CLOCK_SLEW))"

.PHONY: top-synth top-floorplan top-place top-report top-picture top-cts top-clock-report \
	top-route top-final top-final-report top-routed-picture top-eco top-bumps

# Synthesis
top-synth: $(TOP_NETLIST)

# The tile's slow view times the paths through the tiles, so a new tile
# means a new netlist.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synthesis.tcl $(TOP_TILE_VIEWS)/road_tile_slow.lib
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

# The clock tree starts from 3_place.odb, so the repaired placement takes
# that name.
top-place: top-floorplan
	$(TOP_FLOW) do-place do-3_6_place_repair_timing
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-report top-picture

# Placed timing, utilization and the DEF for sign-off
top-report:
	$(TOP_ENV) $(call run_layout,flow/abelia_sc/place_report.tcl,$(TOP_LOGS)/3_report.log)
	grep -E '^(worst|total|cells|flops|macros|utilization|slvt|supply)' $(TOP_LOGS)/3_report.log

# Picture of the placed top
top-picture:
	$(TOP_ENV) PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/abelia_sc_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/abelia_sc/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# Clock tree and repair after it, then insertion and spread at SS and FF
top_clock_report = for corner in slow fast; do \
		$(TOP_ENV) REPORT_CORNER=$$corner REPORT_DB=$(1) $(if $(3),REPORT_SPEF=$(3)) \
			$(call run_layout,flow/abelia_sc/clock_report.tcl,$(TOP_LOGS)/$(2)_clock_$$corner.log) || exit 1; \
		grep -E '^(top registers|SRAM clock|tile |u_tile|clock at|chain hops|streamer|collector|port registers|worst)' \
			$(TOP_LOGS)/$(2)_clock_$$corner.log; \
	done

top-cts:
	$(TOP_FLOW) do-cts
	$(call top_clock_report,$(TOP_CTS),4)

# Global and detailed routing, and filler cells
# The repair after global routing keeps no hold margin. With one, it padded
# every end that met hold narrowly: 1,469 buffers for 13 failing ends at
# 800 ps. Hold is repaired again on extracted wires in the ECO stage.
top-route:
	$(TOP_FLOW) HOLD_SLACK_MARGIN=-0.1 do-route

# Final database, extraction, and the GDS merged with the tile's
top-final:
	$(TOP_FLOW) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_GDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-final-report top-routed-picture

top-final-report:
	$(call top_clock_report,$(TOP_FINAL),6,$(TOP_RESULTS)/6_final.spef)

top-clock-report: top-final-report

# Picture of the routed top
top-routed-picture:
	$(TOP_ENV) PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE=$(TOP_BUILD)/abelia_sc_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/abelia_sc/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1

# Timing ECO on the routed top
# Repair on extracted wires at SS and FF, and reroute only the nets that
# changed and those that the router's report names. The result is a database
# of its own in build/abelia_sc/eco, which the flow then reports and streams
# as its own variant, merged with the tile's GDS; this is the layout that
# sign-off judges and the hand-off views come from. The hold margin sits just
# under zero, so that ends which already meet hold get no more buffers, and
# the inputs' hold is repaired against a mean clock arrival 20 ps earlier than
# this level's own (eco.tcl), since flat timing finds the mean over every flop
# of the block earlier at FF: by 10.7 ps in release 1.1, and by 17 ps once the
# SRAM clocks hung on the register tree's upper nets, where the cluster
# inputs missed hold by 0.5 ps in flat timing with 15. Hold buffers with at least
# TOP_ECO_HOLD_KEEP ps of hold to spare without their own delay are taken
# out first, and setup keeps TOP_ECO_SETUP_MARGIN ps in hand.
TOP_ECO_RESULTS = $(TOP_BUILD)/flow/results/asap7/abelia_sc/eco
TOP_ECO_INPUT_HOLD_MARGIN = 20
TOP_ECO_HOLD_KEEP = 5
TOP_ECO_SETUP_MARGIN = 10
TOP_SIGNED_ODB = $(TOP_ECO_RESULTS)/6_final.odb
TOP_SIGNED_SPEF = $(TOP_ECO_RESULTS)/6_final.spef
TOP_SIGNED_DEF = $(TOP_ECO)/abelia_sc_eco.def
TOP_SIGNED_GDS = $(TOP_ECO)/abelia_sc_eco.gds
top-eco:
	rm -rf $(TOP_ECO) $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO) $(TOP_ECO_RESULTS)
	$(TOP_ENV) ECO_INPUT=$(TOP_FINAL) ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_DIR=$(TOP_ECO) \
		ECO_DRC_REPORT=$(TOP_BUILD)/flow/reports/asap7/abelia_sc/base/5_route_drc.rpt \
		ECO_DONT_USE="$(KIT_FLOW_DONT_USE)" HOLD_SLACK_MARGIN=-0.1 \
		ECO_INPUT_HOLD_MARGIN=$(TOP_ECO_INPUT_HOLD_MARGIN) ECO_HOLD_KEEP=$(TOP_ECO_HOLD_KEEP) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		$(call run_layout,flow/abelia_sc/eco.tcl,$(TOP_ECO)/eco.log)
	grep -E 'worst slack|FLW-095|RSZ-00|violations' $(TOP_ECO)/eco.log | tail -12
	cp $(TOP_ECO)/abelia_sc_eco.odb $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_SIGNED_DEF)
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_SIGNED_GDS)
	$(call top_clock_report,$(TOP_SIGNED_ODB),6_eco,$(TOP_SIGNED_SPEF))
	$(TOP_ENV) PICTURE_DEF=$(TOP_SIGNED_DEF) PICTURE=$(TOP_BUILD)/abelia_sc_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/abelia_sc/picture.tcl > $(TOP_BUILD)/routed_picture.log 2>&1

# Supply bumps as sign-off's power sources, from the final layout's M9 straps
TOP_BUMP_PITCH = 30
TOP_BUMP_PAD = 20
top-bumps:
	$(TOP_ENV) BUMP_DEF=$(TOP_FINAL_DEF) TOP_BUMP_PITCH=$(TOP_BUMP_PITCH) TOP_BUMP_PAD=$(TOP_BUMP_PAD) \
		BUMP_SOURCES=$(TOP_BUILD)/power_sources.toml \
		openroad -exit -no_init flow/abelia_sc/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1
	grep FLW-0961 $(TOP_BUILD)/bumps.log
