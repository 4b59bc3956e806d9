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

# $(call placed_equivalence,FOLDER,BUILD FOLDER,RTL FILES)
define placed_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top $(TOP) -I rtl $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	FLOW_BUILD=$(2) EQ_NETLIST=$(1)/in/net.v $(LAYOUT) tools/eq_netlist.tcl > $(1)/netlist.log 2>&1
	cp -r $(2)/synth_stages $(1)/in/stages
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
	} > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		tail -5 run.log; exit $$status
	touch $(1)/pass
endef

$(EQ_DIR)/pass: $(BUILD)/3_global_place.odb $(BUILD)/1_synth.v tools/eq_netlist.tcl
	$(call placed_equivalence,$(EQ_DIR),$(BUILD),$(RTL))

# release 2.0: its placed netlist against the 1.3 RTL
COMPACT_EQ_DIR = $(COMPACT_BUILD)/eqcheck

$(COMPACT_EQ_DIR)/pass: $(COMPACT_BUILD)/3_global_place.odb $(COMPACT_BUILD)/1_synth.v $(METAL_SRC)/patched \
		tools/eq_netlist.tcl
	$(call placed_equivalence,$(COMPACT_EQ_DIR),$(COMPACT_BUILD),$(METAL_RTL))

# release 2.2: its placed netlist against the 2.2 RTL
LP_EQ_DIR = $(LP_BUILD)/eqcheck

$(LP_EQ_DIR)/pass: $(LP_BUILD)/3_global_place.odb $(LP_BUILD)/1_synth.v $(LP_SRC)/patched tools/eq_netlist.tcl
	$(call placed_equivalence,$(LP_EQ_DIR),$(LP_BUILD),$(LP_RTL))

# release 3.0: its placed netlist against the 3.0 RTL
SMALL_EQ_DIR = $(SMALL_BUILD)/eqcheck

$(SMALL_EQ_DIR)/pass: $(SMALL_BUILD)/3_global_place.odb $(SMALL_BUILD)/1_synth.v $(SMALL_SRC)/patched tools/eq_netlist.tcl
	$(call placed_equivalence,$(SMALL_EQ_DIR),$(SMALL_BUILD),$(SMALL_RTL))

# release 3.2: its placed netlist against the 3.2 RTL
ROWS_EQ_DIR = $(ROWS_BUILD)/eqcheck

$(ROWS_EQ_DIR)/pass: $(ROWS_BUILD)/3_global_place.odb $(ROWS_BUILD)/1_synth.v $(ROWS_SRC)/patched tools/eq_netlist.tcl
	$(call placed_equivalence,$(ROWS_EQ_DIR),$(ROWS_BUILD),$(ROWS_RTL))

# options of the layout tool's own, read by flow/tool_options.tcl
export FLOW_TOOL_OPTIONS := tools/layout_options.tcl

# simulator threads of the differential simulation (scripts/diff.mk), pinned
# to one for the run and one for the build, so seeds can run side by side
SIM_THREADS = --threads 1 --build-threads 1
