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
include eco/strip_mask/strip_mask.mk

LEVELS = road_tile abelia_sc
SIGNOFF = signoff

.PHONY: all help bench cases place early floorplan-check floorplan-check-tile floorplan-check-top print-kit-lefs tile-views-placed checks tile-insertion-test hold-census boundary-slack views handoff-timing signoff doc-picture ci clean

all: place

help:
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make bench            testbench, design and lock checks at both levels"
	@echo "make place            both levels through placement"
	@echo "make early            sign-off's early checks on the placed levels"
	@echo "make floorplan-check  floorplan and scan targets of the placed levels"
	@echo "make signoff          every level to GDS, then the whole sign-off"
	@echo "make tile-insertion-test  the tile insertion check on a bad copy of the top's constraints"
	@echo "make hold-census      hold buffers by class in both routed netlists"
	@echo "make boundary-slack   slack on both sides of the top's clock boundaries"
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
# Each check runs to its end and keeps its log in build/checks.
CHECKS_DIR = build/checks

checks:
	mkdir -p $(CHECKS_DIR)
	@failed=""; \
	check() { \
		name=$$1; shift; \
		if "$$@" > $(CHECKS_DIR)/$$name.log 2>&1; then \
			echo "PASS $$name: $$(tail -1 $(CHECKS_DIR)/$$name.log)"; \
		else \
			echo "FAIL $$name, last lines of $(CHECKS_DIR)/$$name.log:"; tail -15 $(CHECKS_DIR)/$$name.log; \
			failed="$$failed $$name"; \
		fi; \
	}; \
	check scan_shift_road_tile tclsh scripts/scan_shift.tcl road_tile; \
	check scan_shift_abelia_sc tclsh scripts/scan_shift.tcl abelia_sc; \
	check reset_xcheck tools/xcheck.sh; \
	check flat_timing_slow env FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl; \
	check flat_timing_fast env FLAT_CORNER=fast sta -no_splash -exit scripts/flat_timing.tcl; \
	check slvt_share tclsh scripts/slvt_share.tcl; \
	check ir_split python3 scripts/ir_split.py; \
	check tile_insertion env TILE_SIGNOFF=$(TILE_SIGNOFF_DIR) sta -no_splash -exit scripts/tile_insertion.tcl; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# The tile insertion check against a copy of the top's constraints with one
# figure moved, on the tile's sign-off export. CI has no routed tile to run it on.
tile-insertion-test:
	TILE_SIGNOFF=$(TILE_SIGNOFF_DIR) bash tests/tile_insertion_test.sh

# Hold buffers by class in the routed netlists of both levels
hold-census:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; TILE_VIEWS=$(TILE_VIEWS) python3 scripts/hold_census.py --csv $(CHECKS_DIR)/hold_census.csv \
		road_tile=$(TILE_RESULTS)/6_final.v abelia_sc=$(TOP_ECO)/abelia_sc_eco.v | tee $(CHECKS_DIR)/hold_census.txt

# Setup and hold on both sides of the SRAM, input-port and chain-driver
# boundaries of the signed-off top, with the clock arrivals on each side
boundary-slack:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; for corner in SS FF; do \
		BOUNDARY_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) sta -threads 1 -no_splash -exit scripts/boundary_slack.tcl \
			| tee $(CHECKS_DIR)/boundary_slack_$$corner.txt || exit 1; \
	done

# Hand-off views of the signed-off layouts
# The top's come from its ECO stage, the layout that sign-off judges, and its
# timing models and SPEF from sign-off's extraction. Sign-off extracts every
# corner with one rule set, so one SPEF of each level is handed off.
# The scan descriptions are checked against the scan shift runs of make
# checks, which must therefore have run on the same build.
HANDOFF = build/handoff
TOP_SIGNOFF_DIR = build/signoff/abelia_sc
TILE_SIGNOFF_DIR = build/signoff/road_tile
TOP_SIGNED_STAGE = make top-eco
TOP_SIGNOFF_SPEFS = $(foreach corner,SS TT FF,TOP_SPEF_$(corner)=$(TOP_SIGNOFF_DIR)/parasitics/$(corner).spef)
TOP_TYPICAL_LIBS = $(KIT_TYPICAL_LIBS) $(TOP_TILE_VIEWS)/road_tile_typical.lib $(TOP_SRAM_LIB)

