# Release 3.2: the 3.0 RTL with the capture and status mends, laid out in
# 3.0's outline and pins with rows in the south-east corner, as 3.1 laid out
# 3.0's netlist. Included by the Makefile.

ROWS_COMMON := $(SMALL_COMMON) $(ROWS_SETTINGS) flow/polar_tx_small_pins.tsv
ROWS_LAYOUT = FLOW_BUILD=$(ROWS_BUILD) FLOW_SETTINGS=$(ROWS_SETTINGS) $(LAYOUT)

.PHONY: rows-sources rows-synth rows-floorplan rows-global-place rows-place rows-cts rows-route rows-trials rows-cut-trials rows-pin-trial rows-views rows-handoff \
	rows-checksums rows-abstract rows-abstract-fails rows-equivalence rows-early rows-check-floorplan rows-check-placed rows-check-routed \
	rows-check-floorplan-fails rows-check-floorplan-cases rows-check-routed-fails rows-released rows-own-checks rows-power-table rows-gate-sizes

# sources: the 3.0 sources with the mends of eco/status
$(ROWS_SRC)/patched.sum: $(SMALL_SRC)/patched FORCE
	@mkdir -p $(ROWS_SRC)
	@$(STAMP) $@ $(SMALL_SRC)/patched.sum $(STATUS_PATCHES)

