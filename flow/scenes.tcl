# Both modes at the slow and the fast corner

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
    # The macros have a typical view only, which serves both corners.
    foreach macro $::macro_cells {
        lappend libraries $::lib_dir/$macro.lib
    }
    return $libraries
}

foreach library [corner_libraries $fast_corner] {
    if {![string match */fake* $library]} {
        read_liberty $library
    }
}

# modes
# The first named mode takes the place of the one that setup.tcl read.
proc read_modes {} {
    foreach mode [dict keys $::mode_constraints] {
        utl::teeStringBegin
        read_sdc -mode $mode [dict get $::mode_constraints $mode]
        foreach file $::mode_extra_constraints {
            read_sdc -mode $mode $file
        }
        set messages [utl::teeStringEnd]
        if {[regexp -line {^.*(not found|does nothing).*$} $messages unmatched]} {
            error "constraints of $mode: $unmatched"
        }
    }
}
set_mode [lindex [dict keys $mode_constraints] 0]
read_modes

set scenes {}
foreach mode [dict keys $mode_constraints] {
    foreach scene_corner [list $corner $fast_corner] {
        set scene ${mode}_[string tolower $scene_corner]
        define_scene $scene -mode $mode -liberty [corner_libraries $scene_corner]
        lappend scenes $scene
    }
}
