# The project's own measurements, each with a twin that must fail on a bad input

OWN_OUT := build/own_checks
OWN_PARTS := func_SS func_FF shift_SS shift_FF
OWN_CHECK_TARGETS := clock-report slvt-share scan-shift reset-sim crossing-report model-check
OWN_CHECK_FAILS := $(addsuffix -fails,$(OWN_CHECK_TARGETS)) model-check-optimistic-fails clock-transition-fails
TCLSH ?= tclsh
comma := ,

# The final layout once it stands, else the clock tree stage. A caller
# points these at another layout, its RTL and its own report.
OWN_DB ?= $(or $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/5_cts.odb)),$(BUILD)/final.odb)
RESET_RTL ?= $(RTL)
CROSSING_RST ?= runs/crossing_report.rst

.PHONY: $(OWN_CHECK_TARGETS) $(OWN_CHECK_FAILS) clock-thresholds-fails simulation-options

# One timing session for each mode and corner, since a generated clock's
# latency mixes corners when several are loaded.
# $(call timing_parts,SCRIPT,FOLDER,PART VARIABLE,SUFFIX,EXTRA SDC[,PARTS])
define timing_parts
	@rm -rf $(2)
	@mkdir -p $(2)
	@for part in $(or $(6),$(OWN_PARTS)); do \
		TIMING_DB=$(OWN_DB) TIMING_MODE=$${part%_*} TIMING_CORNER=$${part#*_} TIMING_EXTRA_SDC="$(strip $(5))" \
		$(3)=$(2)/$$part$(4) $(LAYOUT) $(1) > $(2)/$$part.log 2>&1 \
			|| { echo "$$part stopped:"; tail -2 $(2)/$$part.log; }; \
	done
endef

own_parts = $(subst $() ,$(comma),$(foreach part,$(OWN_PARTS),$(1)/$(part)$(2)))

# clock tree
# A caller adds constraints after each mode's own, such as the clock-path
# limit of a later release.
CLOCK_EXTRA_SDC ?=

clock-report:
	$(call timing_parts,scripts/clock_report.tcl,$(OWN_OUT)/clock,CLOCK_PART,.txt,$(subst $() ,$(comma),$(strip $(CLOCK_EXTRA_SDC))))
	@CLOCK_PARTS=$(call own_parts,$(OWN_OUT)/clock,.txt) CLOCK_REPORT=$(OWN_OUT)/clock_report.txt \
		$(TCLSH) scripts/clock_report.tcl

# The report must fail on a clk_half tree made 300 ps late under a clock-path
# slew limit that no tree meets.
clock-report-fails:
	$(call timing_parts,scripts/clock_report.tcl,$(OWN_OUT)/clock_bad,CLOCK_PART,.txt,tests/cases/clock_late_half/late_half.sdc)
	@if CLOCK_PARTS=$(call own_parts,$(OWN_OUT)/clock_bad,.txt) CLOCK_REPORT=$(OWN_OUT)/clock_bad/report.txt \
		$(TCLSH) scripts/clock_report.tcl; then \
		echo "the clock report passed a clk_half tree 300 ps late"; exit 1; fi
	grep "^FAIL insertion_clk_half_func_SS" $(OWN_OUT)/clock_bad/report.txt
	grep "^FAIL pairs_clk_qtr_to_clk_half_func_FF" $(OWN_OUT)/clock_bad/report.txt
	grep "^FAIL clock_slew_shift_SS" $(OWN_OUT)/clock_bad/report.txt

# The report must fail on the 1.0 layout under the clock-path limit of 1.2,
# because the clock buffer of the phase delay line's SRAM and the SRAM's two
# clock pins read about 162 ps at SS against 100 ps on clk_half.
clock-transition-fails:
	$(call timing_parts,scripts/clock_report.tcl,$(OWN_OUT)/clock_transition,CLOCK_PART,.txt,constraints/polar_tx_clock_transition.sdc)
	@if CLOCK_PARTS=$(call own_parts,$(OWN_OUT)/clock_transition,.txt) CLOCK_REPORT=$(OWN_OUT)/clock_transition/report.txt \
		$(TCLSH) scripts/clock_report.tcl; then \
		echo "the clock report passed a clock tree over the clock-path limit"; exit 1; fi
	grep "^FAIL clock_slew_func_SS: 3 pins over the limit: u_align.u_phase.u_memory.u_macro/wclk [0-9.]* ps over 100, u_align.u_phase.u_memory.u_macro/rclk [0-9.]* ps over 100, u_align_u_phase_u_memory_u_macro_clock_buffer/Y [0-9.]* ps over 100" \
		$(OWN_OUT)/clock_transition/report.txt

# The report must count both SRAM clock pins of the 2.1 input store over a
# clock-path limit of 55 ps at func SS. Their own library reads them between
# 20% and 80% of the swing, 46.5 ps, and the limit means 10% to 90%, 62.0 ps.
clock-thresholds-fails:
	$(call timing_parts,scripts/clock_report.tcl,$(OWN_OUT)/clock_thresholds,CLOCK_PART,.txt,$(subst $() ,$(comma),$(strip $(CLOCK_EXTRA_SDC) tests/cases/clock_sram_thresholds/limit_55.sdc)),func_SS)
	@if CLOCK_PARTS=$(OWN_OUT)/clock_thresholds/func_SS.txt CLOCK_REPORT=$(OWN_OUT)/clock_thresholds/report.txt \
		$(TCLSH) scripts/clock_report.tcl; then \
		echo "the clock report passed SRAM clock pins over a 55 ps limit"; exit 1; fi
	grep -E "^sram +clk_qtr +2 +[0-9.]+ +55 +2 +u_in.u_store.u_macro/" $(OWN_OUT)/clock_thresholds/report.txt

# SLVT share
slvt-share:
	@mkdir -p $(OWN_OUT)
	@SLVT_LAYOUT=$(OWN_DB) $(LAYOUT) scripts/slvt_share.tcl > $(OWN_OUT)/slvt_share.log 2>&1; \
		status=$$?; tail -2 $(OWN_OUT)/slvt_share.log; exit $$status

# The share must fail on three placed cells, two of them SLVT.
slvt-share-fails:
	@mkdir -p $(OWN_OUT)
	@if SLVT_LAYOUT=tests/cases/slvt_heavy/slvt_heavy.def $(LAYOUT) scripts/slvt_share.tcl \
		> $(OWN_OUT)/slvt_share_bad.log 2>&1; then \
		echo "the SLVT share passed two SLVT cells in three"; exit 1; fi
	grep "^slvt share: FAIL, 66.7%" $(OWN_OUT)/slvt_share_bad.log

# netlist simulation
# The kit models only its RVT cells, and the other flavours have the same
# function, so a run-time copy renames them. Every file repeats the UDPs, which
# are kept once.
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS = $(wildcard rtl/macro_models/*.v)

$(OWN_OUT)/cells.v: $(KIT_MODELS)
	@test -n "$^" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(OWN_OUT)
	{ awk '/^primitive /{ keep = !($$2 in seen); seen[$$2] = 1 } /^primitive /,/^endprimitive/{ if (keep) print }' $^; \
	  for tag in $(VT_TAGS); do \
		awk '/^primitive /{ skip = 1 } !skip { print } /^endprimitive/{ skip = 0 }' $^ \
			| sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g"; \
	  done; } > $@.part
	mv $@.part $@

# The simulator's options for the top, include folders, defines and
# gate-level runs come from the tool layer.
simulation-options:
	@test -n "$(SIM_TOP)" -a -n "$(SIM_INCLUDE)" -a -n "$(SIM_DEFINE)" -a -n "$(SIM_GATES)" \
		|| { echo "the tool layer sets no SIM_TOP, SIM_INCLUDE, SIM_DEFINE or SIM_GATES"; exit 1; }

# $(call simulate,FOLDER,SOURCES,TOP,ARGUMENTS): the simulation log in FOLDER/TOP.log
define simulate
	@$(SIMULATION) $(2) $(SIM_TOP) $(strip $(3)) $(4) > $(1)/$(strip $(3)).log 2>&1; status=$$?; \
		grep -v "^\s*$$" $(1)/$(strip $(3)).log | tail -12; exit $$status
endef

# scan shift
# A caller names by pattern the spare flops that stay off the chains.
SIM_OFF_CHAIN ?=

scan-shift: simulation-options $(OWN_OUT)/cells.v
	@rm -rf $(OWN_OUT)/scan
	@SIM_DB=$(OWN_DB) SIM_OUT=$(OWN_OUT)/scan SIM_OFF_CHAIN='$(SIM_OFF_CHAIN)' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(OWN_OUT)/scan.log 2>&1 \
		|| { tail -3 $(OWN_OUT)/scan.log; exit 1; }
	@grep "^scan chain\|^spare flops" $(OWN_OUT)/scan.log
	$(call simulate,$(OWN_OUT)/scan,$(SIM_GATES) $(OWN_OUT)/cells.v $(MACRO_MODELS) $(OWN_OUT)/scan/netlist.v \
		tests/scan/scan_shift_tb.sv,scan_shift_tb,+chains=$(OWN_OUT)/scan/chains.hex)
	@grep -q "^SCAN PASS" $(OWN_OUT)/scan/scan_shift_tb.log

# The shift must fail on a netlist where one flop of u_dsm has lost scan_en.
scan-shift-fails: simulation-options $(OWN_OUT)/cells.v
	@rm -rf $(OWN_OUT)/scan_bad
	@SIM_DB=$(OWN_DB) SIM_OUT=$(OWN_OUT)/scan_bad SIM_EDIT=tests/cases/scan_open_enable/open_enable.tcl \
		$(LAYOUT) scripts/sim_netlist.tcl > $(OWN_OUT)/scan_bad.log 2>&1 \
		|| { tail -3 $(OWN_OUT)/scan_bad.log; exit 1; }
	@grep "^scan_en taken off" $(OWN_OUT)/scan_bad.log
	@if $(SIMULATION) $(SIM_GATES) $(OWN_OUT)/cells.v $(MACRO_MODELS) $(OWN_OUT)/scan_bad/netlist.v \
		tests/scan/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb +chains=$(OWN_OUT)/scan_bad/chains.hex \
		> $(OWN_OUT)/scan_bad/sim.log 2>&1; then \
		echo "the scan shift passed a flop without scan_en"; exit 1; fi
	grep "SCAN FAIL" $(OWN_OUT)/scan_bad/sim.log

# reset
# The RTL instantiates the kit's clock gates, so it takes the cell models too.
reset-sim: simulation-options $(OWN_OUT)/cells.v
	@rm -rf $(OWN_OUT)/reset
	@mkdir -p $(OWN_OUT)/reset/rtl
	$(call simulate,$(OWN_OUT)/reset/rtl,$(SIM_INCLUDE) rtl $(OWN_OUT)/cells.v $(MACRO_MODELS) $(RESET_RTL) \
		tests/reset/reset_sim_tb.sv,reset_sim_tb,)
	@grep -q "^RESET PASS" $(OWN_OUT)/reset/rtl/reset_sim_tb.log
	@SIM_DB=$(OWN_DB) SIM_OUT=$(OWN_OUT)/reset SIM_CHAINS=0 $(LAYOUT) scripts/sim_netlist.tcl \
		> $(OWN_OUT)/reset/netlist.log 2>&1 || { tail -3 $(OWN_OUT)/reset/netlist.log; exit 1; }
	$(call simulate,$(OWN_OUT)/reset,$(SIM_GATES) $(SIM_DEFINE) NETLIST $(OWN_OUT)/cells.v $(MACRO_MODELS) \
		$(OWN_OUT)/reset/netlist.v tests/reset/reset_sim_tb.sv,reset_sim_tb,)
	@grep -q "^RESET PASS" $(OWN_OUT)/reset/reset_sim_tb.log

# The reset run must fail on a netlist whose s_axi_bvalid register has lost
# its D input.
reset-sim-fails: simulation-options $(OWN_OUT)/cells.v
	@rm -rf $(OWN_OUT)/reset_bad
	@SIM_DB=$(OWN_DB) SIM_OUT=$(OWN_OUT)/reset_bad SIM_CHAINS=0 SIM_EDIT=tests/cases/reset_open_bvalid/open_bvalid.tcl \
		$(LAYOUT) scripts/sim_netlist.tcl > $(OWN_OUT)/reset_bad.log 2>&1 \
		|| { tail -3 $(OWN_OUT)/reset_bad.log; exit 1; }
	@grep "^D taken off" $(OWN_OUT)/reset_bad.log
	@if $(SIMULATION) $(SIM_GATES) $(SIM_DEFINE) NETLIST $(OWN_OUT)/cells.v $(MACRO_MODELS) \
		$(OWN_OUT)/reset_bad/netlist.v tests/reset/reset_sim_tb.sv $(SIM_TOP) reset_sim_tb \
		> $(OWN_OUT)/reset_bad/sim.log 2>&1; then \
		echo "the reset run passed an unknown s_axi_bvalid"; exit 1; fi
	grep -m 1 "bus output unknown" $(OWN_OUT)/reset_bad/sim.log

# crossings
crossing-report:
	$(call timing_parts,scripts/crossing_report.tcl,$(OWN_OUT)/crossing,CROSSING_PART,.tsv,)
	@CROSSING_PARTS=$(OWN_OUT)/crossing CROSSING_RST=$(CROSSING_RST) $(TCLSH) scripts/crossing_report.tcl

# The report must fail on a multicycle path without a reason. The bad
# constraint names functional clocks, so only the functional parts run.
crossing-report-fails:
	$(call timing_parts,scripts/crossing_report.tcl,$(OWN_OUT)/crossing_bad,CROSSING_PART,.tsv,\
		tests/cases/crossing_no_reason/no_reason.sdc,func_SS func_FF)
	@if CROSSING_PARTS=$(OWN_OUT)/crossing_bad CROSSING_RST=$(OWN_OUT)/crossing_bad/report.rst \
		$(TCLSH) scripts/crossing_report.tcl; then \
		echo "the crossing report passed a multicycle without a reason"; exit 1; fi
	grep "clk_qtr to clk_half: .*no_reason.sdc line 3 has no reason" $(OWN_OUT)/crossing_bad/report.rst

# timing models
# The hand-off models, with the neighbours at the port budgets, against the
# port slack of the sign-off run on the same layout. Every mode and corner
# that the hand-off writes is checked. A caller points these at another
# layout's views and sign-off output.
MODEL_VIEWS ?= $(BUILD)/handoff
MODEL_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP)
MODEL_EXPECTED ?= scripts/model_check_expected.tsv
MODEL_CHECK_PARTS ?= $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
MODEL_INPUTS = MODEL_SIGNOFF=$(MODEL_SIGNOFF) MODEL_NETLIST=$(MODEL_VIEWS)/$(TOP).v MODEL_EXPECTED=$(MODEL_EXPECTED)

model-check: export MODEL_VIEWS := $(MODEL_VIEWS)
model-check: export MODEL_SIGNOFF := $(MODEL_SIGNOFF)
model-check:
	$(call timing_parts,scripts/model_check.tcl,$(OWN_OUT)/model,MODEL_PART,.tsv,,$(MODEL_CHECK_PARTS))
	@MODEL_PARTS=$(OWN_OUT)/model MODEL_PART_LIST=$(subst $() ,$(comma),$(strip $(MODEL_CHECK_PARTS))) $(MODEL_INPUTS) \
		MODEL_REPORT=$(OWN_OUT)/model_check.txt $(TCLSH) scripts/model_check.tcl

# The check must fail on a functional SS model whose tx_rst_n has lost its
# setup arc.
model-check-fails:
	@rm -rf $(OWN_OUT)/model_bad
	@mkdir -p $(OWN_OUT)/model_bad/views
	$(TCLSH) tests/cases/model_bad/drop_reset_setup.tcl $(MODEL_VIEWS)/$(TOP)_func_SS.lib \
		$(OWN_OUT)/model_bad/views/$(TOP)_func_SS.lib
	@TIMING_MODE=func TIMING_CORNER=SS MODEL_VIEWS=$(OWN_OUT)/model_bad/views MODEL_SIGNOFF=$(MODEL_SIGNOFF) \
		MODEL_PART=$(OWN_OUT)/model_bad/func_SS.tsv $(LAYOUT) scripts/model_check.tcl \
		> $(OWN_OUT)/model_bad/func_SS.log 2>&1 || { tail -2 $(OWN_OUT)/model_bad/func_SS.log; exit 1; }
	@if MODEL_PARTS=$(OWN_OUT)/model_bad MODEL_PART_LIST=func_SS $(MODEL_INPUTS) \
		MODEL_REPORT=$(OWN_OUT)/model_bad/report.txt $(TCLSH) scripts/model_check.tcl \
		> $(OWN_OUT)/model_bad/check.log; then \
		echo "the model check passed a model without the setup arc of tx_rst_n"; exit 1; fi
	@grep "^model check: FAIL" $(OWN_OUT)/model_bad/check.log
	grep "^FAIL func SS tx_rst_n setup: the model does not time 1 ports, first tx_rst_n" $(OWN_OUT)/model_bad/report.txt

# The check must fail on a functional TT model whose tx_rst_n setup arc gives
# 20 ps of slack that sign-off does not see.
model-check-optimistic-fails:
	@rm -rf $(OWN_OUT)/model_optimistic
	@mkdir -p $(OWN_OUT)/model_optimistic/views
	$(TCLSH) tests/cases/model_optimistic/loosen_reset_setup.tcl $(MODEL_VIEWS)/$(TOP)_func_TT.lib \
		$(OWN_OUT)/model_optimistic/views/$(TOP)_func_TT.lib
	@TIMING_MODE=func TIMING_CORNER=TT MODEL_VIEWS=$(OWN_OUT)/model_optimistic/views MODEL_SIGNOFF=$(MODEL_SIGNOFF) \
		MODEL_PART=$(OWN_OUT)/model_optimistic/func_TT.tsv $(LAYOUT) scripts/model_check.tcl \
		> $(OWN_OUT)/model_optimistic/func_TT.log 2>&1 || { tail -2 $(OWN_OUT)/model_optimistic/func_TT.log; exit 1; }
	@if MODEL_PARTS=$(OWN_OUT)/model_optimistic MODEL_PART_LIST=func_TT $(MODEL_INPUTS) \
		MODEL_REPORT=$(OWN_OUT)/model_optimistic/report.txt $(TCLSH) scripts/model_check.tcl \
		> $(OWN_OUT)/model_optimistic/check.log; then \
		echo "the model check passed a model 20 ps over sign-off at tx_rst_n"; exit 1; fi
	@grep "^model check: FAIL" $(OWN_OUT)/model_optimistic/check.log
	grep "^FAIL func TT tx_rst_n setup: the model reads [0-9.]* ps more slack than sign-off" \
		$(OWN_OUT)/model_optimistic/report.txt

# spare cells
# These judge a layout with spares, so they stay out of OWN_CHECK_TARGETS.
SPARE_CHECK_TARGETS := spare-report
SPARE_CHECK_FAILS := spare-report-fails

.PHONY: $(SPARE_CHECK_TARGETS) $(SPARE_CHECK_FAILS)

# The 1.1 layout that the ECO started from, whose clock wiring the spares
# must keep clear of. A layout whose spares were placed in the flow has no
# such layout, so it sets SPARE_START empty and names the settings file that
# it was built with in SPARE_SETTINGS.
SPARE_START ?= $(ECO_BUILD)/final.odb
SPARE_SETTINGS ?=

spare-report:
	@mkdir -p $(OWN_OUT)
	@SPARE_DB=$(OWN_DB) SPARE_START=$(SPARE_START) SPARE_SETTINGS=$(SPARE_SETTINGS) SPARE_REPORT=$(OWN_OUT)/spare_report.txt \
		$(LAYOUT) scripts/spare_report.tcl > $(OWN_OUT)/spare_report.log 2>&1; status=$$?; tail -1 $(OWN_OUT)/spare_report.log; exit $$status

# The report must fail on the reach rule once the cluster nearest the middle
# of the block is taken out. On the 1.2 layout that leaves a judged cell
# about 24 um from a complete cluster, against 14.9 um with every cluster,
# and on the 2.1 layout 19.1 um, so the line is matched from 15 um on, the
# limit that the check holds. Spares placed in the flow carry
# dont_touch, which the edit lifts first on such a layout.
SPARE_CLUSTER_OUT = tests/cases/$(if $(SPARE_START),spare_cluster_out,spare_cluster_out_placed)/cluster_out.tcl

spare-report-fails:
	@mkdir -p $(OWN_OUT)/spare_bad
	@if SPARE_DB=$(OWN_DB) SPARE_START=$(SPARE_START) SPARE_SETTINGS=$(SPARE_SETTINGS) \
		SPARE_REPORT=$(OWN_OUT)/spare_bad/spare_report.txt SPARE_EDIT=$(SPARE_CLUSTER_OUT) \
		$(LAYOUT) scripts/spare_report.tcl > $(OWN_OUT)/spare_bad/spare_report.log 2>&1; then \
		echo "the spare report passed a block with a cluster taken out"; exit 1; fi
	@grep "^cluster [0-9]* taken out" $(OWN_OUT)/spare_bad/spare_report.log
	grep "^FAIL reach: \(1[5-9]\|[2-9][0-9]\|[1-9][0-9][0-9]\)\.[0-9]* um at [^ ]*, limit [0-9.]*, [1-9][0-9]* of [0-9]* judged logic cells over" \
		$(OWN_OUT)/spare_bad/spare_report.txt
