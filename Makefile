# Abelia-SC build: both levels from RTL to sign-off
#
# build/ may be a link to a cache folder; every target rebuilds from the
# committed files and the installed tools.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/scripts/asap7.mk
include flow/road_tile/road_tile.mk
include flow/abelia_sc/abelia_sc.mk

LEVELS = road_tile abelia_sc
SIGNOFF = signoff

.PHONY: all help bench cases place early floorplan-check floorplan-check-tile floorplan-check-top print-kit-lefs tile-views-placed checks views signoff doc-picture ci clean

all: place

help:
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make bench            testbench, design and lock checks at both levels"
	@echo "make place            both levels through placement"
	@echo "make early            sign-off's early checks on the placed levels"
	@echo "make floorplan-check  floorplan and scan targets of the placed levels"
	@echo "make signoff          every level to GDS, then the whole sign-off"
	@echo "make ci               what CI runs"

# Reference model and cases
cases:
	python3 model/make_cases.py

# Function
bench:
	$(SIGNOFF) run signoff/road_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/abelia_sc.toml --only lock,design,bench

# Layout through placement
place: tile-place top-place

# Early sign-off on the placed databases
early: place
	$(SIGNOFF) run signoff/road_tile.toml --early $(TILE_PLACED_DEF)
	$(SIGNOFF) run signoff/abelia_sc.toml --early $(TOP_PLACED_DEF)

# Floorplan and scan targets
floorplan-check: floorplan-check-tile floorplan-check-top

floorplan-check-tile:
	LEVEL=road_tile DEF=$(TILE_PLACED_DEF) LEFS="$(KIT_LEFS)" CONFIG=flow/road_tile/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl

floorplan-check-top:
	LEVEL=abelia_sc DEF=$(TOP_PLACED_DEF) LEFS="$(KIT_LEFS) $(TOP_MACRO_LEFS)" CONFIG=flow/abelia_sc/config.mk \
		openroad -exit -no_init scripts/check_floorplan.tcl

print-kit-lefs:
	@echo $(KIT_LEFS)

# Views of the placed tile, so that the top can be placed before the tile is routed
TILE_PLACED_VIEWS = $(TILE_BUILD)/views-placed

tile-views-placed: $(TILE_PLACED_DEF) flow/road_tile/views_placed.tcl
	mkdir -p $(TILE_PLACED_VIEWS)
	for corner in slow fast typical; do \
		$(TILE_ENV) TYPICAL_LIBS="$(call kit_libs,TT)" TILE_VIEWS=$(TILE_PLACED_VIEWS) NO_DRIVING_CELL=1 VIEW_CORNER=$$corner \
			$(call run_layout,flow/road_tile/views_placed.tcl,$(TILE_PLACED_VIEWS)/$$corner.log) || exit 1; \
	done

# Project checks, on the layouts that sign-off exported
checks:
	tclsh scripts/scan_shift.tcl road_tile
	tclsh scripts/scan_shift.tcl abelia_sc
	tools/xcheck.sh
	FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl
	FLAT_CORNER=fast sta -no_splash -exit scripts/flat_timing.tcl
	tclsh scripts/slvt_share.tcl
	python3 scripts/ir_split.py

# Hand-off views of the signed-off layouts
# The top's come from its ECO stage, the layout that sign-off judges.
HANDOFF = build/handoff

views:
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		libs="$(TOP_SLOW_LIBS)"; [ $$corner = fast ] && libs="$(TOP_FAST_LIBS)"; \
		PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" NO_DRIVING_CELL=1 \
			TOP_FINAL=$(TOP_SIGNED_ODB) TOP_SDC=$(TOP_SDC) TOP_SPEF=$(TOP_SIGNED_SPEF) HANDOFF_DIR=$(HANDOFF) \
			$(call run_layout,flow/abelia_sc/handoff.tcl,$(HANDOFF)/$$corner.log) || exit 1; \
	done
	cp $(TOP_SIGNED_GDS) $(HANDOFF)/abelia_sc.gds
	cp $(TOP_SDC) $(HANDOFF)/
	cp $(TOP_SIGNED_SPEF) $(HANDOFF)/abelia_sc.spef
	cp build/road_tile/road_tile.gds build/road_tile/views/road_tile.lef $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/road_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/road_tile.spef
	ls -l $(HANDOFF)

# Every level to GDS, its sign-off, then the project's checks
signoff:
	$(MAKE) tile-final tile-views
	$(SIGNOFF) run signoff/road_tile.toml
	$(MAKE) top-final top-eco
	$(SIGNOFF) run signoff/abelia_sc.toml
	$(MAKE) checks

# The pictures of the signed-off layouts in doc/pictures: the top 900 pixels
# wide, the tile 300 pixels wide in 64 colours
doc-picture: tile-routed-picture
	convert $(TOP_BUILD)/abelia_sc_routed.png -resize 900x doc/pictures/abelia_sc_routed.png
	convert $(TILE_BUILD)/road_tile_routed.png -resize 300x -colors 64 doc/pictures/road_tile_routed.png

ci:
	bash .ci/run

clean:
	rm -rf build/road_tile build/abelia_sc build/signoff
