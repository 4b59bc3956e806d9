# Capture and reset status tests, on the RTL of releases 1.3.2, 2.2 and 3.2
# and on the RTL before them

STATUS_BUILD := build/status_tests
STATUS_MACROS := fakeregfile_64x64.v fakeregfile_128x64.v fakeram_256x64.v
STATUS_SMALL_MACROS := fakeregfile_64x64.v fakeram7_256x34.v

# benches, each with the line that ends its run and the miss that the RTL
# before the fix must print
STATUS_CAPTURE_BENCH := tests/reset/capture_reset_tb.sv
STATUS_CAPTURE_TOP := capture_reset_tb
STATUS_CAPTURE_RESULT := CAPTURE RESET
STATUS_CAPTURE_EXPECT := ^FAIL scenario [0-9]*: STATUS 00000004 after the bus reset

STATUS_CODE_BENCH := tests/reset/status_code_tb.sv
STATUS_CODE_TOP := status_code_tb
STATUS_CODE_RESULT := STATUS CODE
STATUS_CODE_EXPECT := ^FAIL .*(CAP_BUSY 0, CAP_DONE 0)

STATUS_POWER_UP_BENCH := tests/reset/power_up_tb.sv
STATUS_POWER_UP_TOP := power_up_tb
STATUS_POWER_UP_RESULT := POWER-UP

.PHONY: status-tests status-tests-fail

# $(call status_simulate,SOURCES,RTL,MACROS,BENCH,LOG,PLUSARGS)
status_simulate = $(SIMULATION) $(SIM_THREADS) $(SIM_INCLUDE) $(1)/rtl $(2) \
	$(addprefix $(1)/rtl/macro_models/,$(3)) tb/cells/ICGx2_ASAP7_75t_R.v $(STATUS_$(4)_BENCH) \
	$(SIM_TOP) $(STATUS_$(4)_TOP) $(6) > $(5) 2>&1

# $(call status_pass,SOURCES,RTL,MACROS,BENCH,LOG,PLUSARGS): a run passes only
# on its own pass line
define status_pass
	@$(call status_simulate,$(1),$(2),$(3),$(4),$(5),$(6)); result=$$?; \
		grep -m 8 "^FAIL" $(5); \
		if [ $$result -ne 0 ] || ! grep -q "^$(STATUS_$(4)_RESULT) PASS" $(5); then \
			tail -3 $(5); echo "$(STATUS_$(4)_TOP)$(if $(6), $(6)) failed on $(1), see $(5)"; exit 1; fi; \
		echo "$(STATUS_$(4)_TOP)$(if $(6), $(6)) passed on $(1)"
endef

# $(call status_fail,SOURCES,RTL,MACROS,BENCH,LOG): the run must finish with
# its fail line and print the expected miss. A run that passes, stops early
# or fails on something else is an error.
define status_fail
	@if $(call status_simulate,$(1),$(2),$(3),$(4),$(5)); then \
		echo "$(STATUS_$(4)_TOP) passed on $(1), which has the fault"; exit 1; fi
	@grep -q "$(STATUS_$(4)_RESULT) FAIL" $(5) \
		|| { tail -5 $(5); echo "$(STATUS_$(4)_TOP) did not finish on $(1), see $(5)"; exit 1; }
	@grep -q "$(STATUS_$(4)_EXPECT)" $(5) \
		|| { grep -m 8 "^FAIL" $(5); echo "$(STATUS_$(4)_TOP) failed on $(1) without '$(STATUS_$(4)_EXPECT)'"; exit 1; }
	@grep -m 2 "$(STATUS_$(4)_EXPECT)" $(5)
	@echo "$(STATUS_$(4)_TOP) failed as expected on $(1)"
endef

status-tests: $(METAL_STATUS_SRC)/patched $(LP_SRC)/patched $(ROWS_SRC)/patched
	@mkdir -p $(STATUS_BUILD)/1.3.2 $(STATUS_BUILD)/2.2 $(STATUS_BUILD)/3.2
	$(call status_pass,$(METAL_STATUS_SRC),$(METAL_STATUS_RTL),$(STATUS_MACROS),CAPTURE,$(STATUS_BUILD)/1.3.2/capture_reset.log)
	$(call status_pass,$(METAL_STATUS_SRC),$(METAL_STATUS_RTL),$(STATUS_MACROS),CODE,$(STATUS_BUILD)/1.3.2/status_code.log)
	$(call status_pass,$(METAL_STATUS_SRC),$(METAL_STATUS_RTL),$(STATUS_MACROS),POWER_UP,$(STATUS_BUILD)/1.3.2/power_up_0.log,+root_enable=0)
	$(call status_pass,$(METAL_STATUS_SRC),$(METAL_STATUS_RTL),$(STATUS_MACROS),POWER_UP,$(STATUS_BUILD)/1.3.2/power_up_1.log,+root_enable=1)
	$(call status_pass,$(LP_SRC),$(LP_RTL),$(STATUS_MACROS),CAPTURE,$(STATUS_BUILD)/2.2/capture_reset.log)
	$(call status_pass,$(LP_SRC),$(LP_RTL),$(STATUS_MACROS),CODE,$(STATUS_BUILD)/2.2/status_code.log)
	$(call status_pass,$(ROWS_SRC),$(ROWS_RTL),$(STATUS_SMALL_MACROS),CAPTURE,$(STATUS_BUILD)/3.2/capture_reset.log)
	$(call status_pass,$(ROWS_SRC),$(ROWS_RTL),$(STATUS_SMALL_MACROS),CODE,$(STATUS_BUILD)/3.2/status_code.log)

# 3.1 runs 3.0's RTL, so the 3.x failing runs take SMALL_SRC.
status-tests-fail: $(METAL_SRC)/patched $(LP21_SRC)/patched $(SMALL_SRC)/patched
	@mkdir -p $(STATUS_BUILD)/1.3.1 $(STATUS_BUILD)/2.1 $(STATUS_BUILD)/3.1
	$(call status_fail,$(METAL_SRC),$(METAL_RTL),$(STATUS_MACROS),CAPTURE,$(STATUS_BUILD)/1.3.1/capture_reset.log)
	$(call status_fail,$(METAL_SRC),$(METAL_RTL),$(STATUS_MACROS),CODE,$(STATUS_BUILD)/1.3.1/status_code.log)
	$(call status_fail,$(LP21_SRC),$(LP21_RTL),$(STATUS_MACROS),CAPTURE,$(STATUS_BUILD)/2.1/capture_reset.log)
	$(call status_fail,$(LP21_SRC),$(LP21_RTL),$(STATUS_MACROS),CODE,$(STATUS_BUILD)/2.1/status_code.log)
	$(call status_fail,$(SMALL_SRC),$(SMALL_RTL),$(STATUS_SMALL_MACROS),CAPTURE,$(STATUS_BUILD)/3.1/capture_reset.log)
	$(call status_fail,$(SMALL_SRC),$(SMALL_RTL),$(STATUS_SMALL_MACROS),CODE,$(STATUS_BUILD)/3.1/status_code.log)
