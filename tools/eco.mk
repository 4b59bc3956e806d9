# Tool commands of the release 1.1 ECO, included by the Makefile

# ECO synthesis: tools/synth.tcl with the operators' build choices written,
# and followed when a choices file is given (- for none)
ECO_SYNTHESIS = gatesyn tools/synth_eco.tcl
eco_synthesize = $(ECO_SYNTHESIS) $(1) $(THREADS) $(2) $(3)

# Change lists
# Two synthesized netlists, with the new registers cut out, are compared
# register by register, and every next state that differs is listed as
# REGISTER PIN. The stages of both syntheses go in as hints, and the search
# has a budget in steps, so that a run does not depend on the machine's load.
# tools/eq_changes.py writes the list only when nothing is truncated or
# undecided, and fails otherwise.
# $(call change_list,OLD NETLIST,NEW NETLIST,OLD STAGES,NEW STAGES,FOLDER)
CHANGE_STEPS := 20000000

define change_list
	rm -rf $(5)
	mkdir -p $(5)/in
	python3 flow/eco_patch.py cut $(1) $(2) $(5)/in
	cp -r $(3) $(5)/in/stages_old
	cp -r $(4) $(5)/in/stages_new
	{ echo "input_paths: ['in/old_cut.v', 'in/new_cut.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "hints: ['in/stages_new', 'in/stages_old']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_steps: $(CHANGE_STEPS)"; \
	  echo "max_reported_differences: 5000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(5)/job.yaml
	cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -1 run.log | cut -c1-300; test $$status -le 2
	python3 tools/eq_changes.py $(5)/report.json $(5)/found.txt $(5)/changes.txt
endef

# The check of the list must refuse a report whose list is cut short.
change-list-fails:
	mkdir -p build/change_list_fails
	@if python3 tools/eq_changes.py tests/cases/change_list_truncated/report.json \
		build/change_list_fails/found.txt build/change_list_fails/changes.txt; then \
		echo "a truncated report gave a change list"; exit 1; fi
	test ! -e build/change_list_fails/changes.txt

# Equivalence of a synthesized ECO netlist with its patched RTL, with the
# stages of the syntheses as hints and the scan outputs made inner nets
# $(call eco_equivalence,FOLDER,NETLIST,RTL FILES,STAGE FOLDERS)
define eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
		$(2) > $(1)/in/net.v
	$(foreach stage,$(4),cp -r $(word 2,$(subst :, ,$(stage))) $(1)/in/stages_$(word 1,$(subst :, ,$(stage)));)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "hints: [$(subst $() ,$(comma) ,$(foreach stage,$(4),'in/stages_$(word 1,$(subst :, ,$(stage)))'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
	grep -q "^  wire \[7:0\] scan_out;" $(1)/in/net.v
endef
run_equivalence = cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1

# the 1.1 ECO: the 1.0 netlist with the patch against the 1.1 RTL
ECO_EQ_DIR = $(ECO_BUILD)/eqcheck

$(ECO_EQ_DIR)/pass: $(ECO_BUILD)/1_patched.v $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	$(call eco_equivalence,$(ECO_EQ_DIR),$(ECO_BUILD)/1_patched.v,$(ECO_RTL),\
		1.1:$(ECO_BUILD)/synth_stages 1.0:$(BUILD)/synth_stages)
	$(call run_equivalence,$(ECO_EQ_DIR)); status=$$?; tail -2 run.log; exit $$status
	touch $@

# steps of the layout tool's own in the ECO stage
export FLOW_ECO_TOOL_OPTIONS := tools/eco_options.tcl

# the 1.3 reference: the 1.1 patched netlist with the 1.3 cones against the
# 1.3 RTL, with the stages of the 1.0, 1.1 and 1.3 syntheses
METAL_EQ_DIR = $(METAL_BUILD)/eqcheck
METAL_EQ_STAGES = 1.3:$(METAL_SYNTH)/synth_stages 1.1:$(ECO_BUILD)/synth_stages 1.0:$(BUILD)/synth_stages

$(METAL_EQ_DIR)/pass: $(METAL_BUILD)/1_reference.v $(METAL_SRC)/patched $(METAL_SYNTH)/1_synth.v \
		$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	$(call eco_equivalence,$(METAL_EQ_DIR),$(METAL_BUILD)/1_reference.v,$(METAL_RTL),$(METAL_EQ_STAGES))
	$(call run_equivalence,$(METAL_EQ_DIR)); status=$$?; tail -2 run.log; exit $$status
	touch $@

# Its twin: the reference with two inputs swapped on one new cell of the
# RDATA[1] read-back must be found different (exit 1).
METAL_EQ_TWIN = $(METAL_BUILD)/eqcheck_twin

$(METAL_EQ_TWIN)/fails: $(METAL_BUILD)/1_reference.v $(METAL_SRC)/patched $(METAL_SYNTH)/1_synth.v \
		$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v scripts/swap_pins.py
	mkdir -p $(METAL_BUILD)/twin
	python3 scripts/swap_pins.py $(METAL_BUILD)/1_reference.v $(word 1,$(METAL_TWIN_SWAP)) \
		$(METAL_BUILD)/twin/1_reference_swapped.v $(wordlist 2,3,$(METAL_TWIN_SWAP))
	$(call eco_equivalence,$(METAL_EQ_TWIN),$(METAL_BUILD)/twin/1_reference_swapped.v,$(METAL_RTL),$(METAL_EQ_STAGES))
	$(call run_equivalence,$(METAL_EQ_TWIN)); status=$$?; tail -2 run.log; \
		if [ $$status -ne 1 ]; then echo "the swapped reference ended with $$status, not as different"; exit 1; fi
	touch $@

# the 1.3.2 reference: the 1.3 reference with the 1.3.2 cones against the
# 1.3.2 RTL, with the stages of the 1.0, 1.1, 1.3 and 1.3.2 syntheses
METAL_STATUS_EQ_DIR = $(METAL_STATUS_BUILD)/eqcheck
METAL_STATUS_EQ_STAGES = 1.3.2:$(METAL_STATUS_SYNTH)/synth_stages $(METAL_EQ_STAGES)
METAL_STATUS_EQ_INPUTS = $(METAL_STATUS_BUILD)/1_reference.v $(METAL_STATUS_SRC)/patched $(METAL_STATUS_SYNTH)/1_synth.v \
	$(METAL_SYNTH)/1_synth.v $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v

$(METAL_STATUS_EQ_DIR)/pass: $(METAL_STATUS_EQ_INPUTS)
	$(call eco_equivalence,$(METAL_STATUS_EQ_DIR),$(METAL_STATUS_BUILD)/1_reference.v,$(METAL_STATUS_RTL),\
		$(METAL_STATUS_EQ_STAGES))
	$(call run_equivalence,$(METAL_STATUS_EQ_DIR)); status=$$?; tail -2 run.log; exit $$status
	touch $@

# Its twin: the reference with two inputs swapped on one new cell of the
# capture state must be found different (exit 1).
METAL_STATUS_EQ_TWIN = $(METAL_STATUS_BUILD)/eqcheck_twin
METAL_STATUS_TWIN_SWAP := eco132__36867_ A1 B

$(METAL_STATUS_EQ_TWIN)/fails: $(METAL_STATUS_EQ_INPUTS) scripts/swap_pins.py
	mkdir -p $(METAL_STATUS_BUILD)/twin
	python3 scripts/swap_pins.py $(METAL_STATUS_BUILD)/1_reference.v $(word 1,$(METAL_STATUS_TWIN_SWAP)) \
		$(METAL_STATUS_BUILD)/twin/1_reference_swapped.v $(wordlist 2,3,$(METAL_STATUS_TWIN_SWAP))
	$(call eco_equivalence,$(METAL_STATUS_EQ_TWIN),$(METAL_STATUS_BUILD)/twin/1_reference_swapped.v,$(METAL_STATUS_RTL),\
		$(METAL_STATUS_EQ_STAGES))
	$(call run_equivalence,$(METAL_STATUS_EQ_TWIN)); status=$$?; tail -2 run.log; \
		if [ $$status -ne 1 ]; then echo "the swapped reference ended with $$status, not as different"; exit 1; fi
	touch $@

metal-status-equivalence: $(METAL_STATUS_EQ_DIR)/pass $(METAL_STATUS_EQ_TWIN)/fails