views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for corner in slow typical fast; do \
		case $$corner in \
			slow) libs="$(TOP_SLOW_LIBS)"; extraction=SS ;; \
			typical) libs="$(TOP_TYPICAL_LIBS)"; extraction=TT ;; \
			fast) libs="$(TOP_FAST_LIBS)"; extraction=FF ;; \
		esac; \
		PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" NO_DRIVING_CELL=1 \
			TOP_FINAL=$(TOP_SIGNED_ODB) TOP_SDC=$(TOP_SDC) TOP_SPEF=$(TOP_SIGNOFF_DIR)/parasitics/$$extraction.spef \
			HANDOFF_DIR=$(HANDOFF) \
			$(call run_layout,flow/abelia_sc/handoff.tcl,$(HANDOFF)/logs/$$corner.log) || exit 1; \
	done
	cp $(TOP_SIGNED_GDS) $(HANDOFF)/abelia_sc.gds
	cp $(TOP_SIGNOFF_DIR)/parasitics/SS.spef $(HANDOFF)/abelia_sc.spef
	HANDOFF_DIR=$(HANDOFF) TOP_NETLIST=$(HANDOFF)/abelia_sc.v $(TOP_SIGNOFF_SPEFS) sta -no_splash -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF)/logs/sdc.log 2>&1
	cp $(TILE_GDS) $(TILE_VIEWS)/road_tile.lef $(HANDOFF)/
	cp $(TILE_VIEWS)/road_tile_slow.lib $(TILE_VIEWS)/road_tile_typical.lib $(TILE_VIEWS)/road_tile_fast.lib $(HANDOFF)/
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/road_tile.v
	cp $(TILE_SIGNOFF_DIR)/parasitics/SS.spef $(HANDOFF)/road_tile.spef
	cp $(CHECKS_DIR)/flat_timing/instances_SS.csv $(HANDOFF)/flat_instances_SS.csv
	cp $(CHECKS_DIR)/flat_timing/instances_FF.csv $(HANDOFF)/flat_instances_FF.csv
	SCAN_DB=$(TILE_FINAL) SCAN_OUT=$(HANDOFF) \
		$(call run_layout,scripts/scan_chains.tcl,$(HANDOFF)/logs/scan_road_tile.log)
	SCAN_DB=$(TOP_SIGNED_ODB) SCAN_BLOCKS=$(HANDOFF)/road_tile_scan.txt SCAN_OUT=$(HANDOFF) \
		$(call run_layout,scripts/scan_chains.tcl,$(HANDOFF)/logs/scan_abelia_sc.log)
	set -o pipefail; python3 scripts/scan_chains_check.py --netlist $(HANDOFF)/road_tile.v \
		--shift-log $(CHECKS_DIR)/scan_shift_road_tile.log $(HANDOFF)/road_tile_scan.def $(HANDOFF)/road_tile_scan.txt \
		| tee $(HANDOFF)/logs/scan_check_road_tile.log | tail -1
	set -o pipefail; python3 scripts/scan_chains_check.py --netlist $(HANDOFF)/abelia_sc.v --block road_tile=$(HANDOFF)/road_tile.v \
		--shift-log $(CHECKS_DIR)/scan_shift_abelia_sc.log $(HANDOFF)/abelia_sc_scan.def $(HANDOFF)/abelia_sc_scan.txt \
		| tee $(HANDOFF)/logs/scan_check_abelia_sc.log | tail -1
	set -o pipefail; python3 scripts/model_arcs.py --netlist $(HANDOFF)/abelia_sc.v --netlist $(HANDOFF)/road_tile.v \
		$(foreach level,abelia_sc road_tile,$(foreach corner,slow typical fast,$(HANDOFF)/$(level)_$(corner).lib)) \
		| tee $(HANDOFF)/logs/model_arcs.log | tail -1
	MANIFEST_TOP_REPORT=$(TOP_SIGNOFF_DIR)/report.json MANIFEST_TOP_GDS=$(TOP_SIGNED_GDS) MANIFEST_TOP_STAGE="$(TOP_SIGNED_STAGE)" \
		python3 scripts/handoff_manifest.py $(HANDOFF)

