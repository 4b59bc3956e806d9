# Libraries, design and constraints for every layout stage

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
source flow/polar_tx.cfg.tcl
# A derivative's settings are read over those of 1.x.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set_thread_count $threads
set flavour_tags [string map {SLVT SL LVT L RVT R} $vt_flavours]

# physical views
set stage_input $build_dir/$stage_input
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $flavour_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
}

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

if {[file extension $stage_input] ne ".odb"} {
    read_verilog $stage_input
    link_design $top
}
set block [ord::get_db_block]

# barred cells
# Flops of the other flavours stay barred in repair too.
set barred $dont_use_cells
foreach tag [lrange $flavour_tags 1 end] {
    lappend barred DFF*_ASAP7_75t_$tag SDF*_ASAP7_75t_$tag
}
set_dont_use $barred

# constraints
# A query in the constraints that finds nothing is an error here, because the
# timer only warns and then drops the constraint.
utl::teeStringBegin
read_sdc constraints/polar_tx_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_messages unmatched]} {
    error "constraints: $unmatched"
}

source $platform_dir/setRC.tcl
if {[file extension $stage_input] eq ".odb"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# checks shared by the stages
proc check_supply_pins {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

proc check_constraints {} {
    with_output_to_variable gaps { check_setup -verbose }
    if {[string trim $gaps] ne ""} {
        puts $gaps
        error "the constraints leave gaps"
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Tcl's file copy gives the copy its source's date cut to whole seconds, so a
# stage that passes its input on by copy would leave a result older than its
# stamp, and make would run it again. cp dates the copy now.
proc copy_result {from to} {
    exec cp -f $from $to
}
