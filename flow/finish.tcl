# Hand-off views of the final layout

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
source flow/polar_tx.cfg.tcl
set_thread_count $threads
set lib_dir $platform_dir/lib/NLDM
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_db $build_dir/final.odb

proc corner_libraries {corner} {
    set libraries {}
    foreach flavour $::vt_flavours {
        lappend libraries \
            $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    foreach macro $::macro_cells {
        lappend libraries $::lib_dir/$macro.lib
    }
    return $libraries
}

# Constraints of a mode without the set_driving_cell lines, since the model
# would count the driver of the clock port into every arc.
proc model_constraints {mode} {
    set copy $::handoff_dir/model_$mode.sdc
    set input [open [dict get $::mode_constraints $mode]]
    set output [open $copy w]
    foreach line [split [read $input] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output
}

set physical_cells [list $tap_cell {*}$fill_cells]

# abstract, netlist and constraints, without FINISH_CORNER
if {![info exists ::env(FINISH_CORNER)]} {
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
    set ::clock_tree_built 1
    foreach mode [dict keys $mode_constraints] {
        read_sdc -mode $mode [dict get $mode_constraints $mode]
    }
    write_abstract_lef $handoff_dir/$top.lef
    write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
    foreach mode [dict keys $mode_constraints] {
        write_sdc -mode $mode -map_hpins $handoff_dir/${top}_$mode.sdc
        model_constraints $mode
    }
    exit
}

set view_corner $::env(FINISH_CORNER)
foreach library [corner_libraries $view_corner] {
    read_liberty $library
}
set ::clock_tree_built 1

# parasitics of one corner, without FINISH_MODE
if {![info exists ::env(FINISH_MODE)]} {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/${top}_$view_corner.spef
    exit
}

# timing model of one mode at one corner
# Each mode and corner is written in a session of its own, because with
# several corners loaded the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set view_mode $::env(FINISH_MODE)
set library_name ${top}_${view_mode}_$view_corner
read_sdc $handoff_dir/model_$view_mode.sdc
read_spef $handoff_dir/${top}_$view_corner.spef
write_timing_model -library_name $library_name $handoff_dir/$library_name.lib

# read back
# Every port group that the mode times must have an arc in the model.
read_liberty $handoff_dir/$library_name.lib
set model_cell [get_lib_cells $library_name/$top]
if {$model_cell eq ""} {
    error "$library_name.lib has no cell $top"
}
set timed_ports {}
foreach arc_set [$model_cell timing_arc_sets] {
    set port [get_name [$arc_set to]]
    dict set timed_ports $port [get_property [get_lib_pins $library_name/$top/$port] direction]
}
set port_groups {
    fe input {fe_data* fe_valid}
    tx_rst_n input tx_rst_n
    pa output {pa_code* pa_valid}
    dco output {dco_fword* dco_valid}
    s_axi_in input s_axi_*
    s_axi_out output s_axi_*
    aresetn input aresetn
}
if {$view_mode eq "shift"} {
    lappend port_groups scan_in input scan_in* scan_out output scan_out*
}
set missing {}
foreach {group direction patterns} $port_groups {
    set found 0
    dict for {port port_direction} $timed_ports {
        foreach pattern $patterns {
            if {$port_direction eq $direction && [string match $pattern $port]} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend missing $group
    }
}
if {[llength $missing]} {
    error "$library_name.lib has no arc for [join $missing {, }]"
}
puts "model $library_name: [llength [$model_cell timing_arc_sets]] arc sets, every port group timed"
