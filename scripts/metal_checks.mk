# The project's own checks of the release 1.3 metal-only fix, each with a twin that must fail

METAL_CHECK_TARGETS := gds-compare spare-fix-report
METAL_CHECK_FAILS := gds-compare-fails gds-compare-jog-fails spare-fix-open-fails spare-fix-constant-fails

.PHONY: $(METAL_CHECK_TARGETS) $(METAL_CHECK_FAILS)

# The fixed layout and the layout it started from. A caller points these at
# other builds, such as the 1.2 layout against itself.
GDS_FIX_BUILD ?= $(METAL_BUILD)
GDS_START_BUILD ?= $(SPARE_BUILD)
SPARE_FIX_DB ?= $(METAL_BUILD)/final.odb
SPARE_FIX_START ?= $(SPARE_BUILD)/final.odb

# The layer names come from the kit's technology file at run time.
GDS_LAYER_NAMES = $(PLATFORM)/KLayout/asap7.lyt

# $(call gds_compare,START BUILD,FIX BUILD,REPORT)
define gds_compare
	$(PYTHON_EXE) scripts/gds_compare.py $(1)/final.gds $(2)/final.gds --lyt $(GDS_LAYER_NAMES) \
		--def $(1)/final.def $(2)/final.def --threads $(THREADS) --report $(3)
endef

# GDS comparison
# Only V1 to V6 and M2 to M7 may change. The report lists the masks that the
# fix remakes.
gds-compare:
	@mkdir -p $(OWN_OUT)
	$(call gds_compare,$(GDS_START_BUILD),$(GDS_FIX_BUILD),$(OWN_OUT)/gds_compare.txt)
	@grep "^masks to remake" $(OWN_OUT)/gds_compare.txt

# The comparison must fail on the 1.2 layout against 1.1, because the spare
# cells of 1.2 changed the base layers and M1.
gds-compare-fails:
	@mkdir -p $(OWN_OUT)/gds_bad
	@if $(call gds_compare,$(ECO_BUILD),$(SPARE_BUILD),$(OWN_OUT)/gds_bad/gds_compare.txt) \
		> $(OWN_OUT)/gds_bad/gds_compare.log 2>&1; then \
		echo "the GDS comparison passed the base-layer change of 1.2"; exit 1; fi
	@grep "^gds compare: FAIL" $(OWN_OUT)/gds_bad/gds_compare.txt
	grep "^FAIL base layer Active 11/0 differs by [0-9.]* um2 in [1-9][0-9]* polygons" $(OWN_OUT)/gds_bad/gds_compare.txt
	grep "^FAIL M1 layer M1 19/0 differs by [0-9.]* um2 in [1-9][0-9]* polygons" $(OWN_OUT)/gds_bad/gds_compare.txt

# On small layouts, a V1 via inside an M1 pin must pass as a V1 and M2
# change, and so must a wire added on M7. The same via with its M1 jutting
# out of the pin must fail, and so must a wire on M8 or on a layer that the
# kit does not name.
gds_small = $(PYTHON_EXE) scripts/gds_compare.py $(OWN_OUT)/gds_jog/start.gds $(OWN_OUT)/gds_jog/$(1).gds \
	--lyt $(GDS_LAYER_NAMES) --report $(OWN_OUT)/gds_jog/$(1).txt > $(OWN_OUT)/gds_jog/$(1).log 2>&1

