# Release 1.4: the strip mask, as a functional ECO of release 1.3's routed top
#
# The frozen RTL, model and testbench stay as they are. Their patches in
# eco/strip_mask are applied to a copy in build/strip_mask/src, in the order
# RTL, model, tests, then release 1.5's run of end markers one a beat, and a
# hunk that does not apply exactly stops the copy.
# The copy's model then writes every run's cases: the frozen runs must come
# out as the locked files, and only the new runs join the copy's cases.

STRIP_MASK = build/strip_mask
STRIP_MASK_SRC = $(STRIP_MASK)/src
STRIP_MASK_PATCHES = eco/strip_mask/rtl.patch eco/strip_mask/model.patch eco/strip_mask/test.patch \
	eco/strip_mask/two_ends.patch
STRIP_MASK_FROZEN = $(shell find rtl model tb tests/cases -type f -not -name '*.pyc' | sort)

.PHONY: strip-mask-copy

strip-mask-copy: $(STRIP_MASK_SRC)/applied

$(STRIP_MASK_SRC)/applied: $(STRIP_MASK_PATCHES) $(STRIP_MASK_FROZEN) eco/strip_mask/strip_mask.mk
	rm -rf $(STRIP_MASK_SRC) $(STRIP_MASK)/cases
	mkdir -p $(STRIP_MASK_SRC)/tests
	cp -r rtl model tb $(STRIP_MASK_SRC)/
	cp -r tests/cases $(STRIP_MASK_SRC)/tests/
	rm -rf $(STRIP_MASK_SRC)/model/__pycache__
	for patch in $(STRIP_MASK_PATCHES); do \
		patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(STRIP_MASK_SRC) < $$patch || exit 1; \
	done
	python3 $(STRIP_MASK_SRC)/model/make_cases.py --out $(STRIP_MASK)/cases
	for file in tests/cases/*.hex; do \
		cmp $$file $(STRIP_MASK)/cases/$$(basename $$file) || { echo "the patched model changes $$file"; exit 1; }; \
	done
	for file in $(STRIP_MASK)/cases/*.hex; do \
		[ -e tests/cases/$$(basename $$file) ] || cp $$file $(STRIP_MASK_SRC)/tests/cases/; \
	done
	touch $@

# Synthesis of the patched RTL, with the frozen top's script and constraints
STRIP_MASK_RTL = $(patsubst %,$(STRIP_MASK_SRC)/%,$(TOP_RTL))
STRIP_MASK_SYNTH = $(STRIP_MASK)/synth
STRIP_MASK_NETLIST = $(STRIP_MASK_SYNTH)/abelia_sc.v

.PHONY: strip-mask-synth strip-mask-eco

strip-mask-synth: $(STRIP_MASK_NETLIST)

$(STRIP_MASK_NETLIST): $(STRIP_MASK_SRC)/applied $(TOP_SDC) $(TOOLS_DIR)/synthesis.tcl $(TOP_TILE_VIEWS)/road_tile_slow.lib
	$(call synthesize,abelia_sc,$(STRIP_MASK_RTL),$(TOP_SDC),$(STRIP_MASK_SYNTH),$(TOP_SLOW_LIBS),$(KIT_DONT_USE),$(TOP_THREADS))

# The ECO stage on release 1.3's signed-off top
# The patch is what the patched synthesis has and the routed database lacks
# (scripts/eco_patch.py): the scan outputs, which synthesis ties low, and
# the supplies are left out of the comparison. The stage then places, stitches,
# repairs and routes the new cells (flow/abelia_sc/functional_eco.tcl), and
# the flow reports and streams the result as its own variant, merged with the
# tile's GDS.
STRIP_MASK_ECO = $(STRIP_MASK)/eco
STRIP_MASK_RESULTS = $(TOP_BUILD)/flow/results/asap7/abelia_sc/strip_mask
STRIP_MASK_ODB = $(STRIP_MASK_RESULTS)/6_final.odb
STRIP_MASK_SPEF = $(STRIP_MASK_RESULTS)/6_final.spef
STRIP_MASK_DEF = $(STRIP_MASK_ECO)/abelia_sc_strip_mask_final.def
STRIP_MASK_GDS = $(STRIP_MASK_ECO)/abelia_sc_strip_mask.gds
STRIP_MASK_SETUP_MARGIN = 25
STRIP_MASK_GATE = ICGx3_ASAP7_75t_R

strip-mask-eco: $(STRIP_MASK_NETLIST)
	rm -rf $(STRIP_MASK_ECO) $(STRIP_MASK_RESULTS)
	mkdir -p $(STRIP_MASK_ECO) $(STRIP_MASK_RESULTS)
	DUMP_DB=$(TOP_SIGNED_ODB) DUMP_FILE=$(STRIP_MASK_ECO)/base_netlist.txt \
		$(call run_layout,flow/abelia_sc/netlist_dump.tcl,$(STRIP_MASK_ECO)/dump.log)
	python3 scripts/eco_patch.py --new $(STRIP_MASK_NETLIST) --old $(STRIP_MASK_ECO)/base_netlist.txt \
		--liberty $(TOP_SLOW_LIBS) --ignore 'scan_out*' VDD VSS \
		--tcl $(STRIP_MASK_ECO)/edits.tcl --report $(STRIP_MASK_ECO)/patch.txt
	$(TOP_ENV) ECO_INPUT=$(TOP_SIGNED_ODB) ECO_SPEF=$(TOP_SIGNED_SPEF) ECO_DIR=$(STRIP_MASK_ECO) \
		ECO_EDITS=$(STRIP_MASK_ECO)/edits.tcl ECO_DONT_USE="$(KIT_FLOW_DONT_USE)" HOLD_SLACK_MARGIN=-0.1 \
		ECO_SETUP_MARGIN=$(STRIP_MASK_SETUP_MARGIN) ECO_GATE_MASTER=$(STRIP_MASK_GATE) \
		$(call run_layout,flow/abelia_sc/functional_eco.tcl,$(STRIP_MASK_ECO)/eco.log)
	grep -E 'worst slack|FLW-09|RSZ-00|violations' $(STRIP_MASK_ECO)/eco.log | tail -24
	cp $(STRIP_MASK_ECO)/abelia_sc_strip_mask.odb $(STRIP_MASK_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(STRIP_MASK_RESULTS)/6_1_fill.sdc
	$(TOP_FLOW) FLOW_VARIANT=strip_mask do-6_report do-gds
	cp $(STRIP_MASK_RESULTS)/6_final.def $(STRIP_MASK_DEF)
	cp $(STRIP_MASK_RESULTS)/6_final.gds $(STRIP_MASK_GDS)
	python3 scripts/eco_reroute.py $(TOP_SIGNED_DEF) $(STRIP_MASK_DEF) $(STRIP_MASK_ECO)/unrouted_nets.txt \
		> $(STRIP_MASK_ECO)/rerouted.txt
	head -2 $(STRIP_MASK_ECO)/rerouted.txt
	$(call top_clock_report,$(STRIP_MASK_ODB),6_strip_mask,$(STRIP_MASK_SPEF))
	$(TOP_ENV) PICTURE_DEF=$(STRIP_MASK_DEF) PICTURE=$(STRIP_MASK)/abelia_sc_strip_mask_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/abelia_sc/picture.tcl > $(STRIP_MASK)/routed_picture.log 2>&1
	$(TOP_ENV) PICTURE_DEF=$(STRIP_MASK_DEF) PICTURE=$(STRIP_MASK)/abelia_sc_strip_mask_eco.png \
		PICTURE_CELLS=$(STRIP_MASK_ECO)/added_cells.txt PICTURE_NETS=$(STRIP_MASK_ECO)/unrouted_nets.txt QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/abelia_sc/eco_picture.tcl > $(STRIP_MASK)/eco_picture.log 2>&1

# Project checks of the ECO build, on the layouts that its sign-off exported
# The tile is release 1.3's, signed off at its own level in the same run.
STRIP_MASK_SIGNOFF_DIR = build/signoff/abelia_sc_strip_mask
STRIP_MASK_CHECKS = build/checks/strip_mask
STRIP_MASK_FINAL = $(STRIP_MASK_SIGNOFF_DIR)/layout/final.v

.PHONY: strip-mask-checks strip-mask-census

strip-mask-checks:
	mkdir -p $(STRIP_MASK_CHECKS)
	@failed=""; \
	check() { \
		name=$$1; shift; \
		if "$$@" > $(STRIP_MASK_CHECKS)/$$name.log 2>&1; then \
			echo "PASS $$name: $$(tail -1 $(STRIP_MASK_CHECKS)/$$name.log)"; \
		else \
			echo "FAIL $$name, last lines of $(STRIP_MASK_CHECKS)/$$name.log:"; tail -15 $(STRIP_MASK_CHECKS)/$$name.log; \
			failed="$$failed $$name"; \
		fi; \
	}; \
	check scan_shift_road_tile tclsh scripts/scan_shift.tcl road_tile $(TILE_SIGNOFF_DIR)/layout/final.v; \
	check scan_shift_abelia_sc tclsh scripts/scan_shift.tcl abelia_sc $(STRIP_MASK_FINAL) $(TILE_SIGNOFF_DIR)/layout/final.v; \
	check reset_xcheck env XCHECK_DESIGN=eco/strip_mask/design.json tools/xcheck.sh $(STRIP_MASK_CHECKS)/xcheck; \
	check flat_timing_slow env FLAT_CORNER=slow TOP_NETLIST=$(STRIP_MASK_FINAL) \
		TOP_SPEF_SLOW=$(STRIP_MASK_SIGNOFF_DIR)/parasitics/SS.spef FLAT_DIR=$(STRIP_MASK_CHECKS)/flat_timing \
		sta -no_splash -exit scripts/flat_timing.tcl; \
	check flat_timing_fast env FLAT_CORNER=fast TOP_NETLIST=$(STRIP_MASK_FINAL) \
		TOP_SPEF_FAST=$(STRIP_MASK_SIGNOFF_DIR)/parasitics/FF.spef FLAT_DIR=$(STRIP_MASK_CHECKS)/flat_timing \
		sta -no_splash -exit scripts/flat_timing.tcl; \
	check slvt_share tclsh scripts/slvt_share.tcl road_tile $(TILE_SIGNOFF_DIR)/layout/final.v abelia_sc $(STRIP_MASK_FINAL); \
	check ir_split python3 scripts/ir_split.py abelia_sc=$(STRIP_MASK_SIGNOFF_DIR)/report.json; \
	if [ -n "$$failed" ]; then echo "strip mask checks failed:$$failed"; exit 1; fi

# Hold buffers by class in the ECO build
strip-mask-census:
	mkdir -p $(STRIP_MASK_CHECKS)
	set -o pipefail; TILE_VIEWS=$(TILE_VIEWS) python3 scripts/hold_census.py --csv $(STRIP_MASK_CHECKS)/hold_census.csv \
		road_tile=$(TILE_RESULTS)/6_final.v abelia_sc=$(STRIP_MASK_ECO)/abelia_sc_strip_mask.v | tee $(STRIP_MASK_CHECKS)/hold_census.txt

# Hand-off of the ECO build, in a folder of its own beside release 1.3's
# The recipes are those of make views and make handoff-timing, on the ECO's
# layout, its sign-off and its checks.
STRIP_MASK_HANDOFF = build/handoff_strip_mask
STRIP_MASK_HANDOFF_VARS = HANDOFF=$(STRIP_MASK_HANDOFF) TOP_SIGNED_ODB=$(STRIP_MASK_ODB) \
	TOP_SIGNED_GDS=$(STRIP_MASK_GDS) TOP_SIGNOFF_DIR=$(STRIP_MASK_SIGNOFF_DIR) CHECKS_DIR=$(STRIP_MASK_CHECKS) \
	TOP_SIGNED_STAGE="make strip-mask-eco"

.PHONY: views-strip-mask handoff-timing-strip-mask

views-strip-mask:
	$(MAKE) --no-print-directory views $(STRIP_MASK_HANDOFF_VARS)

handoff-timing-strip-mask:
	$(MAKE) --no-print-directory handoff-timing $(STRIP_MASK_HANDOFF_VARS)
