# polar_tx: synthesis, floorplan, placement and the checks of CI

TOP := polar_tx
BUILD := build/polar_tx
SIGNOFF_OUT := build/signoff
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VT_FLAVOURS := $(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' flow/polar_tx.cfg.tcl)
MACROS := $(shell sed -n 's/^set macro_cells {\(.*\)}/\1/p' flow/polar_tx.cfg.tcl)
# Release 3.0's capture memory, whose views the GDS merge and the
# equivalence jobs read beside those of 1.x
MACROS += fakeram7_256x34
OPENROAD := openroad -no_splash -exit

# release 1.1, built as an ECO on the 1.0 layout
ECO_BUILD := build/polar_tx_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# release 1.2, built as an ECO on the 1.1 layout, and release 1.3, a fix in
# metal on the 1.2 layout
SPARE_BUILD := build/polar_tx_spare
METAL_BUILD := build/polar_tx_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL))
METAL_SYNTH := $(METAL_BUILD)/synth

# release 1.3.2, the capture and status mends made in metal on the 1.3 layout
METAL_STATUS_BUILD := build/polar_tx_metal_status
METAL_STATUS_SRC := $(METAL_STATUS_BUILD)/src
METAL_STATUS_RTL := $(patsubst rtl/%,$(METAL_STATUS_SRC)/rtl/%,$(RTL))
METAL_STATUS_SYNTH := $(METAL_STATUS_BUILD)/synth

