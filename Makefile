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
include scripts/own_checks.mk

# Each stage reruns when the checksum of its inputs changes, whatever the
# dates of the files.
STAMP := scripts/stamp.sh
FLOW_COMMON := flow/polar_tx.cfg.tcl flow/setup.tcl constraints/polar_tx_func.sdc tools/tools.mk

.PHONY: all synth floorplan global-place place ci-flow equivalence early check-floorplan \
	check-placed check-floorplan-fails bench picture ci clean FORCE \
	cts route eco finish handoff signoff slack own-checks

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

# clock tree, balancing and repair at both corners and modes
LATE_COMMON := flow/scenes.tcl flow/report.tcl flow/tool_options.tcl constraints/polar_tx_shift.sdc \
	$(FLOW_TOOL_OPTIONS)

$(BUILD)/5_cts.sum: $(BUILD)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/balance.tcl flow/clock_nets.tcl $(LATE_COMMON) $(FLOW_COMMON)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sum
	$(LAYOUT) flow/cts.tcl > $(BUILD)/logs/5_cts.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/5_cts.log; exit 1; }
	@grep "^balance:" $(BUILD)/logs/5_cts.log
	@head -6 $(BUILD)/reports/5_cts_timing.txt

cts: $(BUILD)/5_cts.odb

# global and detailed routing
$(BUILD)/7_route.sum: $(BUILD)/5_cts.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl $(LATE_COMMON) $(FLOW_COMMON)

$(BUILD)/7_route.odb: $(BUILD)/7_route.sum
	$(LAYOUT) flow/route.tcl > $(BUILD)/logs/7_route.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/7_route.log; exit 1; }
	@head -6 $(BUILD)/reports/7_route_timing.txt

route: $(BUILD)/7_route.odb

# ECO on the routed layout, which writes final.odb and final.def
$(BUILD)/8_eco.sum: $(BUILD)/7_route.odb FORCE
	@$(STAMP) $@ $< flow/eco.tcl $(LATE_COMMON) $(FLOW_COMMON)

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.sum
	$(LAYOUT) flow/eco.tcl > $(BUILD)/logs/8_eco.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/8_eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/logs/8_eco.log
	@head -6 $(BUILD)/reports/8_eco_timing.txt

$(BUILD)/final.def: $(BUILD)/8_eco.odb ;

eco: $(BUILD)/8_eco.odb

# GDS and picture
# The fakeram and fakeregfile macros have no layout in the kit and stay as
# their LEF abstracts.
PLATFORM := $(FLOW_HOME)/platforms/asap7
VT_TAGS := $(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(VT_FLAVOURS))))
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3

$(BUILD)/final.gds: $(BUILD)/8_eco.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/final.def $@ --lyt $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(LAYOUT_LEFS) --cells $(CELL_GDS) --empty 'fakeram*' 'fakeregfile*' \
		> $(BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(BUILD)/logs/9_gds.log; exit 1; }
	@grep "^gds_merge:" $(BUILD)/logs/9_gds.log

$(BUILD)/reports/final.png: $(BUILD)/8_eco.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/logs/9_picture.log 2>&1

finish: $(BUILD)/final.gds $(BUILD)/reports/final.png

# hand-off views: abstract, netlist and constraints, then parasitics for each
# corner and a timing model for each mode and corner, each in a session of
# its own
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF := $(BUILD)/handoff
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).lib))

$(HANDOFF)/$(TOP).lef: $(BUILD)/8_eco.odb flow/finish.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc)
	$(LAYOUT) flow/finish.tcl > $(BUILD)/logs/9_views.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/9_views.log; exit 1; }

$(HANDOFF)/model_%.sdc: $(HANDOFF)/$(TOP).lef ;

$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/8_eco.odb flow/finish.tcl
	FINISH_CORNER=$* $(LAYOUT) flow/finish.tcl > $(BUILD)/logs/9_spef_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/9_spef_$*.log; exit 1; }

define handoff_model
$$(HANDOFF)/$$(TOP)_$(1)_%.lib: $$(HANDOFF)/$$(TOP)_%.spef $$(HANDOFF)/model_$(1).sdc
	FINISH_MODE=$(1) FINISH_CORNER=$$* $$(LAYOUT) flow/finish.tcl > $$(BUILD)/logs/9_model_$(1)_$$*.log 2>&1 \
		|| { tail -20 $$(BUILD)/logs/9_model_$(1)_$$*.log; exit 1; }
	@grep "^model " $$(BUILD)/logs/9_model_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(mode))))

handoff: finish $(HANDOFF)/$(TOP).lef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/model_$(mode).sdc) \
	$(HANDOFF_SPEF) $(HANDOFF_MODELS)
	@ls $(HANDOFF)

# sign-off
# The project's own measurements run after the sign-off command. Each entry
# of OWN_CHECKS is a make target.
OWN_CHECKS := $(OWN_CHECK_TARGETS) $(OWN_CHECK_FAILS)

own-checks:
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own-checks: none listed"; exit 1; fi
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Every level is built again from nothing, through the ECO to GDS and the
# hand-off views, before the whole sign-off run.
signoff:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory handoff
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

slack: $(BUILD)/final.def
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(SIGNOFF_OUT)/$(TOP)_slack

# The flow of CI ends after global placement. Its stages stop on a query in
# the constraints that finds nothing, a gap in the constraints, a macro out of
# place and a supply pin off the grid.
ci-flow: global-place

# equivalence of the last netlist of that flow with the RTL
equivalence: $(EQ_DIR)/pass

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

CI_STEPS := bench ci-flow check-floorplan check-floorplan-fails equivalence early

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
	rm -rf $(BUILD) $(SIGNOFF_OUT)/$(TOP)_early $(SIGNOFF_OUT)/$(TOP)_bench \
		$(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_OUT)/$(TOP)_slack
