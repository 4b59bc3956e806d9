# Floorplan and scan targets of release 3.0, included by the Makefile

.PHONY: small-check-floorplan small-check-placed small-check-floorplan-fails

# 3.0's own outline figures, macro places and clock root, with the pa_* and
# dco_* pins held to the 1.0 layout's places
SMALL_CHECK = CHECK_SETTINGS=$(SMALL_SETTINGS) CHECK_PIN_REFERENCE=$(BUILD)/2_floorplan.def \
	CHECK_OFF_CHAIN='spare_c*_flop*'

small-check-floorplan: $(SMALL_BUILD)/2_floorplan.def $(SMALL_BUILD)/3_global_place.def $(BUILD)/2_floorplan.def
	$(SMALL_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(SMALL_BUILD)/2_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl
	$(SMALL_CHECK) CHECK_STAGE=global CHECK_DEF=$(SMALL_BUILD)/3_global_place.def $(LAYOUT) scripts/check_floorplan.tcl

small-check-placed: $(SMALL_BUILD)/4_place.def $(BUILD)/2_floorplan.def
	$(SMALL_CHECK) CHECK_STAGE=placed CHECK_DEF=$< $(LAYOUT) scripts/check_floorplan.tcl

# failing cases
# Each case edits the 3.0 floorplan with the awk script in its folder, which
# reads the DEF twice, and passes only when the check fails with every rule
# named. A pattern may name more of the line than the rule.
# $(call small_floorplan_fails,FOLDER,SCRIPT,PATTERNS,FAULT)
define small_floorplan_fails
	mkdir -p $(SMALL_BUILD)/$(1)
	awk -f tests/cases/$(1)/$(2) $< $< > $(SMALL_BUILD)/$(1)/2_floorplan.def
	@if $(SMALL_CHECK) CHECK_STAGE=floorplan CHECK_DEF=$(SMALL_BUILD)/$(1)/2_floorplan.def \
		$(LAYOUT) scripts/check_floorplan.tcl > $(SMALL_BUILD)/$(1)/check.log 2>&1; then \
		echo "the floorplan check passed $(4)"; exit 1; fi
	@for pattern in $(3); do \
		grep "^FAIL $$pattern" $(SMALL_BUILD)/$(1)/check.log \
			|| { echo "no FAIL $$pattern in $(SMALL_BUILD)/$(1)/check.log"; exit 1; }; \
	done
endef

small-check-floorplan-fails: $(SMALL_BUILD)/2_floorplan.def $(BUILD)/2_floorplan.def
	$(call small_floorplan_fails,floorplan_clock_pin,move_clock_pin.awk,\
		'clock_root:.*u_align\.u_amp\.u_memory\.u_macro',clk_tx and its root box under the amplitude line)
	$(call small_floorplan_fails,floorplan_small_gap,shift_phase_line.awk,\
		macro_gap delay_line_place,the phase line within a row piece of the amplitude line)
	$(call small_floorplan_fails,floorplan_small_wall,cut_rows.awk,\
		register_file_rows cell_area_connected,a wall of cut rows over the amplitude line)
	$(call small_floorplan_fails,floorplan_small_capture_row,shift_capture_row.awk,\
		capture_place,a capture row with no rows left at its east end)
	$(call small_floorplan_fails,floorplan_small_store,raise_store.awk,\
		store_place pins_west,the input store raised out of its corner)
