# Road tile: synthesis, floorplan and placement, views and equivalence
#
# Needs tools/tools.mk and flow/scripts/asap7.mk included first.

TILE_RTL = $(sort $(wildcard rtl/tile/*.v)) rtl/common/clock_gate.v
TILE_SDC = constraints/road_tile.sdc
TILE_BUILD = build/road_tile
TILE_THREADS ?= 8

TILE_SYNTH = $(TILE_BUILD)/synth
TILE_NETLIST = $(TILE_SYNTH)/road_tile.v
TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/road_tile/base
TILE_LOGS = $(TILE_BUILD)/flow/logs/asap7/road_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TILE_CTS = $(TILE_RESULTS)/4_cts.odb
TILE_ROUTED = $(TILE_RESULTS)/5_route.odb
TILE_FINAL = $(TILE_RESULTS)/6_final.odb
TILE_FINAL_DEF = $(TILE_BUILD)/road_tile_final.def
TILE_GDS = $(TILE_BUILD)/road_tile.gds
TILE_PLACED_DEF = $(TILE_BUILD)/road_tile_placed.def
TILE_PLACED_NETLIST = $(TILE_BUILD)/road_tile_placed.v
TILE_VIEWS = $(TILE_BUILD)/views
TILE_SETTINGS = flow/road_tile/config.mk flow/road_tile/pins.tcl flow/road_tile/pdn.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl

TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(KIT_SLOW_LIBS)" FAST_LIBS="$(KIT_FAST_LIBS)" TYPICAL_LIBS="$(KIT_TYPICAL_LIBS)" \
	TECH_LEF=$(firstword $(KIT_LEFS)) CELL_LEFS="$(wordlist 2,$(words $(KIT_LEFS)),$(KIT_LEFS))" \
	TILE_SDC=$(TILE_SDC) TILE_PLACED=$(TILE_PLACED) TILE_PLACED_DEF=$(TILE_PLACED_DEF) \
	TILE_PLACED_NETLIST=$(TILE_PLACED_NETLIST) TILE_VIEWS=$(TILE_VIEWS) \
	TILE_FINAL=$(TILE_FINAL) TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	TILE_PICTURE=$(TILE_BUILD)/road_tile_placed.png

# Clock tree
# LVT buffers and the skew held to the tile's share of the budget. The slew at
# the register pins is bounded at SS, which keeps it well inside sign-off's
# 60 ps at TT.
TILE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TILE_CLOCK_SKEW = 30
TILE_CLOCK_SLEW = 60

# The stock flow takes the netlist and constraints as they stand, with no
# synthesis of its own.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/road_tile/config.mk) \
	WORK_HOME=$(abspath $(TILE_BUILD)/flow) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS="$(KIT_FLOW_DONT_USE)" \
	CTS_ARGS="$(call clock_tree_args,$(TILE_CLOCK_BUFFERS),$(TILE_CLOCK_SKEW),$(TILE_CLOCK_SLEW))" \
	-o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-clock-report tile-route tile-final tile-eco \
	tile-views tile-picture tile-routed-picture tile-equivalence

# Synthesis
tile-synth: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) $(TOOLS_DIR)/synthesis.tcl
	$(call synthesize,road_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH),$(KIT_SLOW_LIBS),$(KIT_DONT_USE),$(TILE_THREADS))

# Flow input
# The flow's own dependencies can't see a new netlist behind -o, so a new
# netlist or setting starts it afresh.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_SDC) $(TILE_SETTINGS)
	rm -rf $(TILE_BUILD)/flow
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

# Floorplan and placement
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) floorplan

tile-place: $(TILE_PLACED_DEF)

$(TILE_PLACED_DEF): $(TILE_RESULTS)/1_2_yosys.v flow/road_tile/place_report.tcl
	$(TILE_FLOW) place
	$(TILE_ENV) $(call run_layout,flow/road_tile/place_report.tcl,$(TILE_LOGS)/3_report.log)
	grep -E '^(worst|total|cells|slvt|utilization)' $(TILE_LOGS)/3_report.log

# Insertion, spread and port registers against the mean, at SS and FF
tile_clock_report = for corner in slow fast; do \
		$(TILE_ENV) REPORT_CORNER=$$corner REPORT_DB=$(1) $(if $(3),REPORT_SPEF=$(3)) \
			$(call run_layout,flow/road_tile/clock_report.tcl,$(TILE_LOGS)/$(2)_clock_$$corner.log) || exit 1; \
		grep -E '^(clock at|port registers|worst)' $(TILE_LOGS)/$(2)_clock_$$corner.log; \
	done

# Clock tree, routing and the final layout
# The flow's own dependencies can't see a changed hook, so each stage clears
# its results and those after it first.
tile-cts: $(TILE_CTS)

$(TILE_CTS): $(TILE_PLACED_DEF) flow/road_tile/clock_tree.tcl flow/road_tile/post_cts.tcl flow/scripts/scan_restitch.tcl flow/road_tile/clock_report.tcl
	rm -f $(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_FLOW) cts
	$(call tile_clock_report,$(TILE_CTS),4)

tile-clock-report: $(TILE_GDS)
	$(call tile_clock_report,$(TILE_FINAL),6,$(TILE_RESULTS)/6_final.spef)

tile-route: $(TILE_ROUTED)

# The repair after global routing keeps no hold margin. With the chain
# outputs' budget and a 5 ps margin it put 147 hold buffers behind outputs
# that met the budget already.
$(TILE_ROUTED): $(TILE_CTS)
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_FLOW) HOLD_SLACK_MARGIN=-0.1 route

tile-final: $(TILE_GDS)

$(TILE_GDS): $(TILE_ROUTED)
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_FLOW) finish
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL_DEF)
	cp $(TILE_RESULTS)/6_final.gds $(TILE_GDS)

# Timing ECO on the routed tile
# Repair on extracted wires at SS and FF, and reroute only the nets that
# changed. The result is a database of its own in build/road_tile/eco.
TILE_ECO = $(TILE_BUILD)/eco
tile-eco: $(TILE_GDS) flow/road_tile/eco.tcl
	mkdir -p $(TILE_ECO)
	$(TILE_ENV) ECO_INPUT=$(TILE_FINAL) ECO_SPEF=$(TILE_RESULTS)/6_final.spef ECO_DIR=$(TILE_ECO) \
		ECO_DONT_USE="$(KIT_FLOW_DONT_USE)" \
		$(call run_layout,flow/road_tile/eco.tcl,$(TILE_ECO)/eco.log)
	grep -E 'worst slack|FLW-092|violations =' $(TILE_ECO)/eco.log | tail -8

# Views for the top
# One corner a session, from constraints without the driving cell.
tile-views: $(TILE_GDS) flow/road_tile/views.tcl
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
		$(TILE_ENV) NO_DRIVING_CELL=1 VIEW_CORNER=$$corner \
			$(call run_layout,flow/road_tile/views.tcl,$(TILE_VIEWS)/$$corner.log) || exit 1; \
	done

# Picture of the placed tile
tile-picture: $(TILE_PLACED_DEF)
	$(TILE_ENV) QT_QPA_PLATFORM=offscreen openroad -exit flow/road_tile/picture.tcl > $(TILE_BUILD)/picture.log 2>&1

# Picture of the routed tile
tile-routed-picture: $(TILE_FINAL_DEF)
	$(TILE_ENV) PICTURE_DEF=$(TILE_FINAL_DEF) TILE_PICTURE=$(TILE_BUILD)/road_tile_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/road_tile/picture.tcl > $(TILE_BUILD)/routed_picture.log 2>&1

# Equivalence of the placed netlist with the RTL
tile-equivalence: $(TILE_PLACED_DEF)
	$(call prove_equal,road_tile,$(TILE_RTL),$(TILE_PLACED_NETLIST),$(TILE_SYNTH)/stages,$(KIT_SLOW_LIBS),$(TILE_BUILD)/equivalence)