# The hand-off SDC of each mode against sign-off's slacks, at each corner.
# The functional SDC at the chip's clock is then judged against the
# functional run of the same corner, which must therefore run first.
CHIP_SDC = $(HANDOFF)/abelia_sc_func_888p8.sdc

handoff-timing:
	mkdir -p $(HANDOFF)/logs
	@failed=""; \
	for run in func shift func_888p8; do \
		for corner in SS TT FF; do \
			log=$(HANDOFF)/logs/timing_$${run}_$$corner.log; \
			case $$run in \
				func_888p8) settings="HANDOFF_MODE=func HANDOFF_SDC=$(CHIP_SDC) HANDOFF_GRADE_LOG=$(HANDOFF)/logs/timing_func_$$corner.log" ;; \
				*) settings="HANDOFF_MODE=$$run" ;; \
			esac; \
			if env $$settings HANDOFF_DIR=$(HANDOFF) TOP_NETLIST=$(HANDOFF)/abelia_sc.v HANDOFF_CORNER=$$corner \
				$(TOP_SIGNOFF_SPEFS) SIGNOFF_REPORT=$(TOP_SIGNOFF_DIR)/report.json \
				sta -threads 1 -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1; then \
				echo "PASS $$run $$corner"; \
			else \
				echo "FAIL $$run $$corner:"; grep -E '^FAIL' $$log; failed="$$failed $$run/$$corner"; \
			fi; \
			grep -E '^(setup|hold) ' $$log | sed 's/^/    /'; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-timing failed:$$failed"; exit 1; fi

# Every level to GDS, its sign-off, then the project's checks
# The flow stages stop the run when they fail. Sign-off and the checks run to
# their end at every level, and the run fails afterwards if any of them failed.
# Release 1.3's top and the strip mask ECO on it are signed off one after the
# other, each at SIGNOFF_JOBS, since two top runs at once would not fit in the
# memory. The project's checks of release 1.3's top run beside the ECO's
# sign-off, on the outputs of its own. Thread counts stay pinned (TILE_THREADS,
# TOP_THREADS, SIGNOFF_JOBS), since a layout repeats exactly only at the same
# count.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) tile-final tile-views
	$(MAKE) top-place
	$(MAKE) top-cts top-route top-final top-eco
	$(MAKE) strip-mask-copy strip-mask-synth strip-mask-eco
	failed=""; \
	$(SIGNOFF) run signoff/road_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed road_tile"; \
	$(SIGNOFF) run signoff/abelia_sc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed abelia_sc"; \
	mkdir -p $(CHECKS_DIR); \
	( result=0; $(MAKE) floorplan-check || result=1; $(MAKE) checks || result=1; \
		$(MAKE) hold-census || result=1; exit $$result ) > $(CHECKS_DIR)/release_1_3.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/abelia_sc_strip_mask.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed abelia_sc_strip_mask"; \
	wait $$base || failed="$$failed checks"; \
	cat $(CHECKS_DIR)/release_1_3.log; \
	$(MAKE) strip-mask-checks || failed="$$failed strip-mask-checks"; \
	$(MAKE) strip-mask-census || failed="$$failed strip-mask-census"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# The pictures of the signed-off layouts in doc/pictures: the top and the
# strip mask ECO on it 900 pixels wide, the tile 300 pixels wide in 64 colours
doc-picture: tile-routed-picture
	convert $(TOP_BUILD)/abelia_sc_routed.png -resize 900x doc/pictures/abelia_sc_routed.png
	convert $(TILE_BUILD)/road_tile_routed.png -resize 300x -colors 64 doc/pictures/road_tile_routed.png
	convert $(STRIP_MASK)/abelia_sc_strip_mask_eco.png -resize 900x doc/pictures/abelia_sc_strip_mask_eco.png

ci:
	bash .ci/run

clean:
	rm -rf build/road_tile build/abelia_sc build/signoff
