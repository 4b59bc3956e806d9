# Differential simulation of the 2.0 and 2.1 RTL, compared at the ports

DIFF_BUILD := build/diff
DIFF_BENCH := tests/diff/polar_tx_diff_tb.sv
DIFF_TOP := polar_tx_diff_tb
DIFF_MODELS = $(addprefix $(METAL_SRC)/rtl/macro_models/,fakeregfile_64x64.v fakeregfile_128x64.v fakeram_256x64.v) \
	tb/cells/ICGx2_ASAP7_75t_R.v
DIFF_SEED ?= 1
DIFF_FULL_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

# The fault for lp-diff-fails and the line its run must print. Any patch
# that applies to the 2.1 RTL runs the same way, for example a sign-off
# mutant of the new line logic.
DIFF_FAULT ?= tests/cases/diff_packing_fault/amp_lanes_swapped.patch
DIFF_FAULT_EXPECT ?= ^MISMATCH

.PHONY: lp-diff lp-diff-full lp-diff-fails

define diff_newline


endef

# $(call diff_sources,FOLDER,PATCH)
# A copy of the 2.1 RTL, with the patch applied if one is given, and its
# modules renamed with the prefix lp_ that the testbench instantiates.
define diff_sources
	@rm -rf $(1)
	@mkdir -p $(1)/src
	@cp -r $(LP_SRC)/rtl $(1)/src/
	$(if $(2),patch -d $(1)/src -p1 --no-backup-if-mismatch < $(2))
	@python3 tests/diff/rename_modules.py --prefix lp_ --out $(1)/rtl \
		$(patsubst $(LP_SRC)/%,$(1)/src/%,$(LP_RTL))
endef

# $(call diff_simulate,FOLDER,SEED,FORM): the log in FOLDER/FORM_SEED.log
diff_simulate = $(SIMULATION) $(SIM_THREADS) $(SIM_INCLUDE) $(1)/rtl $(SIM_INCLUDE) $(METAL_SRC)/rtl \
	$(METAL_RTL) $(DIFF_MODELS) $(addprefix $(1)/rtl/,$(notdir $(LP_RTL))) $(DIFF_BENCH) $(SIM_TOP) $(DIFF_TOP) \
	+seed=$(2) +form=$(3) > $(1)/$(3)_$(2).log 2>&1

# A run passes only on its own pass line, so a run that stops early fails.
# $(call diff_check,FOLDER,SEED,FORM)
define diff_check
	@$(call diff_simulate,$(1),$(2),$(3)); status=$$?; \
		sed -n '/^DIFF SUMMARY/,$$p' $(1)/$(3)_$(2).log | grep -v "^\s*$$"; \
		grep -m 12 "^MISMATCH\|^MACRO PULSE" $(1)/$(3)_$(2).log; \
		if [ $$status -ne 0 ] || ! grep -q "^DIFF PASS" $(1)/$(3)_$(2).log; then \
			tail -5 $(1)/$(3)_$(2).log; echo "lp-diff: seed $(2) failed, see $(1)/$(3)_$(2).log"; exit 1; fi
endef

# short form, for CI
lp-diff: $(METAL_SRC)/patched $(LP_SRC)/patched
	$(call diff_sources,$(DIFF_BUILD)/short)
	$(call diff_check,$(DIFF_BUILD)/short,$(DIFF_SEED),short)

# full form: every delay on both lines, one run for each seed
lp-diff-full: $(METAL_SRC)/patched $(LP_SRC)/patched
	$(call diff_sources,$(DIFF_BUILD)/full)
	$(foreach seed,$(DIFF_FULL_SEEDS),$(call diff_check,$(DIFF_BUILD)/full,$(seed),full)$(diff_newline))

