# Power-up with the clk_tx root gate's enable flop at 0, in four states on
# the RTL. 2.1 must reach the edges of the specification. 1.0 to 1.3.1 and
# 2.0 share 1.3's root gate, whose erratum is that pa_* go idle one edge late
# when the flop powers up at 0, so the 1.3 run must fail on that check and
# pass with the flop at 1.

POWER_UP_BUILD := build/power_up
POWER_UP_BENCH := tests/reset/power_up_tb.sv
POWER_UP_TOP := power_up_tb
POWER_UP_MACROS := fakeregfile_64x64.v fakeregfile_128x64.v fakeram_256x64.v

.PHONY: lp-power-up power-up-erratum

# $(call power_up_simulate,SOURCES,RTL,ROOT ENABLE,LOG)
power_up_simulate = $(SIMULATION) $(SIM_THREADS) $(SIM_INCLUDE) $(1)/rtl $(2) \
	$(addprefix $(1)/rtl/macro_models/,$(POWER_UP_MACROS)) tb/cells/ICGx2_ASAP7_75t_R.v $(POWER_UP_BENCH) \
	$(SIM_TOP) $(POWER_UP_TOP) +root_enable=$(3) > $(4) 2>&1

# $(call power_up_pass,SOURCES,RTL,ROOT ENABLE,LOG): a run passes only on its own pass line
define power_up_pass
	@$(call power_up_simulate,$(1),$(2),$(3),$(4)); status=$$?; \
		grep "^root_enable at power-up\|^POWER-UP" $(4); \
		if [ $$status -ne 0 ] || ! grep -q "^POWER-UP PASS" $(4); then \
			tail -5 $(4); echo "power-up run with root_enable $(3) failed, see $(4)"; exit 1; fi
endef

lp-power-up: $(LP_SRC)/patched
	@rm -rf $(POWER_UP_BUILD)/low_power
	@mkdir -p $(POWER_UP_BUILD)/low_power
	$(call power_up_pass,$(LP_SRC),$(LP_RTL),0,$(POWER_UP_BUILD)/low_power/root_enable_0.log)
	$(call power_up_pass,$(LP_SRC),$(LP_RTL),1,$(POWER_UP_BUILD)/low_power/root_enable_1.log)

# The 1.3 run with the flop at 0 must start, and fail on pa_* at A+3 alone.
power-up-erratum: $(METAL_SRC)/patched
	@rm -rf $(POWER_UP_BUILD)/metal
	@mkdir -p $(POWER_UP_BUILD)/metal
	$(call power_up_pass,$(METAL_SRC),$(METAL_RTL),1,$(POWER_UP_BUILD)/metal/root_enable_1.log)
	@if $(call power_up_simulate,$(METAL_SRC),$(METAL_RTL),0,$(POWER_UP_BUILD)/metal/root_enable_0.log); then \
		echo "power-up-erratum: the 1.3 RTL reached A+3 with root_enable at 0"; exit 1; fi
	@grep -q "^root_enable at power-up 0" $(POWER_UP_BUILD)/metal/root_enable_0.log \
		|| { tail -20 $(POWER_UP_BUILD)/metal/root_enable_0.log; echo "power-up-erratum: the run did not finish"; exit 1; }
	@if grep -v "pa_\* not idle after edge A+3:" $(POWER_UP_BUILD)/metal/root_enable_0.log | grep -q "not idle"; then \
		grep "not idle" $(POWER_UP_BUILD)/metal/root_enable_0.log; \
		echo "power-up-erratum: the 1.3 run failed on more than pa_* at A+3"; exit 1; fi
	grep "pa_\* not idle after edge A+3:\|^root_enable at power-up" $(POWER_UP_BUILD)/metal/root_enable_0.log

# Release 3.0 keeps 2.1's root gate, so it must pass with the flop at 0 and
# at 1 on its own memories.
.PHONY: small-power-up

small-power-up: POWER_UP_MACROS := fakeregfile_64x64.v fakeram7_256x34.v
small-power-up: $(SMALL_SRC)/patched
	@rm -rf $(POWER_UP_BUILD)/small
	@mkdir -p $(POWER_UP_BUILD)/small
	$(call power_up_pass,$(SMALL_SRC),$(SMALL_RTL),0,$(POWER_UP_BUILD)/small/root_enable_0.log)
	$(call power_up_pass,$(SMALL_SRC),$(SMALL_RTL),1,$(POWER_UP_BUILD)/small/root_enable_1.log)
