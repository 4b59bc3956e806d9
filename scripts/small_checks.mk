# Release 3.0's SRAM clock drivers against the aim at SS

SMALL_OWN_OUT := build/own_checks_small
# between 10% and 90% at every SRAM clock pin at SS, in ps (specification,
# section Release 3.0)
SRAM_CLOCK_AIM := 60

.PHONY: small-gate-sizes gate-sizes-aim-fails

# Transition at every SRAM clock pin of the routed 3.0 layout with its gate
# or buffer at every size, and every pin as laid out within the aim
small-gate-sizes: $(SMALL_BUILD)/final.odb scripts/gate_sizes.tcl
	mkdir -p $(SMALL_OWN_OUT)
	TIMING_DB=$< TIMING_MODE=func TIMING_CORNER=SS FLOW_SETTINGS=$(SMALL_SETTINGS) GATE_SIZES_AIM=$(SRAM_CLOCK_AIM) \
		GATE_SIZES_REPORT=$(SMALL_OWN_OUT)/gate_sizes.tsv $(LAYOUT) scripts/gate_sizes.tcl \
		> $(SMALL_OWN_OUT)/gate_sizes.log 2>&1 || { tail -5 $(SMALL_OWN_OUT)/gate_sizes.log; exit 1; }
	@grep -E "^(gate sizes:|buffer sizes:|PASS )" $(SMALL_OWN_OUT)/gate_sizes.log

# The aim must fail on the 2.2 layout, whose two input-store clock pins
# read 61.4 and 61.8 ps at SS, and name those pins and no other.
GATE_SIZES_AIM_FAILS := $(SMALL_OWN_OUT)/gate_sizes_aim_fails
AIM_OVER_PINS := u_in.u_store.u_macro/wclk u_in.u_store.u_macro/rclk

gate-sizes-aim-fails: $(LP_BUILD)/final.odb scripts/gate_sizes.tcl
	rm -rf $(GATE_SIZES_AIM_FAILS)
	mkdir -p $(GATE_SIZES_AIM_FAILS)
	@if TIMING_DB=$< TIMING_MODE=func TIMING_CORNER=SS FLOW_SETTINGS=$(LP_SETTINGS) GATE_SIZES_AIM=$(SRAM_CLOCK_AIM) \
		GATE_SIZES_REPORT=$(GATE_SIZES_AIM_FAILS)/gate_sizes.tsv $(LAYOUT) scripts/gate_sizes.tcl \
		> $(GATE_SIZES_AIM_FAILS)/gate_sizes.log 2>&1; then \
		echo "the gate sizes report passed 2.2's input-store clock pins over the $(SRAM_CLOCK_AIM) ps aim"; exit 1; fi
	grep "^FAIL sram_clock_aim_func_SS: 2 of 10 SRAM clock pins over $(SRAM_CLOCK_AIM) ps" $(GATE_SIZES_AIM_FAILS)/gate_sizes.log
	@for pin in $(AIM_OVER_PINS); do \
		grep -q "^FAIL sram_clock_aim_func_SS: .*$$pin [0-9.]* ps" $(GATE_SIZES_AIM_FAILS)/gate_sizes.log \
			|| { echo "the aim rule did not name $$pin"; exit 1; }; \
	done