$(ROWS_SRC)/patched: $(ROWS_SRC)/patched.sum
	rm -rf $(ROWS_SRC)/rtl $(ROWS_SRC)/model $(ROWS_SRC)/tb
	cp -r $(SMALL_SRC)/rtl $(SMALL_SRC)/model $(SMALL_SRC)/tb $(ROWS_SRC)/
	for patch in $(STATUS_PATCHES); do \
		patch -d $(ROWS_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

rows-sources: $(ROWS_SRC)/patched

# synthesis with 3.0's memory settings
$(ROWS_BUILD)/1_synth.sum: $(ROWS_SRC)/patched FORCE
	@mkdir -p $(ROWS_BUILD)/logs
	@$(STAMP) $@ $(ROWS_RTL) $(wildcard rtl/*.vh) tools/synth.tcl $(FLOW_COMMON) $(SMALL_MACROS)

$(ROWS_BUILD)/1_synth.v: $(ROWS_BUILD)/1_synth.sum
	SYNTH_SETTINGS=$(SMALL_MACROS) $(call synthesize,$(ROWS_BUILD),$(ROWS_RTL)) > $(ROWS_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(ROWS_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(ROWS_BUILD)/reports/synth.txt

rows-synth: $(ROWS_BUILD)/1_synth.v

# $(call rows_stage,STAGE,INPUT,SCRIPT,FILES,SUMMARY COMMAND)
define rows_stage
$(ROWS_BUILD)/$(1).sum: $(ROWS_BUILD)/$(2) FORCE
	@$$(STAMP) $$@ $$< $(3) $(4) $$(ROWS_COMMON)

$(ROWS_BUILD)/$(1).odb: $(ROWS_BUILD)/$(1).sum
	$$(ROWS_LAYOUT) $(3) > $(ROWS_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(ROWS_BUILD)/logs/$(1).log; exit 1; }
	@$(5)

$(ROWS_BUILD)/$(1).def: $(ROWS_BUILD)/$(1).odb ;
endef

$(eval $(call rows_stage,2_floorplan,1_synth.v,flow/small_floorplan.tcl,\
	flow/small_pins.tcl flow/compact_pdn.tcl flow/scan.tcl,grep -E "^(floorplan|pdn|pins):" $(ROWS_BUILD)/logs/2_floorplan.log))
$(eval $(call rows_stage,3_global_place,2_floorplan.odb,flow/global_place.tcl,flow/scan.tcl,\
	grep "^scan chain" $(ROWS_BUILD)/logs/3_global_place.log))
$(eval $(call rows_stage,4_place,3_global_place.odb,flow/place.tcl,$(COMPACT_SPARE_FILES),\
	head -8 $(ROWS_BUILD)/reports/place_timing.txt))
$(eval $(call rows_stage,5_cts,4_place.odb,flow/cts.tcl,flow/balance.tcl flow/clock_nets.tcl \
	constraints/polar_tx_clock_transition.sdc $(LATE_COMMON),grep "^macro clock gate" $(ROWS_BUILD)/logs/5_cts.log; \
	head -6 $(ROWS_BUILD)/reports/5_cts_timing.txt))
$(eval $(call rows_stage,7_route,5_cts.odb,flow/route.tcl,$(LATE_COMMON),\
	head -6 $(ROWS_BUILD)/reports/7_route_timing.txt))
$(eval $(call rows_stage,8_eco,7_route.odb,flow/eco.tcl,flow/tie_stubs.tcl $(LATE_COMMON),\
	grep "^tie stubs:" $(ROWS_BUILD)/logs/8_eco.log; head -6 $(ROWS_BUILD)/reports/8_eco_timing.txt))

rows-floorplan: $(ROWS_BUILD)/2_floorplan.odb
rows-global-place: $(ROWS_BUILD)/3_global_place.odb
rows-place: $(ROWS_BUILD)/4_place.odb
rows-cts: $(ROWS_BUILD)/5_cts.odb
rows-route: $(ROWS_BUILD)/7_route.odb

# views for the top
$(ROWS_BUILD)/final.odb $(ROWS_BUILD)/final.def: $(ROWS_BUILD)/8_eco.odb ;
$(eval $(call layout_views,$(ROWS_BUILD),$(ROWS_BUILD)/8_eco.odb,$(SPARE_SDC),$(ROWS_SETTINGS)))
$(ROWS_BUILD)/handoff/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(ROWS_BUILD)/handoff/$(TOP)_$(corner).spef): \
	$(ROWS_COMMON)

$(ROWS_BUILD)/handoff/$(TOP)_chains.tsv: $(ROWS_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(ROWS_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(ROWS_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(ROWS_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(ROWS_BUILD)/logs/9_chains.log; exit 1; }
	cp $(ROWS_BUILD)/scan/chains.tsv $@

$(ROWS_BUILD)/handoff/$(TOP)_spares.txt: $(ROWS_BUILD)/final.odb scripts/spare_map.tcl
	mkdir -p $(ROWS_BUILD)/handoff
	SPARE_DB=$< SPARE_MAP=$@ $(LAYOUT) scripts/spare_map.tcl > $(ROWS_BUILD)/logs/9_spares.log 2>&1 \
		|| { tail -20 $(ROWS_BUILD)/logs/9_spares.log; exit 1; }
	@grep "^spare map:" $(ROWS_BUILD)/logs/9_spares.log

rows-views: $(call handoff_views,$(ROWS_BUILD)) $(ROWS_BUILD)/handoff/$(TOP)_chains.tsv \
	$(ROWS_BUILD)/handoff/$(TOP)_spares.txt

# The 3.2 layout must rebuild to the checksums of the one handed off, and its
# abstract must keep 3.0's size and pins.
rows-checksums: $(ROWS_BUILD)/final.odb $(ROWS_BUILD)/final.def
	sha256sum --quiet -c eco/release_3.2.sha256

rows-handoff: $(ROWS_SRC)/patched rows-checksums rows-views rows-abstract
	@ls $(ROWS_BUILD)/handoff

rows-abstract: $(ROWS_BUILD)/handoff/$(TOP).lef $(SMALL_BUILD)/handoff/$(TOP).lef
	python3 scripts/lef_compare.py $(SMALL_BUILD)/handoff/$(TOP).lef $<

# The comparison must fail on a copy of the 3.2 abstract with clk_tx moved.
rows-abstract-fails: $(ROWS_BUILD)/handoff/$(TOP).lef $(SMALL_BUILD)/handoff/$(TOP).lef
	mkdir -p $(ROWS_BUILD)/abstract_pin_moved
	sed -f tests/cases/lef_pin_moved/move_clock_pin.sed $< > $(ROWS_BUILD)/abstract_pin_moved/$(TOP).lef
	@if python3 scripts/lef_compare.py $(SMALL_BUILD)/handoff/$(TOP).lef $(ROWS_BUILD)/abstract_pin_moved/$(TOP).lef \
		> $(ROWS_BUILD)/abstract_pin_moved/compare.log 2>&1; then \
		echo "the abstract comparison passed clk_tx moved"; exit 1; fi
	grep "^lef_compare: 1 differences .*: pin clk_tx differs$$" $(ROWS_BUILD)/abstract_pin_moved/compare.log

# arrangement trials of the south band through global routing
ROWS_TRIALS := rows flush
ROWS_TRIAL = build/polar_tx_small_rows_trial

rows-trials: $(foreach trial,$(ROWS_TRIALS),$(ROWS_TRIAL)/$(trial)/reports/trial.txt)

$(ROWS_TRIAL)/%/reports/trial.txt: $(ROWS_BUILD)/1_synth.v flow/compact_trial.tcl flow/small_floorplan.tcl \
		flow/small_pins.tcl flow/compact_pdn.tcl $(ROWS_COMMON) scripts/layout_picture.tcl scripts/congestion_map.py
	rm -rf $(ROWS_TRIAL)/$*
	mkdir -p $(ROWS_TRIAL)/$*/logs
	cp $(ROWS_BUILD)/1_synth.v $(ROWS_TRIAL)/$*/
	sed -e "s/^set small_arrangement .*/set small_arrangement $*/" $(ROWS_SETTINGS) > $(ROWS_TRIAL)/$*/settings.tcl
	echo 'set spare_script ""' >> $(ROWS_TRIAL)/$*/settings.tcl
	for stage in 2_floorplan:small_floorplan 3_global_place:global_place 4_place:place 6_trial:compact_trial; do \
		FLOW_BUILD=$(ROWS_TRIAL)/$* FLOW_SETTINGS=$(ROWS_TRIAL)/$*/settings.tcl $(LAYOUT) flow/$${stage#*:}.tcl \
			> $(ROWS_TRIAL)/$*/logs/$${stage%%:*}.log 2>&1 || { tail -20 $(ROWS_TRIAL)/$*/logs/$${stage%%:*}.log; exit 1; }; \
	done
	PICTURE_DEF=$(ROWS_TRIAL)/$*/4_place.def PICTURE_PNG=$(ROWS_TRIAL)/$*/reports/4_place.png \
		FLOW_SETTINGS=$(ROWS_TRIAL)/$*/settings.tcl QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl > $(ROWS_TRIAL)/$*/logs/picture.log 2>&1
	python3 scripts/congestion_map.py $(ROWS_TRIAL)/$*/6_trial.guide $(ROWS_TRIAL)/$*/6_trial.def \
		$(ROWS_TRIAL)/$*/reports/congestion.png --wires-only --adjustment $(TRIAL_ADJUSTMENT) \
		$(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))) --summary $(ROWS_TRIAL)/$*/reports/congestion.txt
	grep -E "^floorplan: (placeable area .* filled|starting|die|clock root|.* apart)" $(ROWS_TRIAL)/$*/logs/2_floorplan.log
	@cat $@ $(ROWS_TRIAL)/$*/reports/congestion.txt

# The row cut on trial: the phase line placed for a piece of 260 sites to the
# east edge (3.0's place), 261 and 262. The cut must drop the first two and
# keep the third, as the rows rule reads them.
ROWS_CUT_TRIAL = build/polar_tx_small_rows_cut
ROWS_CUT_SITES := 260 261 262

rows-cut-trials: $(foreach sites,$(ROWS_CUT_SITES),$(ROWS_CUT_TRIAL)/$(sites)/2_floorplan.def)
	@for sites in $(ROWS_CUT_SITES); do \
		grep "^floorplan: rows delay lines" $(ROWS_CUT_TRIAL)/$$sites/logs/2_floorplan.log; \
		grep "^NOTE row piece between the halo of u_align.u_phase.u_memory.u_macro and the east" \
			$(ROWS_CUT_TRIAL)/$$sites/check.log || exit 1; \
	done
	grep -q "^FAIL rows_built" $(ROWS_CUT_TRIAL)/260/check.log
	grep -q "^FAIL rows_built" $(ROWS_CUT_TRIAL)/261/check.log
	grep -q "^PASS rows_built" $(ROWS_CUT_TRIAL)/262/check.log

$(ROWS_CUT_TRIAL)/%/2_floorplan.def: $(ROWS_BUILD)/1_synth.v flow/small_floorplan.tcl flow/small_pins.tcl \
		flow/compact_pdn.tcl $(ROWS_COMMON) scripts/check_floorplan.tcl
	rm -rf $(ROWS_CUT_TRIAL)/$*
	mkdir -p $(ROWS_CUT_TRIAL)/$*/logs
	cp $(ROWS_BUILD)/1_synth.v $(ROWS_CUT_TRIAL)/$*/
	sed -e "s/^set row_piece_measure .*/set row_piece_measure macros/" $(ROWS_SETTINGS) > $(ROWS_CUT_TRIAL)/$*/settings.tcl
	echo "set east_piece_sites $*" >> $(ROWS_CUT_TRIAL)/$*/settings.tcl
	FLOW_BUILD=$(ROWS_CUT_TRIAL)/$* FLOW_SETTINGS=$(ROWS_CUT_TRIAL)/$*/settings.tcl $(LAYOUT) flow/small_floorplan.tcl \
		> $(ROWS_CUT_TRIAL)/$*/logs/2_floorplan.log 2>&1 || { tail -20 $(ROWS_CUT_TRIAL)/$*/logs/2_floorplan.log; exit 1; }
	$(ROWS_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$@ $(LAYOUT) scripts/check_floorplan.tcl \
		> $(ROWS_CUT_TRIAL)/$*/check.log 2>&1 || echo "$* sites: the floorplan check fails, as the rows rule reads it below"

# the rows floorplan with 3.0's pin rules instead of 3.0's pins: where the
# centroid would put clk_tx, and how many signal pins would leave 3.0's
# places.
ROWS_PIN_TRIAL = build/polar_tx_small_rows_pins

rows-pin-trial: $(ROWS_BUILD)/1_synth.v flow/small_floorplan.tcl flow/small_pins.tcl flow/compact_pdn.tcl \
		$(ROWS_COMMON) scripts/pin_table.py
	rm -rf $(ROWS_PIN_TRIAL)
	mkdir -p $(ROWS_PIN_TRIAL)/logs
	cp $(ROWS_BUILD)/1_synth.v $(ROWS_PIN_TRIAL)/
	{ cat $(ROWS_SETTINGS); echo 'set pin_table ""'; echo 'set clock_root_box ""'; } > $(ROWS_PIN_TRIAL)/settings.tcl
	FLOW_BUILD=$(ROWS_PIN_TRIAL) FLOW_SETTINGS=$(ROWS_PIN_TRIAL)/settings.tcl $(LAYOUT) flow/small_floorplan.tcl \
		> $(ROWS_PIN_TRIAL)/logs/2_floorplan.log 2>&1 || { tail -20 $(ROWS_PIN_TRIAL)/logs/2_floorplan.log; exit 1; }
	grep -E "^floorplan: (placeable area .* centroid|.* clock root cells)" $(ROWS_PIN_TRIAL)/logs/2_floorplan.log
	python3 scripts/pin_table.py $(ROWS_PIN_TRIAL)/2_floorplan.def $(ROWS_PIN_TRIAL)/pins.tsv
	@grep -v "^#" flow/polar_tx_small_pins.tsv | sort > $(ROWS_PIN_TRIAL)/held.tsv
	@grep -v "^#" $(ROWS_PIN_TRIAL)/pins.tsv | sort > $(ROWS_PIN_TRIAL)/free.tsv
	@comm -13 $(ROWS_PIN_TRIAL)/held.tsv $(ROWS_PIN_TRIAL)/free.tsv > $(ROWS_PIN_TRIAL)/moved.tsv
	@moved=$$(wc -l < $(ROWS_PIN_TRIAL)/moved.tsv); held=$$(wc -l < $(ROWS_PIN_TRIAL)/held.tsv); \
		ports=$$(cut -f1 $(ROWS_PIN_TRIAL)/moved.tsv | sed 's/\[.*//' | sort | uniq -c | awk '{ printf "%s%s %s", (NR > 1 ? ", " : ""), $$1, $$2 }'); \
		echo "pin trial: $$moved of $$held signal pins off 3.0's places ($$ports)"

# equivalence of the placed netlist with the 3.2 RTL
rows-equivalence: $(ROWS_EQ_DIR)/pass

# early sign-off on the placed DEF
rows-early: $(ROWS_BUILD)/3_global_place.def
	signoff run signoff/$(TOP)_small_rows.toml --early $< --out $(SIGNOFF_OUT)/$(TOP)_small_rows_early

# Power by unit and kind, over the workload and with both delay lines served
# from memory, each within the specification's 23.5 mW.
rows-power-table:
	python3 scripts/power_table.py $(SIGNOFF_OUT)/$(TOP)_small_rows --phase-from-memory --limit $(LP_POWER_LIMIT) \
		--rst $(SIGNOFF_OUT)/$(TOP)_small_rows/power_table.rst

# SRAM clock pins against the 60 ps aim on the routed 3.2 layout
ROWS_OWN_OUT := build/own_checks_small_rows

rows-gate-sizes: $(ROWS_BUILD)/final.odb scripts/gate_sizes.tcl
	mkdir -p $(ROWS_OWN_OUT)
	TIMING_DB=$< TIMING_MODE=func TIMING_CORNER=SS FLOW_SETTINGS=$(ROWS_SETTINGS) GATE_SIZES_AIM=$(SRAM_CLOCK_AIM) \
		GATE_SIZES_REPORT=$(ROWS_OWN_OUT)/gate_sizes.tsv $(LAYOUT) scripts/gate_sizes.tcl \
		> $(ROWS_OWN_OUT)/gate_sizes.log 2>&1 || { tail -5 $(ROWS_OWN_OUT)/gate_sizes.log; exit 1; }
	@grep -E "^(gate sizes:|buffer sizes:|PASS )" $(ROWS_OWN_OUT)/gate_sizes.log

# floorplan and scan targets
# 3.2's own figures and arrangement, the rows as built, and every pin and
# supply pin against 3.0's floorplan. Rows and macro places differ from 3.0
# on purpose and are left out of that comparison by the settings.
ROWS_CHECK = CHECK_SETTINGS=$(ROWS_SETTINGS) CHECK_PIN_REFERENCE=$(BUILD)/2_floorplan.def \
	CHECK_LAYOUT_REFERENCE=$(SMALL_BUILD)/2_floorplan.def CHECK_OFF_CHAIN='spare_c*_flop*'

rows-check-floorplan: $(ROWS_BUILD)/2_floorplan.def $(ROWS_BUILD)/3_global_place.def $(BUILD)/2_floorplan.def \
		$(SMALL_BUILD)/2_floorplan.def
	$(ROWS_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(ROWS_BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	$(ROWS_CHECK) CHECK_STAGE=global CHECK_DEF=$(ROWS_BUILD)/3_global_place.def $(LAYOUT) scripts/check_floorplan.tcl

rows-check-placed: $(ROWS_BUILD)/4_place.def $(BUILD)/2_floorplan.def $(SMALL_BUILD)/2_floorplan.def
	$(ROWS_CHECK) CHECK_STAGE=placed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

rows-check-routed: $(ROWS_BUILD)/final.def $(BUILD)/2_floorplan.def $(SMALL_BUILD)/2_floorplan.def
	$(ROWS_CHECK) CHECK_STAGE=routed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

# failing cases
# The row rule must fail on 3.0's floorplan, whose corner east of the phase
# line holds no rows, and the pin comparison on one south pin moved.
rows-check-floorplan-fails: $(ROWS_BUILD)/2_floorplan.def $(SMALL_BUILD)/2_floorplan.def $(BUILD)/2_floorplan.def
	mkdir -p $(ROWS_BUILD)/floorplan_rows_lost $(ROWS_BUILD)/floorplan_pin_moved
	@if $(ROWS_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(SMALL_BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl \
		> $(ROWS_BUILD)/floorplan_rows_lost/check.log 2>&1; then \
		echo "the floorplan check passed 3.0's floorplan with the corner east of the phase line bare"; exit 1; fi
	grep "^FAIL rows_built: .*117.180" $(ROWS_BUILD)/floorplan_rows_lost/check.log
	awk -f tests/cases/floorplan_pin_moved_south/move_scan_pin.awk $< > $(ROWS_BUILD)/floorplan_pin_moved/2_floorplan.def
	@if $(ROWS_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(ROWS_BUILD)/floorplan_pin_moved/2_floorplan.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(ROWS_BUILD)/floorplan_pin_moved/check.log 2>&1; then \
		echo "the floorplan check passed a south pin moved from 3.0's place"; exit 1; fi
	grep "^FAIL reference_pins: 1 differences.*scan_en" $(ROWS_BUILD)/floorplan_pin_moved/check.log

# 3.0's five floorplan cases on the rows floorplan, under its check: each
# must fail with every rule that it names.
# $(call rows_floorplan_fails,FOLDER,SCRIPT,PATTERNS,FAULT)
define rows_floorplan_fails
	mkdir -p $(ROWS_BUILD)/$(1)
	awk -f tests/cases/$(1)/$(2) $< $< > $(ROWS_BUILD)/$(1)/2_floorplan.def
	@if $(ROWS_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(ROWS_BUILD)/$(1)/2_floorplan.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(ROWS_BUILD)/$(1)/check.log 2>&1; then \
		echo "the floorplan check passed $(4)"; exit 1; fi
	@for pattern in $(3); do \
		grep "^FAIL $$pattern" $(ROWS_BUILD)/$(1)/check.log \
			|| { echo "no FAIL $$pattern in $(ROWS_BUILD)/$(1)/check.log"; exit 1; }; \
	done
endef

rows-check-floorplan-cases: $(ROWS_BUILD)/2_floorplan.def $(SMALL_BUILD)/2_floorplan.def $(BUILD)/2_floorplan.def
	$(call rows_floorplan_fails,floorplan_clock_pin,move_clock_pin.awk,\
		'clock_root:.*u_align\.u_amp\.u_memory\.u_macro',clk_tx and its root box under the amplitude line)
	$(call rows_floorplan_fails,floorplan_small_gap,shift_phase_line.awk,\
		macro_gap delay_line_place,the phase line within a row piece of the amplitude line)
	$(call rows_floorplan_fails,floorplan_small_wall,cut_rows.awk,\
		register_file_rows cell_area_connected rows_built,a wall of cut rows over the amplitude line)
	$(call rows_floorplan_fails,floorplan_small_capture_row,shift_capture_row.awk,\
		capture_place,a capture row with no rows left at its east end)
	$(call rows_floorplan_fails,floorplan_small_store,raise_store.awk,\
		store_place pins_west,the input store raised out of its corner)

# The routed fill rule must fail on 3.0's routed layout (71.2%).
rows-check-routed-fails: $(SMALL_BUILD)/final.def $(BUILD)/2_floorplan.def
	mkdir -p $(ROWS_BUILD)/fill_routed_small
	@if CHECK_SETTINGS=tests/cases/fill_routed_small/settings.tcl CHECK_PIN_REFERENCE=$(BUILD)/2_floorplan.def \
		CHECK_OFF_CHAIN='spare_c*_flop*' CHECK_STAGE=routed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl \
		> $(ROWS_BUILD)/fill_routed_small/check.log 2>&1; then \
		echo "the floorplan check passed 3.0's routed fill"; exit 1; fi
	grep "^FAIL routed_fill" $(ROWS_BUILD)/fill_routed_small/check.log

# The rows rule on every released layout, reported and not held: each level's
# dead area and row pieces as the cut built them. 1.1 to 1.3 keep 1.0's rows.
ROWS_RELEASED_OUT := build/rows_released
ROWS_RELEASED := 1.0:$(BUILD): 1.1:$(ECO_BUILD): 1.2:$(SPARE_BUILD): 1.3:$(METAL_BUILD): \
	2.0:$(COMPACT_BUILD):$(COMPACT_SETTINGS) 2.2:$(LP_BUILD):$(LP_SETTINGS) 3.0:$(SMALL_BUILD):$(SMALL_SETTINGS)

rows-released: $(foreach entry,$(ROWS_RELEASED),$(word 2,$(subst :, ,$(entry)))/final.def)
	rm -rf $(ROWS_RELEASED_OUT)
	mkdir -p $(ROWS_RELEASED_OUT)
	@for entry in $(ROWS_RELEASED); do \
		release=$${entry%%:*}; rest=$${entry#*:}; folder=$${rest%%:*}; settings=$${rest#*:}; \
		CHECK_SETTINGS=$$settings CHECK_STAGE=routed CHECK_DEF=$$folder/final.def CHECK_OFF_CHAIN='spare_c*_flop*' \
			$(LAYOUT) scripts/check_floorplan.tcl > $(ROWS_RELEASED_OUT)/$$release.log 2>&1; \
		grep -E "^NOTE (rows|row piece)" $(ROWS_RELEASED_OUT)/$$release.log > $(ROWS_RELEASED_OUT)/$$release.txt; \
		grep -q "^NOTE rows cover" $(ROWS_RELEASED_OUT)/$$release.txt \
			|| { echo "no rows report for $$release in $(ROWS_RELEASED_OUT)/$$release.log"; exit 1; }; \
		echo "== $$release"; cat $(ROWS_RELEASED_OUT)/$$release.txt; \
	done

# own checks on the 3.2 layout, each into a folder and report of its own:
# those of 3.0 with 3.2's settings, and the fill on the routed layout
ROWS_OWN_CHECKS := $(OWN_CHECK_TARGETS) $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS) \
	rows-check-floorplan rows-check-placed rows-check-routed rows-check-floorplan-fails rows-check-floorplan-cases \
	rows-check-routed-fails rows-abstract-fails rows-cut-trials rows-released
ROWS_OWN := OWN_DB=$(ROWS_BUILD)/final.odb OWN_OUT=$(ROWS_OWN_OUT) RESET_RTL="$(ROWS_RTL)" \
	CROSSING_RST=runs/crossing_report_small_rows.rst MODEL_VIEWS=$(ROWS_BUILD)/handoff \
	MODEL_SIGNOFF=$(SIGNOFF_OUT)/$(TOP)_small_rows CLOCK_EXTRA_SDC=$(SPARE_SDC) SIM_OFF_CHAIN='spare_c*_flop*' \
	SPARE_START= SPARE_SETTINGS=$(ROWS_SETTINGS) MODEL_EXPECTED=scripts/model_check_expected_small_rows.tsv

rows-own-checks: $(ROWS_BUILD)/final.odb
	@failed=0; \
	for check in $(ROWS_OWN_CHECKS); do \
		echo "== $$check, 3.2 layout"; \
		$(MAKE) --no-print-directory $(ROWS_OWN) $$check || { failed=$$((failed + 1)); echo "== $$check failed"; }; \
	done; \
	test $$failed -eq 0
