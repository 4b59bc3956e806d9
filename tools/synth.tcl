# polar_tx synthesis: gatesyn tools/synth.tcl BUILD_DIR THREADS RTL_FILES...

set build_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
source flow/polar_tx.cfg.tcl
# A derivative on other memories names its macros in its own settings.
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    source $::env(SYNTH_SETTINGS)
}
set_thread_count $threads
file mkdir $build_dir/reports

# slow corner libraries
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# barred cells
# Flops of the other flavours are barred, so that the first flavour gives
# every register.
set barred [concat $dont_use_cells $synth_dont_use_cells]
foreach flavour [lrange $vt_flavours 1 end] {
    set tag [string map {SLVT SL LVT L RVT R} $flavour]
    lappend barred DFF*_ASAP7_75t_$tag
}
set_dont_use $barred

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -include rtl {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/polar_tx_func.sdc

# The clk_tx root gate is always enabled once running, and is kept only as
# an instance that may not be touched.
set_dont_touch [get_cells -filter {ref_name =~ ICG*}]

synthesize -stages $build_dir/synth_stages

report_results > $build_dir/reports/synth.txt
report_cell_usage > $build_dir/reports/synth_cells.txt
report_estimate > $build_dir/reports/synth_estimate.txt
write_netlist $build_dir/1_synth.v
