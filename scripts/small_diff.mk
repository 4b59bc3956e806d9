# Differential simulation of the 2.1 and 3.0 RTL, compared at the ports

SMALL_DIFF_BUILD := build/diff_small
SMALL_DIFF_BENCH := tests/diff/small_diff_tb.sv
SMALL_DIFF_TOP := small_diff_tb
SMALL_DIFF_MODELS = $(addprefix $(LP21_SRC)/rtl/macro_models/,fakeregfile_128x64.v fakeram_256x64.v) \
	$(addprefix $(SMALL_SRC)/rtl/macro_models/,fakeregfile_64x64.v fakeram7_256x34.v) \
	tb/cells/ICGx2_ASAP7_75t_R.v
SMALL_DIFF_SEED ?= 1

# A full-form seed takes 3 to 4 s, so the 64 seeds take about 3.5 minutes
# one after another and about 1 minute with make -j4, where they run side
# by side on one thread each.
SMALL_DIFF_FULL_SEEDS ?= $(shell seq 1 64)

# One fault in each new memory wrapper, as patches to the 3.0 RTL. Each must
# fail the comparison on a port mismatch.
SMALL_DIFF_FAULTS ?= $(sort $(wildcard tests/cases/diff_small_fault/*.patch))
SMALL_DIFF_FAULT_EXPECT ?= ^MISMATCH

.PHONY: small-diff small-diff-full small-diff-fails small-diff-full-fails small-diff-full-sources

# $(call small_diff_sources,FOLDER,PATCH)
# A copy of the 3.0 RTL, with the patch applied if one is given, and its
# modules renamed with the prefix sm_ that the testbench instantiates.
define small_diff_sources
	@rm -rf $(1)
	@mkdir -p $(1)/src
	@cp -r $(SMALL_SRC)/rtl $(1)/src/
	$(if $(2),patch -d $(1)/src -p1 --no-backup-if-mismatch < $(2))
	@python3 tests/diff/rename_modules.py --prefix sm_ --out $(1)/rtl \
		$(patsubst $(SMALL_SRC)/%,$(1)/src/%,$(SMALL_RTL))
endef

# $(call small_diff_simulate,FOLDER,SEED,FORM): the log in FOLDER/FORM_SEED.log
small_diff_simulate = $(SIMULATION) $(SIM_THREADS) $(SIM_INCLUDE) $(1)/rtl $(SIM_INCLUDE) $(LP21_SRC)/rtl \
	$(LP21_RTL) $(SMALL_DIFF_MODELS) $(addprefix $(1)/rtl/,$(notdir $(SMALL_RTL))) $(SMALL_DIFF_BENCH) \
	$(SIM_TOP) $(SMALL_DIFF_TOP) +seed=$(2) +form=$(3) > $(1)/$(3)_$(2).log 2>&1

# A run passes only on its own pass line, so a run that stops early fails.
# $(call small_diff_check,FOLDER,SEED,FORM)
define small_diff_check
	@$(call small_diff_simulate,$(1),$(2),$(3)); status=$$?; \
		sed -n '/^DIFF SUMMARY/,$$p' $(1)/$(3)_$(2).log | grep -v "^\s*$$"; \
		grep -m 12 "^MISMATCH" $(1)/$(3)_$(2).log; \
		if [ $$status -ne 0 ] || ! grep -q "^DIFF PASS" $(1)/$(3)_$(2).log; then \
			tail -5 $(1)/$(3)_$(2).log; echo "small-diff: seed $(2) failed, see $(1)/$(3)_$(2).log"; exit 1; fi
endef

# Each fault in a folder of its own. The run must start, fail, and print
# the expected line, so a patch that does not apply, a compile error or a
# run that stops early is not taken for the fault being found.
# $(call small_diff_fault,FOLDER,PATCH,FORM)
define small_diff_fault
	$(call small_diff_sources,$(1),$(2))
	@if $(call small_diff_simulate,$(1),$(SMALL_DIFF_SEED),$(3)); then \
		echo "small-diff-fails: the $(3) form passed the 3.0 RTL with $(2)"; exit 1; fi
	@grep -q "^DIFF START" $(1)/$(3)_$(SMALL_DIFF_SEED).log \
		|| { tail -20 $(1)/$(3)_$(SMALL_DIFF_SEED).log; \
		     echo "small-diff-fails: the run with $(2) did not start"; exit 1; }
	@grep -q "^DIFF SUMMARY" $(1)/$(3)_$(SMALL_DIFF_SEED).log \
		|| { tail -20 $(1)/$(3)_$(SMALL_DIFF_SEED).log; \
		     echo "small-diff-fails: the run with $(2) stopped before its summary"; exit 1; }
	@grep -m 5 "$(SMALL_DIFF_FAULT_EXPECT)" $(1)/$(3)_$(SMALL_DIFF_SEED).log \
		|| { tail -20 $(1)/$(3)_$(SMALL_DIFF_SEED).log; \
		     echo "small-diff-fails: the run with $(2) failed, but printed no '$(SMALL_DIFF_FAULT_EXPECT)'"; exit 1; }
	grep "DIFF FAIL" $(1)/$(3)_$(SMALL_DIFF_SEED).log

endef

# short form, for CI
small-diff: $(LP21_SRC)/patched $(SMALL_SRC)/patched
	$(call small_diff_sources,$(SMALL_DIFF_BUILD)/short)
	$(call small_diff_check,$(SMALL_DIFF_BUILD)/short,$(SMALL_DIFF_SEED),short)

# full form: every delay on both lines, one run for each seed
small-diff-full-sources: $(LP21_SRC)/patched $(SMALL_SRC)/patched
	$(call small_diff_sources,$(SMALL_DIFF_BUILD)/full)

SMALL_DIFF_FULL_RUNS := $(addprefix small-diff-full-seed-,$(SMALL_DIFF_FULL_SEEDS))
.PHONY: $(SMALL_DIFF_FULL_RUNS)

$(SMALL_DIFF_FULL_RUNS): small-diff-full-seed-%: small-diff-full-sources
	$(call small_diff_check,$(SMALL_DIFF_BUILD)/full,$*,full)

small-diff-full: $(SMALL_DIFF_FULL_RUNS)
	@echo "small-diff-full: seeds $(SMALL_DIFF_FULL_SEEDS) passed"

# Both forms must fail on the 3.0 RTL with each fault applied.
small-diff-fails: $(LP21_SRC)/patched $(SMALL_SRC)/patched
	@test -n "$(SMALL_DIFF_FAULTS)" || { echo "small-diff-fails: no fault patch found"; exit 1; }
	$(foreach fault,$(SMALL_DIFF_FAULTS),$(call small_diff_fault,$(SMALL_DIFF_BUILD)/fault_$(basename $(notdir $(fault))),$(fault),short))

small-diff-full-fails: $(LP21_SRC)/patched $(SMALL_SRC)/patched
	@test -n "$(SMALL_DIFF_FAULTS)" || { echo "small-diff-full-fails: no fault patch found"; exit 1; }
	$(foreach fault,$(SMALL_DIFF_FAULTS),$(call small_diff_fault,$(SMALL_DIFF_BUILD)/full_fault_$(basename $(notdir $(fault))),$(fault),full))
