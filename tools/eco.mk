# Tool commands of the release 1.1 ECO, included by the Makefile

# ECO synthesis: tools/synth.tcl with the operators' build choices written,
# and followed when a choices file is given (- for none)
ECO_SYNTHESIS = gatesyn tools/synth_eco.tcl
eco_synthesize = $(ECO_SYNTHESIS) $(1) $(THREADS) $(2) $(3)

# ECO change list
# The old and new synthesized netlists, with the new registers cut out, are
# compared register by register, and every next-state function that differs
# is listed as REGISTER PIN. The equivalence tool answers 1 for a change and
# 0 for none; anything else is a failure.
eco_job = { echo "input_paths: ['in/old_cut.v', 'in/new_cut.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: [$(subst $() ,$(comma) ,$(EQ_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "max_reported_differences: 5000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	}
define eco_changes
	$(eco_job) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -3 run.log; test $$status -le 1
	python3 tools/eq_changes.py $(1)/report.json > $(1)/changed.txt
endef

# equivalence of the ECO's synthesized netlist with the patched RTL
# 1_patched.v is the 1.0 netlist with the patch applied, and sign-off proves
# the ECO layout equal to it. It is proved against the patched RTL as the
# check of the CI flow is, with the stages of both syntheses as hints and
# the scan outputs made inner nets.
ECO_EQ_DIR = $(ECO_BUILD)/eqcheck

$(ECO_EQ_DIR)/pass: $(ECO_BUILD)/1_patched.v $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) > $(ECO_EQ_DIR)/ref.log 2>&1
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
		$(ECO_BUILD)/1_patched.v > $(ECO_EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(ECO_EQ_DIR)/in/stages_1.0
	cp -r $(ECO_BUILD)/synth_stages $(ECO_EQ_DIR)/in/stages_1.1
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
	  echo "hints: ['in/stages_1.1', 'in/stages_1.0']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(ECO_EQ_DIR)/job.yaml
	grep -q "^  wire \[7:0\] scan_out;" $(ECO_EQ_DIR)/in/net.v
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -2 run.log; exit $$status
	touch $@

# steps of the layout tool's own in the ECO stage
export FLOW_ECO_TOOL_OPTIONS := tools/eco_options.tcl

# equivalence of the release 1.3 layout's netlist with the patched RTL
# 1_patched.v is the 1.2 netlist with the fix's connections, written by the
# fix's stage. The two spare flops that hold SYNC_HOLD and the stale mark
# take the RTL registers' names in the job's copy, and scan_mode is held at
# 0 with scan_en. On the routed netlists of 1.2 and 1.3 eqcheck has found
# no relation between the registers (exit 2), which fails the target.
METAL_EQ_DIR = $(METAL_BUILD)/eqcheck

$(METAL_EQ_DIR)/pass: $(METAL_BUILD)/1_patched.v $(METAL_SRC)/patched $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v
	rm -rf $(METAL_EQ_DIR)
	mkdir -p $(METAL_EQ_DIR)/in
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(METAL_EQ_DIR)/in/ref.findings -o $(METAL_EQ_DIR)/in/ref.v $(METAL_RTL) > $(METAL_EQ_DIR)/ref.log 2>&1
	sed -e '/^    scan_in,$$/{N;s/,\n    scan_out);$$/);/}' -e 's/^ output \[7:0\] scan_out;$$/  wire [7:0] scan_out;/' \
		-e 's/^ SDFHx1_ASAP7_75t_L spare_c03_flop1 (/ SDFHx1_ASAP7_75t_L \\u_regs.sync_hold$$_DFF_P_  (/' \
		-e 's/^ SDFHx1_ASAP7_75t_L spare_c03_flop2 (/ SDFHx1_ASAP7_75t_L \\u_regs.held_stale$$_DFF_P_  (/' \
		$(METAL_BUILD)/1_patched.v > $(METAL_EQ_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(METAL_EQ_DIR)/in/stages_1.0
	cp -r $(ECO_BUILD)/synth_stages $(METAL_EQ_DIR)/in/stages_1.1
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
	  echo "hints: ['in/stages_1.1', 'in/stages_1.0']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(METAL_EQ_DIR)/job.yaml
	grep -q "^  wire \[7:0\] scan_out;" $(METAL_EQ_DIR)/in/net.v
	grep -q "u_regs.sync_hold\$$_DFF_P_" $(METAL_EQ_DIR)/in/net.v
	grep -q "u_regs.held_stale\$$_DFF_P_" $(METAL_EQ_DIR)/in/net.v
	cd $$(realpath $(METAL_EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -2 run.log; exit $$status
	touch $@
