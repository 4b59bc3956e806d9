# Tool commands of the flow, included by the Makefile

THREADS ?= 8

# synthesis: gatesyn
SYNTHESIS = gatesyn tools/synth.tcl
synthesize = $(SYNTHESIS) $(1) $(THREADS) $(2)

# layout: laypnr, which takes OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# simulation: poppy
SIMULATION = poppy sim
SIM_TOP = --top
SIM_INCLUDE = -I
SIM_DEFINE = -D
SIM_GATES = -nospecify

# equivalence: eqcheck
# The reference is the RTL with scan_out taken off, and the candidate is the
# last netlist of the flow with scan_out made an inner net. eqcheck refuses
# paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
EQ_DIR = $(BUILD)/eqcheck
EQ_LIBS = $(foreach flavour,$(VT_FLAVOURS),\
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
EQ_CLOCKS = clk_tx aclk scan_clk
comma = ,

$(EQ_DIR)/pass: $(BUILD)/3_global_place.odb $(BUILD)/1_synth.v tools/eq_netlist.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	EQ_NETLIST=$(EQ_DIR)/in/net.v $(LAYOUT) tools/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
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
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; exit $$status
	touch $@

# options of the layout tool's own, read by flow/tool_options.tcl
export FLOW_TOOL_OPTIONS := tools/layout_options.tcl