gds-compare-jog-fails:
	@rm -rf $(OWN_OUT)/gds_jog
	$(PYTHON_EXE) tests/cases/gds_via_on_pin/make_layouts.py $(GDS_LAYER_NAMES) $(OWN_OUT)/gds_jog
	@$(call gds_small,via) || { echo "the GDS comparison failed a via inside a pin"; exit 1; }
	grep "^masks to remake: V1, M2$$" $(OWN_OUT)/gds_jog/via.txt
	@$(call gds_small,m7) || { echo "the GDS comparison failed a wire on M7"; exit 1; }
	grep "^masks to remake: V1, M2, M7$$" $(OWN_OUT)/gds_jog/m7.txt
	@if $(call gds_small,jog); then echo "the GDS comparison passed an M1 jog"; exit 1; fi
	grep "^FAIL M1 layer M1 19/0 differs" $(OWN_OUT)/gds_jog/jog.txt
	@if $(call gds_small,m8); then echo "the GDS comparison passed a wire on M8"; exit 1; fi
	grep "^FAIL upper layer M8 80/0 differs" $(OWN_OUT)/gds_jog/m8.txt
	@if $(call gds_small,stray); then echo "the GDS comparison passed a layer outside the kit's map"; exit 1; fi
	grep "^FAIL layers outside the kit's map in the fix GDS" $(OWN_OUT)/gds_jog/stray.txt

# spare cells after the fix
# The fix mode of the spare-cell report judges the fixed layout against the
# spare ties of the layout it started from. The placement rules still use
# the 1.1 clock wiring, which SPARE_START names.
spare_fix_report = SPARE_FIX=1 SPARE_FIX_START=$(SPARE_FIX_START) SPARE_START=$(SPARE_START) \
	SPARE_DB=$(1) SPARE_REPORT=$(2) SPARE_EDIT=$(3) $(LAYOUT) scripts/spare_report.tcl

spare-fix-report:
	@mkdir -p $(OWN_OUT)
	@$(call spare_fix_report,$(SPARE_FIX_DB),$(OWN_OUT)/spare_fix_report.txt,) \
		> $(OWN_OUT)/spare_fix_report.log 2>&1; status=$$?; tail -1 $(OWN_OUT)/spare_fix_report.log; exit $$status

# The report must fail on the 1.2 layout once input A of a spare NAND2
# leaves its tie and stays open.
SPARE_FIX_OPEN := tests/cases/spare_fix_open/open_input.tcl

spare-fix-open-fails:
	@mkdir -p $(OWN_OUT)/spare_fix_open
	@if $(call spare_fix_report,$(SPARE_FIX_START),$(OWN_OUT)/spare_fix_open/spare_report.txt,$(SPARE_FIX_OPEN)) \
		> $(OWN_OUT)/spare_fix_open/spare_report.log 2>&1; then \
		echo "the spare report passed a spare input left open"; exit 1; fi
	@grep "^spare_c03_nand2/A taken off" $(OWN_OUT)/spare_fix_open/spare_report.log
	grep "^FAIL inputs_connected: [0-9]* inputs, 1 open, first spare_c03_nand2/A" $(OWN_OUT)/spare_fix_open/spare_report.txt
	grep "^FAIL tie_nets: .* first spare_c03_nand2/A left spare_c03_tie[0-9]* (open)" $(OWN_OUT)/spare_fix_open/spare_report.txt

# The report must fail on the 1.2 layout once a spare NAND2 drives logic
# with both inputs still tied.
SPARE_FIX_CONSTANT := tests/cases/spare_fix_constant/tied_driver.tcl

spare-fix-constant-fails:
	@mkdir -p $(OWN_OUT)/spare_fix_constant
	@if $(call spare_fix_report,$(SPARE_FIX_START),$(OWN_OUT)/spare_fix_constant/spare_report.txt,$(SPARE_FIX_CONSTANT)) \
		> $(OWN_OUT)/spare_fix_constant/spare_report.log 2>&1; then \
		echo "the spare report passed a used spare with every input tied"; exit 1; fi
	@grep "^spare_c03_nand2/Y drives" $(OWN_OUT)/spare_fix_constant/spare_report.log
	grep "^FAIL used_spares: 1 used, 1 without their logic inputs or output, first spare_c03_nand2 (drives spare_fix_constant with every input on its tie)" \
		$(OWN_OUT)/spare_fix_constant/spare_report.txt
