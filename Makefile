# polar_tx: synthesis, floorplan, placement and the checks of CI

TOP := polar_tx
BUILD := build/polar_tx
SIGNOFF_OUT := build/signoff
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VT_FLAVOURS := $(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' flow/polar_tx.cfg.tcl)
MACROS := $(shell sed -n 's/^set macro_cells {\(.*\)}/\1/p' flow/polar_tx.cfg.tcl)
OPENROAD := openroad -no_splash -exit

export FLOW_HOME
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS = $(THREADS)

include tools/tools.mk

# Each stage reruns when the checksum of its inputs changes, whatever the
# dates of the files.
STAMP := scripts/stamp.sh
FLOW_COMMON := flow/polar_tx.cfg.tcl flow/setup.tcl constraints/polar_tx_func.sdc tools/tools.mk

.PHONY: all synth floorplan global-place place ci-flow eqcheck early check-floorplan \
	check-placed check-floorplan-fails bench picture ci clean FORCE

all: place

# synthesis
$(BUILD)/1_synth.sum: FORCE
	@$(STAMP) $@ $(RTL) $(wildcard rtl/*.vh) tools/synth.tcl $(FLOW_COMMON)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	mkdir -p $(BUILD)/logs
	$(call synthesize,$(BUILD),$(RTL)) > $(BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/synth.txt

synth: $(BUILD)/1_synth.v

# floorplan
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_COMMON)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(BUILD)/logs/2_floorplan.log

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.odb ;

floorplan: $(BUILD)/2_floorplan.odb

# global placement and scan stitching
$(BUILD)/3_global_place.sum: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/global_place.tcl flow/scan.tcl $(FLOW_COMMON)

$(BUILD)/3_global_place.odb: $(BUILD)/3_global_place.sum
	$(LAYOUT) flow/global_place.tcl > $(BUILD)/logs/3_global_place.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/3_global_place.log; exit 1; }
	@grep "^scan chain" $(BUILD)/logs/3_global_place.log

$(BUILD)/3_global_place.def: $(BUILD)/3_global_place.odb ;

global-place: $(BUILD)/3_global_place.odb

# repair, detailed placement and placed timing
$(BUILD)/4_place.sum: $(BUILD)/3_global_place.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl $(FLOW_COMMON)

$(BUILD)/4_place.odb: $(BUILD)/4_place.sum
	$(LAYOUT) flow/place.tcl > $(BUILD)/logs/4_place.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/4_place.log; exit 1; }
	@head -8 $(BUILD)/reports/place_timing.txt

$(BUILD)/4_place.def: $(BUILD)/4_place.odb ;

place: $(BUILD)/4_place.odb

# The flow of CI ends after global placement. Its stages stop on a query in
# the constraints that finds nothing, a gap in the constraints, a macro out of
# place and a supply pin off the grid.
ci-flow: global-place

# equivalence of the last netlist of that flow with the RTL
eqcheck: $(EQ_DIR)/pass

# early sign-off on the placed DEF
early: $(BUILD)/3_global_place.def
	signoff run signoff/$(TOP).toml --early $< --out $(SIGNOFF_OUT)/$(TOP)_early

# floorplan and scan targets
check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_global_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=global CHECK_DEF=$(BUILD)/3_global_place.def $(OPENROAD) scripts/check_floorplan.tcl

check-placed: $(BUILD)/4_place.def
	CHECK_STAGE=placed CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a capture memory turned away from its pair.
check-floorplan-fails: $(BUILD)/3_global_place.def
	mkdir -p $(BUILD)/floorplan_bad
	sed -f tests/cases/floorplan_bad/turn_capture.sed $< > $(BUILD)/floorplan_bad/3_global_place.def
	@if CHECK_STAGE=global CHECK_DEF=$(BUILD)/floorplan_bad/3_global_place.def \
		$(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad/check.log 2>&1; then \
		echo "the floorplan check passed a capture memory turned away from its pair"; exit 1; fi
	grep "^FAIL capture_place" $(BUILD)/floorplan_bad/check.log

# bench and sources
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(TOP)_bench

# layout picture
picture: $(BUILD)/4_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/reports/4_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl

CI_STEPS := bench ci-flow check-floorplan check-floorplan-fails eqcheck early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)/$(TOP)_early $(SIGNOFF_OUT)/$(TOP)_bench
