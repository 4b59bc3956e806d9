# SS parasitics of a layout with every coupling capacitance kept
# The hand-off extraction keeps couplings over 0.1 fF only, which leaves out
# most pairs beside a clock wire.

source flow/polar_tx.cfg.tcl
set lib_dir $platform_dir/lib/NLDM
read_db $::env(COUPLING_DB)
foreach flavour $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0
write_spef $::env(COUPLING_SPEF)