# The short form must fail on the 2.1 RTL with DIFF_FAULT applied, and fail
# on the expected check, not on a patch that does not apply or a compile
# error.
lp-diff-fails: $(METAL_SRC)/patched $(LP_SRC)/patched
	$(call diff_sources,$(DIFF_BUILD)/fault,$(DIFF_FAULT))
	@if $(call diff_simulate,$(DIFF_BUILD)/fault,$(DIFF_SEED),short); then \
		echo "lp-diff-fails: the short form passed the 2.1 RTL with $(DIFF_FAULT)"; exit 1; fi
	@grep -q "^DIFF START" $(DIFF_BUILD)/fault/short_$(DIFF_SEED).log \
		|| { tail -20 $(DIFF_BUILD)/fault/short_$(DIFF_SEED).log; \
		     echo "lp-diff-fails: the run with $(DIFF_FAULT) did not start"; exit 1; }
	@grep -m 5 "$(DIFF_FAULT_EXPECT)" $(DIFF_BUILD)/fault/short_$(DIFF_SEED).log \
		|| { tail -20 $(DIFF_BUILD)/fault/short_$(DIFF_SEED).log; \
		     echo "lp-diff-fails: the run with $(DIFF_FAULT) failed, but printed no '$(DIFF_FAULT_EXPECT)'"; exit 1; }
	grep "DIFF FAIL" $(DIFF_BUILD)/fault/short_$(DIFF_SEED).log

# The delay lines alone, 2.0's against 2.1's, with gaps in the line's input
# valid, which the ports cannot give once the resampler runs.
DIFF_LINE_BENCH := tests/diff/align_line_diff_tb.sv
DIFF_LINE_OLD = $(addprefix $(METAL_SRC)/rtl/,polar_tx_align_line.v mem_delay_line.v)
DIFF_LINE_NEW = $(addprefix rtl/,polar_tx_align_line.v mem_delay_line.v clock_gate.v)

# $(call diff_line,FOLDER): the log in FOLDER/line.log
diff_line = $(SIMULATION) $(SIM_THREADS) $(DIFF_LINE_OLD) $(addprefix $(1)/,$(DIFF_LINE_NEW)) \
	$(METAL_SRC)/rtl/macro_models/fakeregfile_128x64.v tb/cells/ICGx2_ASAP7_75t_R.v $(DIFF_LINE_BENCH) \
	$(SIM_TOP) align_line_diff_tb +seed=$(DIFF_SEED) > $(1)/line.log 2>&1

.PHONY: lp-diff-line lp-diff-line-fails

lp-diff-line: $(METAL_SRC)/patched $(LP_SRC)/patched
	$(call diff_sources,$(DIFF_BUILD)/line)
	@$(call diff_line,$(DIFF_BUILD)/line); status=$$?; grep "^LINE SUMMARY\|^MISMATCH" $(DIFF_BUILD)/line/line.log; \
		if [ $$status -ne 0 ] || ! grep -q "^LINE PASS" $(DIFF_BUILD)/line/line.log; then \
			tail -5 $(DIFF_BUILD)/line/line.log; echo "lp-diff-line: failed, see $(DIFF_BUILD)/line/line.log"; exit 1; fi
	@echo "LINE PASS"

# The line comparison must fail on a 2.1 line whose write pointer moves on
# every cycle, valid or not, which the ports never show, since the line's
# input valid has no gap once the resampler runs.
DIFF_LINE_FAULT ?= tests/cases/diff_packing_fault/pointer_without_valid.patch

lp-diff-line-fails: $(METAL_SRC)/patched $(LP_SRC)/patched
	$(call diff_sources,$(DIFF_BUILD)/line_fault,$(DIFF_LINE_FAULT))
	@if $(call diff_line,$(DIFF_BUILD)/line_fault); then \
		echo "lp-diff-line-fails: the line comparison passed the 2.1 RTL with $(DIFF_LINE_FAULT)"; exit 1; fi
	@grep -q "^LINE START" $(DIFF_BUILD)/line_fault/line.log \
		|| { tail -20 $(DIFF_BUILD)/line_fault/line.log; echo "lp-diff-line-fails: the run did not start"; exit 1; }
	grep -m 3 "^MISMATCH\|LINE FAIL" $(DIFF_BUILD)/line_fault/line.log