# the capture and status mends that 1.3.2, 2.2 and 3.2 take
STATUS_PATCHES := $(wildcard eco/status/*.patch)

# release 2.0, the 1.3 function in the 4:3 slot, built from synthesis
COMPACT_BUILD := build/polar_tx_compact
COMPACT_SETTINGS := flow/polar_tx_compact.cfg.tcl

# release 2.2, power recovery in the 2.0 slot with the capture and status
# mends, built from synthesis, and the 2.1 sources that 3.0 starts from
LP_BUILD := build/polar_tx_low_power
LP_SRC := $(LP_BUILD)/src
LP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))
LP21_SRC := $(LP_BUILD)/src_2.1
LP21_RTL := $(patsubst rtl/%,$(LP21_SRC)/rtl/%,$(RTL))
LP_SETTINGS := flow/polar_tx_low_power.cfg.tcl

# release 3.0, the 2.1 function on smaller memories in the 3:2 slot, built
# from synthesis
SMALL_BUILD := build/polar_tx_small
SMALL_SRC := $(SMALL_BUILD)/src
SMALL_RTL := $(patsubst rtl/%,$(SMALL_SRC)/rtl/%,$(RTL))
SMALL_SETTINGS := flow/polar_tx_small.cfg.tcl
SMALL_MACROS := flow/polar_tx_small_macros.tcl

# release 3.2, the 3.0 RTL with the capture and status mends, in 3.0's
# outline and pins with rows in the south-east corner
ROWS_BUILD := build/polar_tx_small_rows
ROWS_SRC := $(ROWS_BUILD)/src
ROWS_RTL := $(patsubst rtl/%,$(ROWS_SRC)/rtl/%,$(RTL))
ROWS_SETTINGS := flow/polar_tx_small_rows.cfg.tcl

export FLOW_HOME
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS = $(THREADS)

include tools/tools.mk
include tools/eco.mk
include scripts/own_checks.mk
include scripts/metal_checks.mk
include scripts/diff.mk
include scripts/power_up.mk
include scripts/small_diff.mk
include scripts/status_tests.mk

# Each stage reruns when the checksum of its inputs changes, whatever the
# dates of the files.
STAMP := scripts/stamp.sh
FLOW_COMMON := flow/polar_tx.cfg.tcl flow/setup.tcl constraints/polar_tx_func.sdc tools/tools.mk

.PHONY: all synth floorplan global-place place ci-flow equivalence early check-floorplan \
	check-placed check-floorplan-fails bench picture ci clean FORCE \
	cts route eco finish handoff signoff slack own-checks eco-sources eco-synth eco-route eco-handoff \
	eco-own-checks eco-equivalence eco-bench spare-route spare spare-handoff spare-own-checks \
	metal-sources metal-bench metal-route metal metal-handoff metal-equivalence metal-own-checks \
	eco-changes eco-patch-clash-fails change-list-fails metal-reference metal-changes metal-checksums \
	metal-clock-spacing compact-synth compact-floorplan compact-global-place compact-place compact-cts \
	compact-route compact-trials compact-handoff compact-views compact-own-checks compact-checksums compact-equivalence \
	compact-early compact-check-floorplan compact-check-placed compact-check-floorplan-fails \
	lp-sources lp-synth lp-floorplan lp-global-place lp-place lp-cts lp-route lp-views lp-handoff lp-checksums \
	lp-equivalence lp-early lp-check-floorplan lp-check-placed lp-check-floorplan-fails lp-own-checks \
	lp-power-table power-table-fails lp-gate-sizes small-sources small-synth small-floorplan small-global-place \
	small-place small-cts small-route small-trials small-views small-handoff small-checksums small-equivalence \
	small-early small-own-checks small-power-table

# Every release's layout and hand-off views: 1.0, then 1.1 and 1.2 as ECOs,
# and 1.3 as a fix in metal.
all: handoff eco-handoff spare-handoff metal-handoff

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

# GDS, picture and hand-off views
# The fakeram and fakeregfile macros have no layout in the kit and stay as
# their LEF abstracts. The views are the abstract, netlist and constraints,
# then parasitics for each corner and a timing model for each mode and
# corner, each in a session of its own.
PLATFORM := $(FLOW_HOME)/platforms/asap7
VT_TAGS := $(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(VT_FLAVOURS))))
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
handoff_views = $(1)/final.gds $(1)/reports/final.png $(1)/handoff/$(TOP).lef \
	$(foreach mode,$(HANDOFF_MODES),$(1)/handoff/model_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(TOP)_$(mode)_$(corner).lib))

# $(call layout_views,FOLDER,FINAL STAGE DATABASE[,EXTRA CONSTRAINTS[,SETTINGS]])
define layout_views
$(1)/final.gds: $(2) scripts/gds_merge.py
	$$(PYTHON_EXE) scripts/gds_merge.py $(1)/final.def $$@ --lyt $$(PLATFORM)/KLayout/asap7.lyt \
		--lef $$(LAYOUT_LEFS) --cells $$(CELL_GDS) --empty 'fakeram*' 'fakeregfile*' \
		> $(1)/logs/9_gds.log 2>&1 || { tail -20 $(1)/logs/9_gds.log; exit 1; }
	@grep "^gds_merge:" $(1)/logs/9_gds.log

$(1)/reports/final.png: $(2) scripts/layout_picture.tcl
	PICTURE_DEF=$(1)/final.def PICTURE_PNG=$$@ FLOW_SETTINGS="$(4)" QT_QPA_PLATFORM=offscreen \
		$$(OPENROAD) scripts/layout_picture.tcl > $(1)/logs/9_picture.log 2>&1

$(1)/handoff/$(TOP).lef: $(2) flow/finish.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc) $(3)
	FLOW_BUILD=$(1) FLOW_SETTINGS="$(4)" FINISH_EXTRA_SDC="$(3)" $$(LAYOUT) flow/finish.tcl > $(1)/logs/9_views.log 2>&1 \
		|| { tail -20 $(1)/logs/9_views.log; exit 1; }

$(1)/handoff/model_%.sdc: $(1)/handoff/$(TOP).lef ;

$(1)/handoff/$(TOP)_%.spef: $(2) flow/finish.tcl
	FLOW_BUILD=$(1) FLOW_SETTINGS="$(4)" FINISH_CORNER=$$* $$(LAYOUT) flow/finish.tcl > $(1)/logs/9_spef_$$*.log 2>&1 \
		|| { tail -20 $(1)/logs/9_spef_$$*.log; exit 1; }

$(1)/handoff/$(TOP)_%.lib: $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(TOP)_$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(1)/handoff/model_$(mode).sdc)
	part=$$*; FLOW_BUILD=$(1) FLOW_SETTINGS="$(4)" FINISH_MODE=$$$${part%_*} FINISH_CORNER=$$$${part#*_} \
		FINISH_EXTRA_SDC="$(3)" \
		$$(LAYOUT) flow/finish.tcl \
		> $(1)/logs/9_model_$$*.log 2>&1 || { tail -20 $(1)/logs/9_model_$$*.log; exit 1; }
	@grep "^model " $(1)/logs/9_model_$$*.log
endef

$(BUILD)/final.odb: $(BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(BUILD),$(BUILD)/8_eco.odb))

finish: $(BUILD)/final.gds $(BUILD)/reports/final.png

handoff: $(call handoff_views,$(BUILD))
	@ls $(BUILD)/handoff

# Release 1.1 sources
# The frequency offset change is a set of patches to copies of the 1.0 RTL,
# model and testbench, which stay as they are.
ECO_PATCHES := $(wildcard eco/*.patch)

$(ECO_SRC)/patched.sum: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.v rtl/*.vh rtl/macro_models/*.v model/*.py tb/*.sv tb/cells/*.v)) \
		$(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/patched

# synthesis of the patched RTL
# The 1.0 RTL is synthesized once more, only to record how its operators
# were built, and must give the 1.0 netlist again. The patched RTL is then
# synthesized with those choices, so that the logic the change leaves alone
# stays close to the 1.0 netlist.
$(ECO_BUILD)/reference/1_synth.v: $(BUILD)/1_synth.v tools/synth_eco.tcl
	mkdir -p $(ECO_BUILD)/logs
	$(call eco_synthesize,$(ECO_BUILD)/reference,-,$(RTL)) > $(ECO_BUILD)/logs/1_synth_reference.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/1_synth_reference.log; exit 1; }
	cmp $@ $(BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.sum: $(ECO_SRC)/patched FORCE
	@$(STAMP) $@ $(ECO_RTL) $(wildcard rtl/*.vh) tools/synth.tcl tools/synth_eco.tcl $(FLOW_COMMON)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.sum $(ECO_BUILD)/reference/1_synth.v
	$(call eco_synthesize,$(ECO_BUILD),$(ECO_BUILD)/reference/reports/synth_choices.txt,$(ECO_RTL)) \
		> $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(ECO_BUILD)/reports/synth.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# the patch
# The committed change list names the registers whose next state changed.
# Their new fan-in cones and the new registers make the patch, which reuses
# every 1.0 net whose cone is built the same way. 1_patched.v is the 1.0
# netlist with the patch applied.
ECO_CHANGES := eco/changes_1.1.txt

$(ECO_BUILD)/eco_patch.txt: $(ECO_CHANGES) $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/final.def \
		flow/eco_patch.py
	python3 flow/eco_patch.py patch $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_CHANGES) $(BUILD)/final.def \
		$@ $(ECO_BUILD)/1_patched.v

# The change list is made on demand, never in the build, and copied into
# eco/ by hand when complete.
eco-changes: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	$(call change_list,$(BUILD)/1_synth.v,$(ECO_BUILD)/1_synth.v,$(BUILD)/synth_stages,$(ECO_BUILD)/synth_stages,$(ECO_BUILD)/changes)
	grep -v "^#" $(ECO_CHANGES) | diff - $(ECO_BUILD)/changes/changes.txt

# Applied a second time with a layout that lacks the 1.1 cells, the patch
# would bring cells under names that the patched netlist holds, and must stop.
eco-patch-clash-fails: $(ECO_BUILD)/1_patched.v
	mkdir -p $(ECO_BUILD)/clash
	@if python3 flow/eco_patch.py patch $(ECO_BUILD)/1_patched.v $(ECO_BUILD)/1_synth.v $(ECO_CHANGES) $(BUILD)/final.def \
		$(ECO_BUILD)/clash/eco_patch.txt $(ECO_BUILD)/clash/1_patched.v 2> $(ECO_BUILD)/clash/patch.log; then \
		echo "the patch took names that the netlist holds"; exit 1; fi
	grep "already holds" $(ECO_BUILD)/clash/patch.log

$(ECO_BUILD)/1_patched.v: $(ECO_BUILD)/eco_patch.txt ;

# the ECO stage on a copy of the 1.0 routed database
# The rebuilt 1.0 layout must be the one that was handed off, byte for byte.
$(ECO_BUILD)/0_release_1.0.odb: $(BUILD)/final.odb $(BUILD)/final.def eco/release_1.0.sha256
	sha256sum --quiet -c eco/release_1.0.sha256
	mkdir -p $(ECO_BUILD)
	cp $< $@

$(ECO_BUILD)/8_eco_route.sum: $(ECO_BUILD)/0_release_1.0.odb $(ECO_BUILD)/eco_patch.txt FORCE
	@$(STAMP) $@ $(ECO_BUILD)/0_release_1.0.odb $(ECO_BUILD)/eco_patch.txt flow/offset_eco.tcl \
		flow/polar_tx_eco.cfg.tcl flow/clock_nets.tcl $(FLOW_ECO_TOOL_OPTIONS) $(LATE_COMMON) $(FLOW_COMMON)

$(ECO_BUILD)/8_eco_route.odb: $(ECO_BUILD)/8_eco_route.sum
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/offset_eco.tcl > $(ECO_BUILD)/logs/8_eco_route.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/8_eco_route.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/logs/8_eco_route.log
	@head -6 $(ECO_BUILD)/reports/8_eco_route_timing.txt

eco-route: $(ECO_BUILD)/8_eco_route.odb

# Every clock sink of 1.0 keeps its insertion, compared before fill in both
# modes at SS and FF.
ECO_CLOCK_PARTS := func_SS func_FF shift_SS shift_FF
ECO_SINKS := $(ECO_BUILD)/clock_sinks

$(ECO_BUILD)/reports/clock_sinks.txt: $(ECO_BUILD)/8_eco_route.odb flow/clock_compare.tcl scripts/clock_report.tcl \
		scripts/load_timing.tcl
	rm -rf $(ECO_SINKS)
	@for layout in release_1.0:$(BUILD)/final.odb eco:$(ECO_BUILD)/8_eco_route.odb; do \
		folder=$(ECO_SINKS)/$${layout%%:*}; mkdir -p $$folder; \
		for part in $(ECO_CLOCK_PARTS); do \
			TIMING_DB=$${layout#*:} TIMING_MODE=$${part%_*} TIMING_CORNER=$${part#*_} CLOCK_PART=$$folder/$$part.txt \
				$(LAYOUT) scripts/clock_report.tcl > $$folder/$$part.log 2>&1 \
				|| { echo "$$folder/$$part stopped"; tail -3 $$folder/$$part.log; exit 1; }; \
		done; \
	done
	$(TCLSH) flow/clock_compare.tcl $(ECO_SINKS)/release_1.0 $(ECO_SINKS)/eco $(subst $() ,$(comma),$(ECO_CLOCK_PARTS)) \
		$(ECO_BUILD)/reports/eco_leaf_sinks.txt $@

# fill and the final database
$(ECO_BUILD)/8_eco.odb: $(ECO_BUILD)/8_eco_route.odb $(ECO_BUILD)/reports/clock_sinks.txt flow/offset_eco_fill.tcl
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) flow/offset_eco_fill.tcl > $(ECO_BUILD)/logs/8_eco.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/8_eco.log; exit 1; }
	@head -6 $(ECO_BUILD)/reports/8_eco_timing.txt

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def: $(ECO_BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(ECO_BUILD),$(ECO_BUILD)/8_eco.odb))

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/final.png

eco-handoff: $(call handoff_views,$(ECO_BUILD))
	@ls $(ECO_BUILD)/handoff

# Release 1.2: SRAM clock buffers sized for their load and spare clusters,
# built as an ECO on the 1.1 layout

# The rebuilt 1.1 layout must be the one that was handed off, byte for byte.
$(SPARE_BUILD)/0_release_1.1.odb: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def eco/release_1.1.sha256
	sha256sum --quiet -c eco/release_1.1.sha256
	mkdir -p $(SPARE_BUILD)/logs
	cp $< $@

$(SPARE_BUILD)/8_spare_route.sum: $(SPARE_BUILD)/0_release_1.1.odb FORCE
	@$(STAMP) $@ $(SPARE_BUILD)/0_release_1.1.odb flow/spare_eco.tcl flow/spare_plan.py flow/polar_tx_spare.cfg.tcl \
		flow/clock_nets.tcl constraints/polar_tx_clock_transition.sdc $(FLOW_ECO_TOOL_OPTIONS) $(LATE_COMMON) $(FLOW_COMMON)

$(SPARE_BUILD)/8_spare_route.odb: $(SPARE_BUILD)/8_spare_route.sum
	FLOW_BUILD=$(SPARE_BUILD) $(LAYOUT) flow/spare_eco.tcl > $(SPARE_BUILD)/logs/8_spare_route.log 2>&1 \
		|| { tail -20 $(SPARE_BUILD)/logs/8_spare_route.log; exit 1; }
	@grep "^spare:" $(SPARE_BUILD)/logs/8_spare_route.log
	@head -6 $(SPARE_BUILD)/reports/8_spare_route_timing.txt

spare-route: $(SPARE_BUILD)/8_spare_route.odb

# Every clock sink of 1.1 keeps its insertion, compared before fill in both
# modes at SS and FF, with the transition limit read.
SPARE_SINKS := $(SPARE_BUILD)/clock_sinks
SPARE_SDC := constraints/polar_tx_clock_transition.sdc

$(SPARE_BUILD)/reports/clock_sinks.txt: $(SPARE_BUILD)/8_spare_route.odb flow/spare_clock_compare.tcl \
		scripts/clock_report.tcl scripts/load_timing.tcl
	rm -rf $(SPARE_SINKS)
	@for layout in release_1.1:$(ECO_BUILD)/final.odb spare:$(SPARE_BUILD)/8_spare_route.odb; do \
		folder=$(SPARE_SINKS)/$${layout%%:*}; mkdir -p $$folder; \
		for part in $(ECO_CLOCK_PARTS); do \
			TIMING_DB=$${layout#*:} TIMING_MODE=$${part%_*} TIMING_CORNER=$${part#*_} CLOCK_PART=$$folder/$$part.txt \
				TIMING_EXTRA_SDC=$(SPARE_SDC) $(LAYOUT) scripts/clock_report.tcl > $$folder/$$part.log 2>&1 \
				|| { echo "$$folder/$$part stopped"; tail -3 $$folder/$$part.log; exit 1; }; \
		done; \
	done
	$(TCLSH) flow/spare_clock_compare.tcl $(SPARE_SINKS)/release_1.1 $(SPARE_SINKS)/spare \
		$(subst $() ,$(comma),$(ECO_CLOCK_PARTS)) $(SPARE_BUILD)/reports/spare_leaf_sinks.txt $@

# fill and the final database
$(SPARE_BUILD)/8_spare.odb: $(SPARE_BUILD)/8_spare_route.odb $(SPARE_BUILD)/reports/clock_sinks.txt \
		flow/spare_eco_fill.tcl
	FLOW_BUILD=$(SPARE_BUILD) $(LAYOUT) flow/spare_eco_fill.tcl > $(SPARE_BUILD)/logs/8_spare.log 2>&1 \
		|| { tail -20 $(SPARE_BUILD)/logs/8_spare.log; exit 1; }
	@head -6 $(SPARE_BUILD)/reports/8_spare_timing.txt

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def: $(SPARE_BUILD)/8_spare.odb ;
$(eval $(call layout_views,$(SPARE_BUILD),$(SPARE_BUILD)/8_spare.odb,$(SPARE_SDC)))

spare: $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/reports/final.png

# the spare map for the top, as the ECO wrote it
$(SPARE_BUILD)/handoff/$(TOP)_spares.txt: $(SPARE_BUILD)/8_spare.odb
	mkdir -p $(SPARE_BUILD)/handoff
	cp $(SPARE_BUILD)/reports/spare_map.txt $@

spare-handoff: $(call handoff_views,$(SPARE_BUILD)) $(SPARE_BUILD)/handoff/$(TOP)_spares.txt
	@ls $(SPARE_BUILD)/handoff

# Release 1.3: transfer hold, built as a metal-only fix on the 1.2 spares
# Its patches apply on top of those of 1.1, to copies of the 1.1 sources.
METAL_PATCHES := $(wildcard eco/metal/*.patch)

$(METAL_SRC)/patched.sum: $(ECO_SRC)/patched FORCE
	@$(STAMP) $@ $(ECO_SRC)/patched.sum $(METAL_PATCHES)

$(METAL_SRC)/patched: $(METAL_SRC)/patched.sum
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

metal-sources: $(METAL_SRC)/patched

# the 1.3 reference netlist, made without the layout
# The 1.3 RTL is synthesized with the build choices of 1.1, the registers
# that it changes are listed against the 1.1 synthesis, and their cones go
# into the 1.1 patched netlist under names of their own. The fix in metal is
# proved equal to this netlist, so a wrong connection in its patch table
# cannot be copied into the reference.
METAL_CHANGES := eco/metal/changes_1.3.txt
METAL_TWIN_SWAP := eco13__22208_ A1 B2

$(METAL_SYNTH)/1_synth.sum: $(METAL_SRC)/patched FORCE
	@$(STAMP) $@ $(METAL_RTL) $(wildcard rtl/*.vh) tools/synth.tcl tools/synth_eco.tcl $(FLOW_COMMON)

$(METAL_SYNTH)/1_synth.v: $(METAL_SYNTH)/1_synth.sum $(ECO_BUILD)/1_synth.v
	mkdir -p $(METAL_BUILD)/logs
	$(call eco_synthesize,$(METAL_SYNTH),$(ECO_BUILD)/reports/synth_choices.txt,$(METAL_RTL)) \
		> $(METAL_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(METAL_SYNTH)/reports/synth.txt

$(METAL_BUILD)/1_reference.v: $(METAL_CHANGES) $(METAL_SYNTH)/1_synth.v $(ECO_BUILD)/1_patched.v flow/eco_patch.py
	python3 flow/eco_patch.py patch --prefix eco13_ $(ECO_BUILD)/1_patched.v $(METAL_SYNTH)/1_synth.v $(METAL_CHANGES) - \
		$(METAL_BUILD)/reference_patch.txt $@

metal-reference: $(METAL_BUILD)/1_reference.v

metal-changes: $(METAL_SYNTH)/1_synth.v $(ECO_BUILD)/1_synth.v
	$(call change_list,$(ECO_BUILD)/1_synth.v,$(METAL_SYNTH)/1_synth.v,$(ECO_BUILD)/synth_stages,$(METAL_SYNTH)/synth_stages,$(METAL_BUILD)/changes)
	grep -v "^#" $(METAL_CHANGES) | diff - $(METAL_BUILD)/changes/changes.txt

# the fix on a copy of the 1.2 routed database
# The rebuilt 1.2 layout must be the one that was handed off, byte for byte.
$(METAL_BUILD)/0_release_1.2.odb: $(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def eco/release_1.2.sha256
	sha256sum --quiet -c eco/release_1.2.sha256
	mkdir -p $(METAL_BUILD)/logs
	cp $< $@

$(METAL_BUILD)/8_metal_route.sum: $(METAL_BUILD)/0_release_1.2.odb FORCE
	@$(STAMP) $@ $(METAL_BUILD)/0_release_1.2.odb eco/metal/netlist_patch.tsv flow/metal_fix.tcl \
		flow/polar_tx_metal.cfg.tcl flow/clock_nets.tcl $(SPARE_SDC) $(FLOW_ECO_TOOL_OPTIONS) $(LATE_COMMON) $(FLOW_COMMON)

$(METAL_BUILD)/8_metal_route.odb: $(METAL_BUILD)/8_metal_route.sum
	FLOW_BUILD=$(METAL_BUILD) $(LAYOUT) flow/metal_fix.tcl > $(METAL_BUILD)/logs/8_metal_route.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/logs/8_metal_route.log; exit 1; }
	@grep "^metal:" $(METAL_BUILD)/logs/8_metal_route.log
	@head -6 $(METAL_BUILD)/reports/8_metal_route_timing.txt

$(METAL_BUILD)/8_metal_route.v: $(METAL_BUILD)/8_metal_route.odb ;

metal-route: $(METAL_BUILD)/8_metal_route.odb

# Every clock sink of 1.2 keeps its insertion, in both modes at SS and FF.
METAL_SINKS := $(METAL_BUILD)/clock_sinks

$(METAL_BUILD)/reports/clock_sinks.txt: $(METAL_BUILD)/8_metal_route.odb flow/metal_clock_compare.tcl \
		scripts/clock_report.tcl scripts/load_timing.tcl
	rm -rf $(METAL_SINKS)
	@for layout in release_1.2:$(SPARE_BUILD)/final.odb metal:$(METAL_BUILD)/8_metal_route.odb; do \
		folder=$(METAL_SINKS)/$${layout%%:*}; mkdir -p $$folder; \
		for part in $(ECO_CLOCK_PARTS); do \
			TIMING_DB=$${layout#*:} TIMING_MODE=$${part%_*} TIMING_CORNER=$${part#*_} CLOCK_PART=$$folder/$$part.txt \
				TIMING_EXTRA_SDC=$(SPARE_SDC) $(LAYOUT) scripts/clock_report.tcl > $$folder/$$part.log 2>&1 \
				|| { echo "$$folder/$$part stopped"; tail -3 $$folder/$$part.log; exit 1; }; \
		done; \
	done
	$(TCLSH) flow/metal_clock_compare.tcl $(METAL_SINKS)/release_1.2 $(METAL_SINKS)/metal \
		$(subst $() ,$(comma),$(ECO_CLOCK_PARTS)) $@

# No fill or cell changes: the routed database is the final one once its
# clock sinks are judged.
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/8_metal_route.odb $(METAL_BUILD)/reports/clock_sinks.txt
	cp $(METAL_BUILD)/8_metal_route.odb $@
	cp $(METAL_BUILD)/8_metal_route.def $(METAL_BUILD)/final.def

$(METAL_BUILD)/final.def: $(METAL_BUILD)/final.odb ;
$(eval $(call layout_views,$(METAL_BUILD),$(METAL_BUILD)/final.odb,$(SPARE_SDC)))

# the layout picture of the fix, with the spares that it uses marked
$(METAL_BUILD)/reports/spares_used.png: $(METAL_BUILD)/final.gds $(METAL_BUILD)/handoff/$(TOP)_spares.txt \
		scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py $< $(METAL_BUILD)/handoff/$(TOP)_spares.txt \
		$(filter %_1x_220121a.lef,$(LAYOUT_LEFS)) --out $@ --zoom $(METAL_BUILD)/reports/spares_used_zoom.png

metal: $(METAL_BUILD)/final.gds $(METAL_BUILD)/reports/final.png $(METAL_BUILD)/reports/spares_used.png

# the spare map for the top, with the spares that the fix uses
$(METAL_BUILD)/handoff/$(TOP)_spares.txt: $(METAL_BUILD)/final.odb $(SPARE_BUILD)/reports/spare_map.txt
	mkdir -p $(METAL_BUILD)/handoff
	awk -F'\t' 'NR == FNR { if ($$1 == "spare") used[$$2] = 1; next } \
		FNR == 1 { print $$0 "\tuse"; next } { print $$0 "\t" ($$2 in used ? "used" : "free") }' \
		$(METAL_BUILD)/reports/metal_changes.txt $(SPARE_BUILD)/reports/spare_map.txt > $@

metal-equivalence: $(METAL_EQ_DIR)/pass $(METAL_EQ_TWIN)/fails

# The rebuilt 1.3 layout must be the one that was handed off, byte for byte.
metal-checksums: $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def
	sha256sum --quiet -c eco/release_1.3.sha256

# The places where metal lies inside a clock net's non-default spacing, on
# 1.2 and on 1.3, with each pair's coupling from an SS extraction of 1.3 that
# keeps every coupling capacitance
METAL_SPACING := $(METAL_BUILD)/clock_spacing

metal-clock-spacing: $(METAL_BUILD)/final.odb $(SPARE_BUILD)/final.odb scripts/clock_spacing.tcl \
		scripts/coupling_spef.tcl
	mkdir -p $(METAL_SPACING)
	COUPLING_DB=$(METAL_BUILD)/final.odb COUPLING_SPEF=$(METAL_SPACING)/polar_tx_SS_coupling.spef \
		$(LAYOUT) scripts/coupling_spef.tcl > $(METAL_SPACING)/extract.log 2>&1 \
		|| { tail -20 $(METAL_SPACING)/extract.log; exit 1; }
	SPACING_DB=$(SPARE_BUILD)/final.odb SPACING_FIX_NETS=$(METAL_BUILD)/reports/metal_changes.txt \
		SPACING_OUT=$(METAL_SPACING)/clock_spacing_1.2.tsv $(LAYOUT) scripts/clock_spacing.tcl \
		> $(METAL_SPACING)/spacing_1.2.log 2>&1 || { tail -20 $(METAL_SPACING)/spacing_1.2.log; exit 1; }
	SPACING_DB=$(METAL_BUILD)/final.odb SPACING_FIX_NETS=$(METAL_BUILD)/reports/metal_changes.txt \
		SPACING_SPEF=$(METAL_SPACING)/polar_tx_SS_coupling.spef SPACING_OUT=$(METAL_SPACING)/clock_spacing_1.3.tsv \
		$(LAYOUT) scripts/clock_spacing.tcl > $(METAL_SPACING)/spacing_1.3.log 2>&1 \
		|| { tail -20 $(METAL_SPACING)/spacing_1.3.log; exit 1; }
	@column -t -s '	' $(METAL_SPACING)/clock_spacing_1.3.tsv
	@column -t -s '	' $(METAL_SPACING)/clock_spacing_1.3_nets.tsv

# the chain description, with the two flops that the fix adds to the aclk
# chain
$(METAL_BUILD)/handoff/$(TOP)_chains.tsv: $(METAL_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(METAL_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(METAL_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(METAL_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/9_chains.log; exit 1; }
	cp $(METAL_BUILD)/scan/chains.tsv $@

metal-handoff: $(METAL_SRC)/patched $(METAL_BUILD)/1_reference.v metal-checksums $(call handoff_views,$(METAL_BUILD)) $(METAL_BUILD)/handoff/$(TOP)_spares.txt \
		$(METAL_BUILD)/handoff/$(TOP)_chains.tsv $(METAL_BUILD)/reports/spares_used.png
	@ls $(METAL_BUILD)/handoff

# the 1.3 testbench on the 1.3.2 RTL, with its coverage and mutants
metal-bench: $(METAL_STATUS_SRC)/patched
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/$(TOP)_metal_bench

include scripts/metal_status.mk

# Release 2.0: the 1.3 function in the 4:3 slot, a full implementation from
# synthesis of the 1.3 RTL with the flow of 1.0 and settings of its own
COMPACT_LAYOUT = FLOW_BUILD=$(COMPACT_BUILD) FLOW_SETTINGS=$(COMPACT_SETTINGS) $(LAYOUT)
COMPACT_COMMON := $(FLOW_COMMON) $(COMPACT_SETTINGS)
COMPACT_SPARE_FILES := flow/compact_spares.tcl flow/spare_plan.py

$(COMPACT_BUILD)/1_synth.sum: $(METAL_SRC)/patched FORCE
	@$(STAMP) $@ $(METAL_RTL) $(wildcard rtl/*.vh) tools/synth.tcl $(FLOW_COMMON)

$(COMPACT_BUILD)/1_synth.v: $(COMPACT_BUILD)/1_synth.sum
	mkdir -p $(COMPACT_BUILD)/logs
	$(call synthesize,$(COMPACT_BUILD),$(METAL_RTL)) > $(COMPACT_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(COMPACT_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(COMPACT_BUILD)/reports/synth.txt

compact-synth: $(COMPACT_BUILD)/1_synth.v

# $(call compact_stage,STAGE,INPUT,SCRIPT,FILES,SUMMARY COMMAND)
define compact_stage
$(COMPACT_BUILD)/$(1).sum: $(COMPACT_BUILD)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(3) $(4) $$(COMPACT_COMMON)

$(COMPACT_BUILD)/$(1).odb: $(COMPACT_BUILD)/$(1).sum
	$$(COMPACT_LAYOUT) $(3) > $(COMPACT_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(COMPACT_BUILD)/logs/$(1).log; exit 1; }
	@$(5)

$(COMPACT_BUILD)/$(1).def: $(COMPACT_BUILD)/$(1).odb ;
endef

$(eval $(call compact_stage,2_floorplan,1_synth.v,flow/compact_floorplan.tcl,\
	flow/compact_pins.tcl flow/compact_pdn.tcl flow/scan.tcl,grep -E "^(floorplan|pdn):" $(COMPACT_BUILD)/logs/2_floorplan.log))
$(eval $(call compact_stage,3_global_place,2_floorplan.odb,flow/global_place.tcl,flow/scan.tcl,\
	grep "^scan chain" $(COMPACT_BUILD)/logs/3_global_place.log))
$(eval $(call compact_stage,4_place,3_global_place.odb,flow/place.tcl,$(COMPACT_SPARE_FILES),\
	head -8 $(COMPACT_BUILD)/reports/place_timing.txt))
$(eval $(call compact_stage,5_cts,4_place.odb,flow/cts.tcl,flow/balance.tcl flow/clock_nets.tcl \
	constraints/polar_tx_clock_transition.sdc $(LATE_COMMON),head -6 $(COMPACT_BUILD)/reports/5_cts_timing.txt))
$(eval $(call compact_stage,7_route,5_cts.odb,flow/route.tcl,$(LATE_COMMON),\
	head -6 $(COMPACT_BUILD)/reports/7_route_timing.txt))
$(eval $(call compact_stage,8_eco,7_route.odb,flow/eco.tcl,$(LATE_COMMON),\
	head -6 $(COMPACT_BUILD)/reports/8_eco_timing.txt))

compact-floorplan: $(COMPACT_BUILD)/2_floorplan.odb
compact-global-place: $(COMPACT_BUILD)/3_global_place.odb
compact-place: $(COMPACT_BUILD)/4_place.odb
compact-cts: $(COMPACT_BUILD)/5_cts.odb
compact-route: $(COMPACT_BUILD)/7_route.odb

$(COMPACT_BUILD)/final.odb $(COMPACT_BUILD)/final.def: $(COMPACT_BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(COMPACT_BUILD),$(COMPACT_BUILD)/8_eco.odb,$(SPARE_SDC),$(COMPACT_SETTINGS)))
$(COMPACT_BUILD)/handoff/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(COMPACT_BUILD)/handoff/$(TOP)_$(corner).spef): \
	$(COMPACT_SETTINGS)

# floorplan and scan targets of 2.0, with its own outline figures and the
# serializer pins held to the 1.0 layout's places
COMPACT_CHECK = CHECK_SETTINGS=$(COMPACT_SETTINGS) CHECK_PIN_REFERENCE=$(BUILD)/2_floorplan.def \
	CHECK_OFF_CHAIN='spare_c*_flop*'

compact-check-floorplan: $(COMPACT_BUILD)/2_floorplan.def $(COMPACT_BUILD)/3_global_place.def $(BUILD)/2_floorplan.def
	$(COMPACT_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	$(COMPACT_CHECK) CHECK_STAGE=global CHECK_DEF=$(COMPACT_BUILD)/3_global_place.def $(LAYOUT) scripts/check_floorplan.tcl

compact-check-placed: $(COMPACT_BUILD)/4_place.def $(BUILD)/2_floorplan.def
	$(COMPACT_CHECK) CHECK_STAGE=placed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

# The macro-gap rule must fail once a delay line is moved within a row piece
# of the other.
compact-check-floorplan-fails: $(COMPACT_BUILD)/2_floorplan.def $(BUILD)/2_floorplan.def
	mkdir -p $(COMPACT_BUILD)/floorplan_macro_gap
	awk -f tests/cases/floorplan_macro_gap/shift_delay_line.awk $< > $(COMPACT_BUILD)/floorplan_macro_gap/2_floorplan.def
	@if $(COMPACT_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BUILD)/floorplan_macro_gap/2_floorplan.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(COMPACT_BUILD)/floorplan_macro_gap/check.log 2>&1; then \
		echo "the floorplan check passed a delay line moved within a row piece of the other"; exit 1; fi
	grep "^FAIL macro_gap" $(COMPACT_BUILD)/floorplan_macro_gap/check.log

# The 2.0 layout must rebuild to the checksums of the one handed off.
compact-checksums: $(COMPACT_BUILD)/final.odb $(COMPACT_BUILD)/final.def
	sha256sum --quiet -c eco/release_2.0.sha256

# the chain description, with the spare flops off the chains, and the spare
# map for the top
$(COMPACT_BUILD)/handoff/$(TOP)_chains.tsv: $(COMPACT_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(COMPACT_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(COMPACT_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(COMPACT_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(COMPACT_BUILD)/logs/9_chains.log; exit 1; }
	cp $(COMPACT_BUILD)/scan/chains.tsv $@

$(COMPACT_BUILD)/handoff/$(TOP)_spares.txt: $(COMPACT_BUILD)/final.odb scripts/spare_map.tcl
	mkdir -p $(COMPACT_BUILD)/handoff
	SPARE_DB=$< SPARE_MAP=$@ $(LAYOUT) scripts/spare_map.tcl > $(COMPACT_BUILD)/logs/9_spares.log 2>&1 \
		|| { tail -20 $(COMPACT_BUILD)/logs/9_spares.log; exit 1; }
	@grep "^spare map:" $(COMPACT_BUILD)/logs/9_spares.log

compact-views: $(call handoff_views,$(COMPACT_BUILD)) $(COMPACT_BUILD)/handoff/$(TOP)_chains.tsv \
	$(COMPACT_BUILD)/handoff/$(TOP)_spares.txt

compact-handoff: $(METAL_SRC)/patched compact-checksums compact-views
	@ls $(COMPACT_BUILD)/handoff

# equivalence of the placed netlist with the 1.3 RTL
compact-equivalence: $(COMPACT_EQ_DIR)/pass

# early sign-off on the placed DEF
compact-early: $(COMPACT_BUILD)/3_global_place.def
	signoff run signoff/$(TOP)_compact.toml --early $< --out $(SIGNOFF_OUT)/$(TOP)_compact_early

# the trials of the two capture-row arrangements, each to global routing of
# the placed layout in a folder of its own
COMPACT_TRIALS := north south
COMPACT_TRIAL = build/polar_tx_compact_trial
TRIAL_ADJUSTMENT := $(shell sed -n 's/^set route_adjustment //p' flow/polar_tx.cfg.tcl)

compact-trials: $(foreach trial,$(COMPACT_TRIALS),$(COMPACT_TRIAL)/$(trial)/reports/trial.txt)

$(COMPACT_TRIAL)/%/reports/trial.txt: $(COMPACT_BUILD)/1_synth.v flow/compact_trial.tcl flow/compact_floorplan.tcl \
		flow/compact_pins.tcl flow/compact_pdn.tcl $(COMPACT_COMMON) scripts/layout_picture.tcl scripts/congestion_map.py
	rm -rf $(COMPACT_TRIAL)/$*
	mkdir -p $(COMPACT_TRIAL)/$*/logs
	cp $(COMPACT_BUILD)/1_synth.v $(COMPACT_TRIAL)/$*/
	sed -e 's/^set capture_arrangement .*/set capture_arrangement $*/' -e 's/^set spare_script .*/set spare_script ""/' \
		$(COMPACT_SETTINGS) > $(COMPACT_TRIAL)/$*/settings.tcl
	for stage in 2_floorplan:compact_floorplan 3_global_place:global_place 4_place:place 6_trial:compact_trial; do \
		FLOW_BUILD=$(COMPACT_TRIAL)/$* FLOW_SETTINGS=$(COMPACT_TRIAL)/$*/settings.tcl $(LAYOUT) flow/$${stage#*:}.tcl \
			> $(COMPACT_TRIAL)/$*/logs/$${stage%%:*}.log 2>&1 || { tail -20 $(COMPACT_TRIAL)/$*/logs/$${stage%%:*}.log; exit 1; }; \
	done
	PICTURE_DEF=$(COMPACT_TRIAL)/$*/4_place.def PICTURE_PNG=$(COMPACT_TRIAL)/$*/reports/4_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > $(COMPACT_TRIAL)/$*/logs/picture.log 2>&1
	python3 scripts/congestion_map.py $(COMPACT_TRIAL)/$*/6_trial.guide $(COMPACT_TRIAL)/$*/6_trial.def \
		$(COMPACT_TRIAL)/$*/reports/congestion.png --wires-only --adjustment $(TRIAL_ADJUSTMENT) \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --summary $(COMPACT_TRIAL)/$*/reports/congestion.txt
	@cat $@ $(COMPACT_TRIAL)/$*/reports/congestion.txt

# Release 2.2: power recovery in the 2.0 slot, the 1.3 RTL with a patch of
# its own (packed delay lines and a clock gate for each register-file clock
# pin), which made 2.1, and the capture and status mends of eco/status, a full
# implementation from synthesis with 2.0's outline and flow
LP_PATCHES := $(wildcard eco/low_power/*.patch)

$(LP21_SRC)/patched.sum: $(METAL_SRC)/patched FORCE
	@mkdir -p $(LP21_SRC)
	@$(STAMP) $@ $(METAL_SRC)/patched.sum $(LP_PATCHES)

$(LP21_SRC)/patched: $(LP21_SRC)/patched.sum
	rm -rf $(LP21_SRC)/rtl $(LP21_SRC)/model $(LP21_SRC)/tb
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(LP21_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -d $(LP21_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(LP_SRC)/patched.sum: $(LP21_SRC)/patched FORCE
	@mkdir -p $(LP_SRC)
	@$(STAMP) $@ $(LP21_SRC)/patched.sum $(STATUS_PATCHES)

$(LP_SRC)/patched: $(LP_SRC)/patched.sum
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb
	cp -r $(LP21_SRC)/rtl $(LP21_SRC)/model $(LP21_SRC)/tb $(LP_SRC)/
	for patch in $(STATUS_PATCHES); do \
		patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

lp-sources: $(LP_SRC)/patched

LP_LAYOUT = FLOW_BUILD=$(LP_BUILD) FLOW_SETTINGS=$(LP_SETTINGS) $(LAYOUT)
LP_COMMON := $(FLOW_COMMON) $(COMPACT_SETTINGS) $(LP_SETTINGS)

$(LP_BUILD)/1_synth.sum: $(LP_SRC)/patched FORCE
	@$(STAMP) $@ $(LP_RTL) $(wildcard rtl/*.vh) tools/synth.tcl $(FLOW_COMMON)

$(LP_BUILD)/1_synth.v: $(LP_BUILD)/1_synth.sum
	mkdir -p $(LP_BUILD)/logs
	$(call synthesize,$(LP_BUILD),$(LP_RTL)) > $(LP_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(LP_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(LP_BUILD)/reports/synth.txt

lp-synth: $(LP_BUILD)/1_synth.v

# $(call lp_stage,STAGE,INPUT,SCRIPT,FILES,SUMMARY COMMAND)
define lp_stage
$(LP_BUILD)/$(1).sum: $(LP_BUILD)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(3) $(4) $$(LP_COMMON)

$(LP_BUILD)/$(1).odb: $(LP_BUILD)/$(1).sum
	$$(LP_LAYOUT) $(3) > $(LP_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(LP_BUILD)/logs/$(1).log; exit 1; }
	@$(5)

$(LP_BUILD)/$(1).def: $(LP_BUILD)/$(1).odb ;
endef

$(eval $(call lp_stage,2_floorplan,1_synth.v,flow/compact_floorplan.tcl,\
	flow/compact_pins.tcl flow/compact_pdn.tcl flow/scan.tcl flow/polar_tx_compact_pins.tsv,grep -E "^(floorplan|pdn|pins):" $(LP_BUILD)/logs/2_floorplan.log))
$(eval $(call lp_stage,3_global_place,2_floorplan.odb,flow/global_place.tcl,flow/scan.tcl,\
	grep "^scan chain" $(LP_BUILD)/logs/3_global_place.log))
$(eval $(call lp_stage,4_place,3_global_place.odb,flow/place.tcl,$(COMPACT_SPARE_FILES),\
	head -8 $(LP_BUILD)/reports/place_timing.txt))
$(eval $(call lp_stage,5_cts,4_place.odb,flow/cts.tcl,flow/balance.tcl flow/clock_nets.tcl \
	constraints/polar_tx_clock_transition.sdc $(LATE_COMMON),grep "^macro clock gate" $(LP_BUILD)/logs/5_cts.log; \
	head -6 $(LP_BUILD)/reports/5_cts_timing.txt))
$(eval $(call lp_stage,7_route,5_cts.odb,flow/route.tcl,$(LATE_COMMON),\
	head -6 $(LP_BUILD)/reports/7_route_timing.txt))
$(eval $(call lp_stage,8_eco,7_route.odb,flow/eco.tcl,flow/tie_stubs.tcl $(LATE_COMMON),\
	grep "^tie stubs:" $(LP_BUILD)/logs/8_eco.log; head -6 $(LP_BUILD)/reports/8_eco_timing.txt))

lp-floorplan: $(LP_BUILD)/2_floorplan.odb
lp-global-place: $(LP_BUILD)/3_global_place.odb
lp-place: $(LP_BUILD)/4_place.odb
lp-cts: $(LP_BUILD)/5_cts.odb
lp-route: $(LP_BUILD)/7_route.odb

$(LP_BUILD)/final.odb $(LP_BUILD)/final.def: $(LP_BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(LP_BUILD),$(LP_BUILD)/8_eco.odb,$(SPARE_SDC),$(LP_SETTINGS)))
$(LP_BUILD)/handoff/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(LP_BUILD)/handoff/$(TOP)_$(corner).spef): \
	$(COMPACT_SETTINGS) $(LP_SETTINGS)

# The floorplan check holds 2.1's own figures and compares the outline, every
# macro, every signal pin and every supply pin with the 2.0 floorplan.
LP_CHECK = CHECK_SETTINGS=$(LP_SETTINGS) CHECK_PIN_REFERENCE=$(BUILD)/2_floorplan.def \
	CHECK_LAYOUT_REFERENCE=$(COMPACT_BUILD)/2_floorplan.def CHECK_OFF_CHAIN='spare_c*_flop*'

lp-check-floorplan: $(LP_BUILD)/2_floorplan.def $(LP_BUILD)/3_global_place.def $(BUILD)/2_floorplan.def \
		$(COMPACT_BUILD)/2_floorplan.def
	$(LP_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(LP_BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	$(LP_CHECK) CHECK_STAGE=global CHECK_DEF=$(LP_BUILD)/3_global_place.def $(LAYOUT) scripts/check_floorplan.tcl

lp-check-placed: $(LP_BUILD)/4_place.def $(BUILD)/2_floorplan.def $(COMPACT_BUILD)/2_floorplan.def
	$(LP_CHECK) CHECK_STAGE=placed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

# The check must fail on a 2.1 floorplan with one signal pin off its 2.0
# place.
lp-check-floorplan-fails: $(LP_BUILD)/2_floorplan.def $(BUILD)/2_floorplan.def $(COMPACT_BUILD)/2_floorplan.def
	mkdir -p $(LP_BUILD)/floorplan_pin_moved
	awk -f tests/cases/floorplan_pin_moved/move_pin.awk $< > $(LP_BUILD)/floorplan_pin_moved/2_floorplan.def
	@if $(LP_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(LP_BUILD)/floorplan_pin_moved/2_floorplan.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(LP_BUILD)/floorplan_pin_moved/check.log 2>&1; then \
		echo "the floorplan check passed a signal pin off its 2.0 place"; exit 1; fi
	grep "^FAIL reference_pins" $(LP_BUILD)/floorplan_pin_moved/check.log

lp-checksums: $(LP_BUILD)/final.odb $(LP_BUILD)/final.def
	sha256sum --quiet -c eco/release_2.2.sha256

# the chain description and the spare map for the top
$(LP_BUILD)/handoff/$(TOP)_chains.tsv: $(LP_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(LP_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(LP_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(LP_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(LP_BUILD)/logs/9_chains.log; exit 1; }
	cp $(LP_BUILD)/scan/chains.tsv $@

$(LP_BUILD)/handoff/$(TOP)_spares.txt: $(LP_BUILD)/final.odb scripts/spare_map.tcl
	mkdir -p $(LP_BUILD)/handoff
	SPARE_DB=$< SPARE_MAP=$@ $(LAYOUT) scripts/spare_map.tcl > $(LP_BUILD)/logs/9_spares.log 2>&1 \
		|| { tail -20 $(LP_BUILD)/logs/9_spares.log; exit 1; }
	@grep "^spare map:" $(LP_BUILD)/logs/9_spares.log

lp-views: $(call handoff_views,$(LP_BUILD)) $(LP_BUILD)/handoff/$(TOP)_chains.tsv \
	$(LP_BUILD)/handoff/$(TOP)_spares.txt

lp-handoff: $(LP_SRC)/patched lp-checksums lp-views
	@ls $(LP_BUILD)/handoff

# equivalence of the placed netlist with the 2.2 RTL
lp-equivalence: $(LP_EQ_DIR)/pass

# Transition at each register-file clock pin with its gate at every ICG
# size, on the routed layout at SS, from which the gate sizes were chosen
lp-gate-sizes: $(LP_BUILD)/final.odb scripts/gate_sizes.tcl
	mkdir -p build/own_checks_low_power
	TIMING_DB=$< TIMING_MODE=func TIMING_CORNER=SS FLOW_SETTINGS=$(LP_SETTINGS) \
		GATE_SIZES_REPORT=build/own_checks_low_power/gate_sizes.tsv $(LAYOUT) scripts/gate_sizes.tcl \
		> build/own_checks_low_power/gate_sizes.log 2>&1 || { tail -5 build/own_checks_low_power/gate_sizes.log; exit 1; }
	@grep "^gate sizes:" build/own_checks_low_power/gate_sizes.log

# Power by unit and kind from the sign-off run's per-instance power, and the
# figure with both delay lines served from memory. Both must be within the
# specification's 23.5 mW (section Release 2.1).
LP_POWER_LIMIT := 23.5

lp-power-table:
	python3 scripts/power_table.py $(SIGNOFF_OUT)/$(TOP)_low_power --phase-from-memory --limit $(LP_POWER_LIMIT) \
		--rst $(SIGNOFF_OUT)/$(TOP)_low_power/power_table.rst

# The table must refuse a per-instance power file with a cut line.
power-table-fails:
	@mkdir -p build
	@if python3 scripts/power_table.py tests/cases/power_table_bad > build/power_table_bad.log 2>&1; then \
		echo "the power table passed a cut per-instance power file"; exit 1; fi
	grep "instances.tsv line 6" build/power_table_bad.log

# early sign-off on the placed DEF
lp-early: $(LP_BUILD)/3_global_place.def
	signoff run signoff/$(TOP)_low_power.toml --early $< --out $(SIGNOFF_OUT)/$(TOP)_low_power_early

# Release 3.0: the 2.1 function on the kit's 64x64 register files and
# 256x34 capture memories in the 3:2 slot, the 2.1 RTL with a patch of its
# own to the memory wrappers, a full implementation from synthesis
SMALL_PATCHES := $(wildcard eco/small/*.patch)

$(SMALL_SRC)/patched.sum: $(LP21_SRC)/patched FORCE
	@mkdir -p $(SMALL_SRC)
	@$(STAMP) $@ $(LP21_SRC)/patched.sum $(SMALL_PATCHES)

$(SMALL_SRC)/patched: $(SMALL_SRC)/patched.sum
	rm -rf $(SMALL_SRC)/rtl $(SMALL_SRC)/model $(SMALL_SRC)/tb
	cp -r $(LP21_SRC)/rtl $(LP21_SRC)/model $(LP21_SRC)/tb $(SMALL_SRC)/
	for patch in $(SMALL_PATCHES); do \
		patch -d $(SMALL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

small-sources: $(SMALL_SRC)/patched

$(SMALL_BUILD)/1_synth.sum: $(SMALL_SRC)/patched FORCE
	@$(STAMP) $@ $(SMALL_RTL) $(wildcard rtl/*.vh) tools/synth.tcl $(FLOW_COMMON) $(SMALL_MACROS)

$(SMALL_BUILD)/1_synth.v: $(SMALL_BUILD)/1_synth.sum
	mkdir -p $(SMALL_BUILD)/logs
	SYNTH_SETTINGS=$(SMALL_MACROS) $(call synthesize,$(SMALL_BUILD),$(SMALL_RTL)) > $(SMALL_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(SMALL_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(SMALL_BUILD)/reports/synth.txt

small-synth: $(SMALL_BUILD)/1_synth.v

SMALL_LAYOUT = FLOW_BUILD=$(SMALL_BUILD) FLOW_SETTINGS=$(SMALL_SETTINGS) $(LAYOUT)
SMALL_COMMON := $(FLOW_COMMON) $(COMPACT_SETTINGS) $(LP_SETTINGS) $(SMALL_MACROS) $(SMALL_SETTINGS)

# $(call small_stage,STAGE,INPUT,SCRIPT,FILES,SUMMARY COMMAND)
define small_stage
$(SMALL_BUILD)/$(1).sum: $(SMALL_BUILD)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(3) $(4) $$(SMALL_COMMON)

$(SMALL_BUILD)/$(1).odb: $(SMALL_BUILD)/$(1).sum
	$$(SMALL_LAYOUT) $(3) > $(SMALL_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(SMALL_BUILD)/logs/$(1).log; exit 1; }
	@$(5)

$(SMALL_BUILD)/$(1).def: $(SMALL_BUILD)/$(1).odb ;
endef

$(eval $(call small_stage,2_floorplan,1_synth.v,flow/small_floorplan.tcl,\
	flow/small_pins.tcl flow/compact_pdn.tcl flow/scan.tcl,grep -E "^(floorplan|pdn|pins):" $(SMALL_BUILD)/logs/2_floorplan.log))
$(eval $(call small_stage,3_global_place,2_floorplan.odb,flow/global_place.tcl,flow/scan.tcl,\
	grep "^scan chain" $(SMALL_BUILD)/logs/3_global_place.log))
$(eval $(call small_stage,4_place,3_global_place.odb,flow/place.tcl,$(COMPACT_SPARE_FILES),\
	head -8 $(SMALL_BUILD)/reports/place_timing.txt))
$(eval $(call small_stage,5_cts,4_place.odb,flow/cts.tcl,flow/balance.tcl flow/clock_nets.tcl \
	constraints/polar_tx_clock_transition.sdc $(LATE_COMMON),grep "^macro clock gate" $(SMALL_BUILD)/logs/5_cts.log; \
	head -6 $(SMALL_BUILD)/reports/5_cts_timing.txt))
$(eval $(call small_stage,7_route,5_cts.odb,flow/route.tcl,$(LATE_COMMON),\
	head -6 $(SMALL_BUILD)/reports/7_route_timing.txt))
$(eval $(call small_stage,8_eco,7_route.odb,flow/eco.tcl,flow/tie_stubs.tcl $(LATE_COMMON),\
	grep "^tie stubs:" $(SMALL_BUILD)/logs/8_eco.log; head -6 $(SMALL_BUILD)/reports/8_eco_timing.txt))

small-floorplan: $(SMALL_BUILD)/2_floorplan.odb
small-global-place: $(SMALL_BUILD)/3_global_place.odb
small-place: $(SMALL_BUILD)/4_place.odb
small-cts: $(SMALL_BUILD)/5_cts.odb
small-route: $(SMALL_BUILD)/7_route.odb

$(SMALL_BUILD)/final.odb $(SMALL_BUILD)/final.def: $(SMALL_BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(SMALL_BUILD),$(SMALL_BUILD)/8_eco.odb,$(SPARE_SDC),$(SMALL_SETTINGS)))
$(SMALL_BUILD)/handoff/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(SMALL_BUILD)/handoff/$(TOP)_$(corner).spef): \
	$(SMALL_COMMON)

# the trials of the two outlines and the two macro arrangements, each to
# global routing of the placed layout in a folder of its own
SMALL_TRIALS := large-east small-east large-middle
SMALL_TRIAL = build/polar_tx_small_trial

small-trials: $(foreach trial,$(SMALL_TRIALS),$(SMALL_TRIAL)/$(trial)/reports/trial.txt)

$(SMALL_TRIAL)/%/reports/trial.txt: $(SMALL_BUILD)/1_synth.v flow/compact_trial.tcl flow/small_floorplan.tcl \
		flow/small_pins.tcl flow/compact_pdn.tcl $(SMALL_COMMON) scripts/layout_picture.tcl scripts/congestion_map.py
	rm -rf $(SMALL_TRIAL)/$*
	mkdir -p $(SMALL_TRIAL)/$*/logs
	cp $(SMALL_BUILD)/1_synth.v $(SMALL_TRIAL)/$*/
	trial=$*; sed -e "s/^set small_outline .*/set small_outline $${trial%-*}/" \
		-e "s/^set small_arrangement .*/set small_arrangement $${trial#*-}/" \
		$(SMALL_SETTINGS) > $(SMALL_TRIAL)/$*/settings.tcl
	echo 'set spare_script ""' >> $(SMALL_TRIAL)/$*/settings.tcl
	for stage in 2_floorplan:small_floorplan 3_global_place:global_place 4_place:place 6_trial:compact_trial; do \
		FLOW_BUILD=$(SMALL_TRIAL)/$* FLOW_SETTINGS=$(SMALL_TRIAL)/$*/settings.tcl $(LAYOUT) flow/$${stage#*:}.tcl \
			> $(SMALL_TRIAL)/$*/logs/$${stage%%:*}.log 2>&1 || { tail -20 $(SMALL_TRIAL)/$*/logs/$${stage%%:*}.log; exit 1; }; \
	done
	PICTURE_DEF=$(SMALL_TRIAL)/$*/4_place.def PICTURE_PNG=$(SMALL_TRIAL)/$*/reports/4_place.png \
		FLOW_SETTINGS=$(SMALL_TRIAL)/$*/settings.tcl QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > $(SMALL_TRIAL)/$*/logs/picture.log 2>&1
	python3 scripts/congestion_map.py $(SMALL_TRIAL)/$*/6_trial.guide $(SMALL_TRIAL)/$*/6_trial.def \
		$(SMALL_TRIAL)/$*/reports/congestion.png --wires-only --adjustment $(TRIAL_ADJUSTMENT) \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --summary $(SMALL_TRIAL)/$*/reports/congestion.txt
	grep -E "^floorplan: (placeable area .* filled|starting|die|clock root)" $(SMALL_TRIAL)/$*/logs/2_floorplan.log
	@cat $@ $(SMALL_TRIAL)/$*/reports/congestion.txt

# The 3.0 layout must rebuild to the checksums of the one handed off.
small-checksums: $(SMALL_BUILD)/final.odb $(SMALL_BUILD)/final.def
	sha256sum --quiet -c eco/release_3.0.sha256

# the chain description and the spare map for the top
$(SMALL_BUILD)/handoff/$(TOP)_chains.tsv: $(SMALL_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(SMALL_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(SMALL_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(SMALL_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(SMALL_BUILD)/logs/9_chains.log; exit 1; }
	cp $(SMALL_BUILD)/scan/chains.tsv $@

$(SMALL_BUILD)/handoff/$(TOP)_spares.txt: $(SMALL_BUILD)/final.odb scripts/spare_map.tcl
	mkdir -p $(SMALL_BUILD)/handoff
	SPARE_DB=$< SPARE_MAP=$@ $(LAYOUT) scripts/spare_map.tcl > $(SMALL_BUILD)/logs/9_spares.log 2>&1 \
		|| { tail -20 $(SMALL_BUILD)/logs/9_spares.log; exit 1; }
	@grep "^spare map:" $(SMALL_BUILD)/logs/9_spares.log

small-views: $(call handoff_views,$(SMALL_BUILD)) $(SMALL_BUILD)/handoff/$(TOP)_chains.tsv \
	$(SMALL_BUILD)/handoff/$(TOP)_spares.txt

small-handoff: $(SMALL_SRC)/patched small-checksums small-views
	@ls $(SMALL_BUILD)/handoff

# Power by unit and kind, over the workload and with both delay lines served
# from memory, each within the specification's 23.5 mW (section Release 3.0).
small-power-table:
	python3 scripts/power_table.py $(SIGNOFF_OUT)/$(TOP)_small --phase-from-memory --limit $(LP_POWER_LIMIT) \
		--rst $(SIGNOFF_OUT)/$(TOP)_small/power_table.rst

# floorplan and scan targets, the SRAM clock pins' drivers against their
# aim, and the differential simulation against 2.1
include scripts/small_floorplan_checks.mk
include scripts/small_checks.mk
include scripts/small_rows.mk

# equivalence of the placed netlist with the 3.0 RTL
small-equivalence: $(SMALL_EQ_DIR)/pass

# early sign-off on the placed DEF
small-early: $(SMALL_BUILD)/3_global_place.def
	signoff run signoff/$(TOP)_small.toml --early $< --out $(SIGNOFF_OUT)/$(TOP)_small_early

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

# The project's own checks on the ECO layout, each into a folder and report
# of its own. The failing twins run on the 1.0 layout only.
ECO_OWN_CHECKS := $(OWN_CHECK_TARGETS)
ECO_OWN := OWN_DB=$(ECO_BUILD)/final.odb OWN_OUT=build/own_checks_eco RESET_RTL="$(ECO_RTL)" \
	CROSSING_RST=runs/crossing_report_eco.rst MODEL_VIEWS=$(ECO_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_eco

eco-own-checks: $(ECO_BUILD)/final.odb
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check, ECO layout"; \
		$(MAKE) --no-print-directory $(ECO_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

eco-equivalence: $(ECO_EQ_DIR)/pass change-list-fails eco-patch-clash-fails

# The project's own checks on the 1.2 layout, each into a folder and report
# of its own: the clock report with the transition limit, the spare-cell
# report and its twin, and the rest as on 1.1.
SPARE_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS)
SPARE_OWN := OWN_DB=$(SPARE_BUILD)/final.odb OWN_OUT=build/own_checks_spare RESET_RTL="$(ECO_RTL)" \
	CROSSING_RST=runs/crossing_report_spare.rst MODEL_VIEWS=$(SPARE_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_spare CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*'

spare-own-checks: $(SPARE_BUILD)/final.odb
	@failed=0; \
	for check in $(SPARE_OWN_CHECKS); do \
		echo "== $$check, 1.2 layout"; \
		$(MAKE) --no-print-directory $(SPARE_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# The project's own checks on the 1.3.2 layout, each into a folder and report
# of its own: those of 1.2, the spare-cell report in its fix mode against the
# spare ties of 1.2 and the GDS comparison with 1.3, with their twins.
METAL_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(METAL_CHECK_TARGETS) $(METAL_CHECK_FAILS)
METAL_OWN := OWN_DB=$(METAL_STATUS_BUILD)/final.odb OWN_OUT=build/own_checks_metal RESET_RTL="$(METAL_STATUS_RTL)" \
	CROSSING_RST=runs/crossing_report_metal.rst MODEL_VIEWS=$(METAL_STATUS_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_metal CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*' \
	GDS_FIX_BUILD=$(METAL_STATUS_BUILD) GDS_START_BUILD=$(METAL_BUILD) SPARE_FIX_DB=$(METAL_STATUS_BUILD)/final.odb

metal-own-checks: $(METAL_STATUS_BUILD)/final.odb
	@failed=0; \
	for check in $(METAL_OWN_CHECKS); do \
		echo "== $$check, 1.3.2 layout"; \
		$(MAKE) --no-print-directory $(METAL_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# The project's own checks on the 2.0 layout, each into a folder and report
# of its own: those of 1.3 with the spare report on spares placed in the flow,
# and the floorplan and scan check with 2.0's figures.
COMPACT_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS) \
	compact-check-floorplan compact-check-placed compact-check-floorplan-fails
COMPACT_OWN := OWN_DB=$(COMPACT_BUILD)/final.odb OWN_OUT=build/own_checks_compact RESET_RTL="$(METAL_RTL)" \
	CROSSING_RST=runs/crossing_report_compact.rst MODEL_VIEWS=$(COMPACT_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_compact CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*' \
	SPARE_START= SPARE_SETTINGS=$(COMPACT_SETTINGS) MODEL_EXPECTED=scripts/model_check_expected_compact.tsv

compact-own-checks: $(COMPACT_BUILD)/final.odb
	@failed=0; \
	for check in $(COMPACT_OWN_CHECKS); do \
		echo "== $$check, 2.0 layout"; \
		$(MAKE) --no-print-directory $(COMPACT_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# The project's own checks on the 2.1 layout, each into a folder and report
# of its own: those of 2.0 with 2.1's settings, RTL and floorplan figures.
LP_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS) \
	lp-check-floorplan lp-check-placed lp-check-floorplan-fails clock-thresholds-fails
LP_OWN := OWN_DB=$(LP_BUILD)/final.odb OWN_OUT=build/own_checks_low_power RESET_RTL="$(LP_RTL)" \
	CROSSING_RST=runs/crossing_report_low_power.rst MODEL_VIEWS=$(LP_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_low_power CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*' \
	SPARE_START= SPARE_SETTINGS=$(LP_SETTINGS) MODEL_EXPECTED=scripts/model_check_expected_compact.tsv

lp-own-checks: $(LP_BUILD)/final.odb
	@failed=0; \
	for check in $(LP_OWN_CHECKS); do \
		echo "== $$check, 2.1 layout"; \
		$(MAKE) --no-print-directory $(LP_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# The project's own checks on the 3.0 layout, each into a folder and report
# of its own: those of 2.1 with 3.0's settings, RTL and floorplan figures.
SMALL_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS) \
	small-check-floorplan small-check-placed small-check-floorplan-fails
SMALL_OWN := OWN_DB=$(SMALL_BUILD)/final.odb OWN_OUT=build/own_checks_small RESET_RTL="$(SMALL_RTL)" \
	CROSSING_RST=runs/crossing_report_small.rst MODEL_VIEWS=$(SMALL_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_small CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*' \
	SPARE_START= SPARE_SETTINGS=$(SMALL_SETTINGS) MODEL_EXPECTED=scripts/model_check_expected_small.tsv

small-own-checks: $(SMALL_BUILD)/final.odb
	@failed=0; \
	for check in $(SMALL_OWN_CHECKS); do \
		echo "== $$check, 3.0 layout"; \
		$(MAKE) --no-print-directory $(SMALL_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0

# Every release is built again from nothing: 1.0 through its ECO stage to
# GDS and the hand-off views, the 1.1 ECO on the 1.0 layout, the 1.2 ECO on
# the 1.1 layout, the 1.3 fix on the 1.2 layout and the 1.3.2 fix on the 1.3
# layout, and 2.0, 2.2, 3.0 and 3.2 from synthesis. Each level gets the whole
# sign-off run and the project's own checks, and a failure of any fails the
# target. 1.3 is checked against its checksums as the base of 1.3.2.
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(SPARE_BUILD) $(METAL_BUILD) $(METAL_STATUS_BUILD) $(COMPACT_BUILD) $(LP_BUILD) \
		$(SMALL_BUILD) $(ROWS_BUILD) $(STATUS_BUILD)
	$(MAKE) --no-print-directory handoff
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-handoff || exit 1; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_eco || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-handoff || exit 1; \
	signoff run signoff/$(TOP)_spare.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_spare || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	$(MAKE) --no-print-directory metal-checksums metal-reference $(METAL_BUILD)/final.gds || exit 1; \
	$(MAKE) --no-print-directory metal-status-handoff || exit 1; \
	signoff run signoff/$(TOP)_metal.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_metal || status=1; \
	$(MAKE) --no-print-directory metal-equivalence || status=1; \
	$(MAKE) --no-print-directory metal-status-equivalence || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory status-tests || status=1; \
	$(MAKE) --no-print-directory status-tests-fail || status=1; \
	$(MAKE) --no-print-directory compact-handoff || exit 1; \
	signoff run signoff/$(TOP)_compact.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_compact || status=1; \
	$(MAKE) --no-print-directory compact-equivalence || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory lp-handoff || exit 1; \
	signoff run signoff/$(TOP)_low_power.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_low_power || status=1; \
	$(MAKE) --no-print-directory lp-power-table || status=1; \
	$(MAKE) --no-print-directory power-table-fails || status=1; \
	$(MAKE) --no-print-directory lp-equivalence || status=1; \
	$(MAKE) --no-print-directory lp-diff-full || status=1; \
	$(MAKE) --no-print-directory lp-diff-fails || status=1; \
	$(MAKE) --no-print-directory lp-diff-line || status=1; \
	$(MAKE) --no-print-directory lp-diff-line-fails || status=1; \
	$(MAKE) --no-print-directory lp-power-up || status=1; \
	$(MAKE) --no-print-directory power-up-erratum || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	$(MAKE) --no-print-directory lp-gate-sizes || status=1; \
	$(MAKE) --no-print-directory small-handoff || exit 1; \
	signoff run signoff/$(TOP)_small.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_small || status=1; \
	$(MAKE) --no-print-directory small-power-table || status=1; \
	$(MAKE) --no-print-directory small-equivalence || status=1; \
	$(MAKE) --no-print-directory -j4 small-diff-full || status=1; \
	$(MAKE) --no-print-directory small-diff-fails || status=1; \
	$(MAKE) --no-print-directory small-diff-full-fails || status=1; \
	$(MAKE) --no-print-directory small-power-up || status=1; \
	$(MAKE) --no-print-directory small-own-checks || status=1; \
	$(MAKE) --no-print-directory small-gate-sizes || status=1; \
	$(MAKE) --no-print-directory gate-sizes-aim-fails || status=1; \
	$(MAKE) --no-print-directory rows-handoff || exit 1; \
	signoff run signoff/$(TOP)_small_rows.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)_small_rows || status=1; \
	$(MAKE) --no-print-directory rows-power-table || status=1; \
	$(MAKE) --no-print-directory rows-equivalence || status=1; \
	$(MAKE) --no-print-directory rows-own-checks || status=1; \
	$(MAKE) --no-print-directory rows-gate-sizes || status=1; \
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
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_STAGE=global CHECK_DEF=$(BUILD)/3_global_place.def $(LAYOUT) scripts/check_floorplan.tcl

check-placed: $(BUILD)/4_place.def
	CHECK_STAGE=placed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

# The check must fail on a capture memory turned away from its pair.
check-floorplan-fails: $(BUILD)/3_global_place.def
	mkdir -p $(BUILD)/floorplan_bad
	sed -f tests/cases/floorplan_bad/turn_capture.sed $< > $(BUILD)/floorplan_bad/3_global_place.def
	@if CHECK_STAGE=global CHECK_DEF=$(BUILD)/floorplan_bad/3_global_place.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad/check.log 2>&1; then \
		echo "the floorplan check passed a capture memory turned away from its pair"; exit 1; fi
	grep "^FAIL capture_place" $(BUILD)/floorplan_bad/check.log

# bench and sources
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(TOP)_bench

# the 1.1 testbench on the patched RTL
eco-bench: $(ECO_SRC)/patched
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TOP)_eco_bench

# layout picture
picture: $(BUILD)/4_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/reports/4_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl

CI_STEPS := bench eco-bench metal-bench status-tests status-tests-fail ci-flow check-floorplan check-floorplan-fails equivalence early change-list-fails \
	compact-global-place compact-check-floorplan compact-check-floorplan-fails compact-equivalence compact-early \
	lp-global-place lp-check-floorplan lp-check-floorplan-fails lp-equivalence lp-early lp-diff lp-diff-fails \
	power-table-fails lp-diff-line lp-diff-line-fails lp-power-up power-up-erratum \
	small-global-place small-check-floorplan small-check-floorplan-fails small-equivalence small-early small-diff \
	small-diff-fails rows-global-place rows-check-floorplan rows-check-floorplan-fails rows-equivalence rows-early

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
	rm -rf $(BUILD) $(ECO_BUILD) $(SPARE_BUILD) $(METAL_BUILD) $(METAL_STATUS_BUILD) $(COMPACT_BUILD) $(LP_BUILD) $(SMALL_BUILD) $(ROWS_BUILD) $(STATUS_BUILD) build/own_checks build/own_checks_eco build/own_checks_spare build/own_checks_metal build/own_checks_compact build/own_checks_low_power build/own_checks_small build/own_checks_small_rows $(SIGNOFF_OUT)/$(TOP)_early $(SIGNOFF_OUT)/$(TOP)_bench \
		$(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_OUT)/$(TOP)_slack
