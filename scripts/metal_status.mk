# Release 1.3.2: the capture and status mends of eco/status and the clk_tx
# root gate held open in reset, made in metal on the spare cells of the 1.3
# layout. Included by the Makefile.

METAL_STATUS_PATCHES := $(STATUS_PATCHES) $(wildcard eco/metal_status/*.patch)
METAL_STATUS_SETTINGS := flow/polar_tx_metal_status.cfg.tcl
METAL_STATUS_CHANGES := eco/metal_status/changes_1.3.2.txt
METAL_STATUS_TABLE := eco/metal_status/netlist_patch.tsv

.PHONY: metal-status-sources metal-status-reference metal-status-changes metal-status-route metal-status \
	metal-status-checksums metal-status-handoff

# sources: the 1.3 sources with the mends
$(METAL_STATUS_SRC)/patched.sum: $(METAL_SRC)/patched FORCE
	@mkdir -p $(METAL_STATUS_SRC)
	@$(STAMP) $@ $(METAL_SRC)/patched.sum $(METAL_STATUS_PATCHES)

$(METAL_STATUS_SRC)/patched: $(METAL_STATUS_SRC)/patched.sum
	rm -rf $(METAL_STATUS_SRC)/rtl $(METAL_STATUS_SRC)/model $(METAL_STATUS_SRC)/tb
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(METAL_STATUS_SRC)/
	for patch in $(METAL_STATUS_PATCHES); do \
		patch -d $(METAL_STATUS_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

metal-status-sources: $(METAL_STATUS_SRC)/patched

# the 1.3.2 reference netlist, made without the layout
# The 1.3.2 RTL is synthesized with the build choices of 1.1, the registers
# that it changes are listed against the 1.3 synthesis, and their cones go
# into the 1.3 reference under names of their own. The fix in metal is proved
# equal to this netlist.
$(METAL_STATUS_SYNTH)/1_synth.sum: $(METAL_STATUS_SRC)/patched FORCE
	@$(STAMP) $@ $(METAL_STATUS_RTL) $(wildcard rtl/*.vh) tools/synth.tcl tools/synth_eco.tcl $(FLOW_COMMON)

$(METAL_STATUS_SYNTH)/1_synth.v: $(METAL_STATUS_SYNTH)/1_synth.sum $(ECO_BUILD)/1_synth.v
	mkdir -p $(METAL_STATUS_BUILD)/logs
	$(call eco_synthesize,$(METAL_STATUS_SYNTH),$(ECO_BUILD)/reports/synth_choices.txt,$(METAL_STATUS_RTL)) \
		> $(METAL_STATUS_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(METAL_STATUS_BUILD)/logs/1_synth.log; exit 1; }
	@cat $(METAL_STATUS_SYNTH)/reports/synth.txt

$(METAL_STATUS_BUILD)/1_reference.v: $(METAL_STATUS_CHANGES) $(METAL_STATUS_SYNTH)/1_synth.v $(METAL_BUILD)/1_reference.v \
		flow/eco_patch.py
	python3 flow/eco_patch.py patch --prefix eco132_ $(METAL_BUILD)/1_reference.v $(METAL_STATUS_SYNTH)/1_synth.v \
		$(METAL_STATUS_CHANGES) - $(METAL_STATUS_BUILD)/reference_patch.txt $@

metal-status-reference: $(METAL_STATUS_BUILD)/1_reference.v

metal-status-changes: $(METAL_STATUS_SYNTH)/1_synth.v $(METAL_SYNTH)/1_synth.v
	$(call change_list,$(METAL_SYNTH)/1_synth.v,$(METAL_STATUS_SYNTH)/1_synth.v,$(METAL_SYNTH)/synth_stages,\
		$(METAL_STATUS_SYNTH)/synth_stages,$(METAL_STATUS_BUILD)/changes)
	grep -v "^#" $(METAL_STATUS_CHANGES) | diff - $(METAL_STATUS_BUILD)/changes/changes.txt

# the fix on a copy of the 1.3 routed database
# The rebuilt 1.3 layout must be the one that was handed off, byte for byte.
$(METAL_STATUS_BUILD)/0_release_1.3.odb: $(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def eco/release_1.3.sha256
	sha256sum --quiet -c eco/release_1.3.sha256
	mkdir -p $(METAL_STATUS_BUILD)/logs
	cp $< $@

$(METAL_STATUS_BUILD)/8_metal_route.sum: $(METAL_STATUS_BUILD)/0_release_1.3.odb FORCE
	@$(STAMP) $@ $(METAL_STATUS_BUILD)/0_release_1.3.odb $(METAL_STATUS_TABLE) flow/metal_fix.tcl \
		flow/polar_tx_metal.cfg.tcl $(METAL_STATUS_SETTINGS) flow/clock_nets.tcl $(SPARE_SDC) $(FLOW_ECO_TOOL_OPTIONS) \
		$(LATE_COMMON) $(FLOW_COMMON)

$(METAL_STATUS_BUILD)/8_metal_route.odb: $(METAL_STATUS_BUILD)/8_metal_route.sum
	FLOW_BUILD=$(METAL_STATUS_BUILD) FLOW_SETTINGS=$(METAL_STATUS_SETTINGS) $(LAYOUT) flow/metal_fix.tcl \
		> $(METAL_STATUS_BUILD)/logs/8_metal_route.log 2>&1 || { tail -20 $(METAL_STATUS_BUILD)/logs/8_metal_route.log; exit 1; }
	@grep "^metal:" $(METAL_STATUS_BUILD)/logs/8_metal_route.log
	@head -6 $(METAL_STATUS_BUILD)/reports/8_metal_route_timing.txt

$(METAL_STATUS_BUILD)/8_metal_route.v: $(METAL_STATUS_BUILD)/8_metal_route.odb ;

metal-status-route: $(METAL_STATUS_BUILD)/8_metal_route.odb

# Every clock sink of 1.3 keeps its insertion, in both modes at SS and FF.
METAL_STATUS_SINKS := $(METAL_STATUS_BUILD)/clock_sinks

$(METAL_STATUS_BUILD)/reports/clock_sinks.txt: $(METAL_STATUS_BUILD)/8_metal_route.odb $(METAL_BUILD)/final.odb \
		flow/metal_clock_compare.tcl scripts/clock_report.tcl scripts/load_timing.tcl
	rm -rf $(METAL_STATUS_SINKS)
	@for layout in release_1.3:$(METAL_BUILD)/final.odb metal_status:$(METAL_STATUS_BUILD)/8_metal_route.odb; do \
		folder=$(METAL_STATUS_SINKS)/$${layout%%:*}; mkdir -p $$folder; \
		for part in $(ECO_CLOCK_PARTS); do \
			TIMING_DB=$${layout#*:} TIMING_MODE=$${part%_*} TIMING_CORNER=$${part#*_} CLOCK_PART=$$folder/$$part.txt \
				TIMING_EXTRA_SDC=$(SPARE_SDC) $(LAYOUT) scripts/clock_report.tcl > $$folder/$$part.log 2>&1 \
				|| { echo "$$folder/$$part stopped"; tail -3 $$folder/$$part.log; exit 1; }; \
		done; \
	done
	$(TCLSH) flow/metal_clock_compare.tcl $(METAL_STATUS_SINKS)/release_1.3 $(METAL_STATUS_SINKS)/metal_status \
		$(subst $() ,$(comma),$(ECO_CLOCK_PARTS)) $@

# No fill or cell changes: the routed database is the final one once its
# clock sinks are judged.
$(METAL_STATUS_BUILD)/final.odb: $(METAL_STATUS_BUILD)/8_metal_route.odb $(METAL_STATUS_BUILD)/reports/clock_sinks.txt
	cp $(METAL_STATUS_BUILD)/8_metal_route.odb $@
	cp $(METAL_STATUS_BUILD)/8_metal_route.def $(METAL_STATUS_BUILD)/final.def

$(METAL_STATUS_BUILD)/final.def: $(METAL_STATUS_BUILD)/final.odb ;
$(eval $(call layout_views,$(METAL_STATUS_BUILD),$(METAL_STATUS_BUILD)/final.odb,$(SPARE_SDC)))

# the layout picture of both fixes, with the spares that they use marked
$(METAL_STATUS_BUILD)/reports/spares_used.png: $(METAL_STATUS_BUILD)/final.gds $(METAL_STATUS_BUILD)/handoff/$(TOP)_spares.txt \
		scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py $< $(METAL_STATUS_BUILD)/handoff/$(TOP)_spares.txt \
		$(filter %_1x_220121a.lef,$(LAYOUT_LEFS)) --out $@ --zoom $(METAL_STATUS_BUILD)/reports/spares_used_zoom.png

metal-status: $(METAL_STATUS_BUILD)/final.gds $(METAL_STATUS_BUILD)/reports/final.png \
	$(METAL_STATUS_BUILD)/reports/spares_used.png

# the spare map for the top, with the spares that 1.3 and 1.3.2 use
$(METAL_STATUS_BUILD)/handoff/$(TOP)_spares.txt: $(METAL_STATUS_BUILD)/final.odb $(METAL_BUILD)/final.odb \
		$(SPARE_BUILD)/reports/spare_map.txt
	mkdir -p $(METAL_STATUS_BUILD)/handoff
	cat $(METAL_BUILD)/reports/metal_changes.txt $(METAL_STATUS_BUILD)/reports/metal_changes.txt \
		| awk -F'\t' 'NR == FNR { if ($$1 == "spare") used[$$2] = 1; next } \
		FNR == 1 { print $$0 "\tuse"; next } { print $$0 "\t" ($$2 in used ? "used" : "free") }' \
		- $(SPARE_BUILD)/reports/spare_map.txt > $@

# the chain description
$(METAL_STATUS_BUILD)/handoff/$(TOP)_chains.tsv: $(METAL_STATUS_BUILD)/final.odb scripts/sim_netlist.tcl
	mkdir -p $(METAL_STATUS_BUILD)/handoff
	SIM_DB=$< SIM_OUT=$(METAL_STATUS_BUILD)/scan SIM_OFF_CHAIN='spare_c*_flop*' $(LAYOUT) scripts/sim_netlist.tcl \
		> $(METAL_STATUS_BUILD)/logs/9_chains.log 2>&1 || { tail -20 $(METAL_STATUS_BUILD)/logs/9_chains.log; exit 1; }
	cp $(METAL_STATUS_BUILD)/scan/chains.tsv $@

# The rebuilt 1.3.2 layout must be the one that was handed off, byte for byte.
metal-status-checksums: $(METAL_STATUS_BUILD)/final.odb $(METAL_STATUS_BUILD)/final.def
	sha256sum --quiet -c eco/release_1.3.2.sha256

metal-status-handoff: $(METAL_STATUS_SRC)/patched $(METAL_STATUS_BUILD)/1_reference.v metal-status-checksums \
		$(call handoff_views,$(METAL_STATUS_BUILD)) $(METAL_STATUS_BUILD)/handoff/$(TOP)_spares.txt \
		$(METAL_STATUS_BUILD)/handoff/$(TOP)_chains.tsv $(METAL_STATUS_BUILD)/reports/spares_used.png
	@ls $(METAL_STATUS_BUILD)/handoff
