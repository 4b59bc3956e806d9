# Hand-off views of the final layout

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
source flow/polar_tx.cfg.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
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

# A release may add constraints that are read after each mode's own.
set extra_constraints {}
if {[info exists ::env(FINISH_EXTRA_SDC)]} {
    set extra_constraints $::env(FINISH_EXTRA_SDC)
}

# Constraints of a mode without the set_driving_cell lines, since the model
# would count the driver of the clock port into every arc.
proc model_constraints {mode} {
    set copy $::handoff_dir/model_$mode.sdc
    set output [open $copy w]
    foreach file [list [dict get $::mode_constraints $mode] {*}$::extra_constraints] {
        set input [open $file]
        foreach line [split [read $input] \n] {
            if {![string match set_driving_cell* [string trim $line]]} {
                puts $output $line
            }
        }
        close $input
    }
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
        foreach file $extra_constraints {
            read_sdc -mode $mode $file
        }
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
set model_file $handoff_dir/$library_name.lib
read_sdc $handoff_dir/model_$view_mode.sdc
read_spef $handoff_dir/${top}_$view_corner.spef
write_timing_model -library_name $library_name $model_file.raw

# Early and late arrival of each clock's rising edge at a pin
proc rising_arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

# budget clock of each input
# An input under set_max_delay -ignore_clock_latency is latency-free. For
# those we note the largest early clock insertion among the registers behind
# them, which the model has taken off the setup arc although sign-off ignores
# it.
set budget_clock {}
set capture_insertion {}
foreach port [get_ports -filter "direction == input" *] {
    set name [get_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        dict set budget_clock $name [get_name [$end startpoint_clock]]
        if {![$end is_path_delay]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
            if {![llength [get_property $pin clocks]]} {
                continue
            }
            foreach times [dict values [rising_arrivals $pin]] {
                set early [lindex $times 0]
                if {![dict exists $capture_insertion $name] || $early > [dict get $capture_insertion $name]} {
                    dict set capture_insertion $name $early
                }
            }
        }
        if {![dict exists $capture_insertion $name]} {
            error "no clock arrival at the register behind $name"
        }
    }
}

# reference share
# Sign-off counts an input budget from the clock arrival at the register that
# at_mean_arrival picks, late for setup and early for hold, and credits no
# common clock path for most clocks. A top counts the budget from the mean of
# the two, so every input check carries half the spread between them. We
# measure it with the port drivers of the full constraints, which the model
# itself must not see.
set_driving_cell -lib_cell $port_driver [all_inputs]
set reference_late {}
set reference_share {}
foreach clock [lsort -unique [dict values $budget_clock]] {
    set reference [at_mean_arrival $clock]
    if {[lindex $reference end-1] ne "-reference_pin"} {
        error "$clock has no reference register"
    }
    set arrivals [rising_arrivals [lindex $reference end]]
    if {![dict exists $arrivals $clock]} {
        error "no $clock arrival at its reference register [get_full_name [lindex $reference end]]"
    }
    lassign [dict get $arrivals $clock] early late
    dict set reference_late $clock $late
    dict set reference_share $clock [expr {($late - $early) / 2.0}]
}

# arc offsets: setup, hold and whether the setup arc is latency-free
# A latency-free setup arc loses the capture insertion and takes the late
# arrival at the reference register instead, because sign-off keeps that
# arrival in the input delay while a top under the same bound drops every
# clock latency. Its first row, at zero clock slew, stands for every row.
set offsets {}
dict for {name clock} $budget_clock {
    set share [dict get $reference_share $clock]
    if {[dict exists $capture_insertion $name]} {
        dict set offsets $name [list [expr {[dict get $capture_insertion $name] + [dict get $reference_late $clock]}] \
            $share 1]
    } else {
        dict set offsets $name [list $share $share 0]
    }
}

# The writer puts each row of a table on a line of its own, the first behind
# "values(".
proc shift_table {lines offset first_row_only} {
    set rows [regexp -all -inline {"[^"]*"} [join $lines]]
    set shifted {}
    foreach row $rows {
        if {$first_row_only} {
            set row [lindex $rows 0]
        }
        set values [lmap value [split [string trim $row \"] ,] { format %.2f [expr {$value + $offset}] }]
        lappend shifted "\"[join $values ,]\""
    }
    regexp {^\s*values\(} [lindex $lines 0] head
    return "$head[join $shifted ",\\\n "]);"
}

# timer guard
# The layout tool's extraction and timer read a few ps apart from sign-off's
# on some paths, with the model up to 2.5 ps over sign-off at scan_out in
# shift at FF on the 1.1 layout. Every check of the model is made that much
# safer: input setup and hold arcs take the guard on top of their share,
# and outputs take it on their late arcs and lose it on their early ones
# (the groups with an sdf_cond), so that setup and hold both get harder.
set timer_guard $model_timer_guard

# shifted copy of the model
set input [open $model_file.raw]
set output [open $model_file.part w]
set templates {}
set template ""
set pin ""
set offset 0.0
set first_row_only 0
set table {}
set shifted_arcs 0
set direction ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line - template]} {
        dict set templates $template {}
    } elseif {[regexp {^\s*cell\(} $line]} {
        set template ""
    } elseif {$template ne "" && [regexp {^\s*(variable_1 : \w+|index_1\("[^,"]*)} $line - fact]} {
        dict lappend templates $template $fact
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line - pin]} {
        set offset 0.0
        set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line - direction]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line - type]} {
        set offset 0.0
        set first_row_only 0
        if {[dict exists $offsets $pin]} {
            lassign [dict get $offsets $pin] setup hold latency_free
            if {[regexp {^(setup|recovery)_} $type]} {
                set offset [expr {$setup + $timer_guard}]
                set first_row_only $latency_free
            } elseif {[regexp {^(hold|removal)_} $type]} {
                set offset [expr {$hold + $timer_guard}]
            }
        } elseif {$direction eq "output" && [regexp {^(rising|falling)_edge$} $type]} {
            set offset $timer_guard
        }
        if {$offset != 0.0} {
            incr shifted_arcs
        }
    } elseif {$direction eq "output" && $offset != 0.0 && [regexp {^\s*sdf_cond :} $line]} {
        set offset [expr {-$timer_guard}]
    } elseif {$offset != 0.0 && [regexp {^\s*(?:\w+_constraint|cell_rise|cell_fall)\((\w+)\)} $line - used]} {
        if {$first_row_only && (![dict exists $templates $used]
            || [dict get $templates $used] ne [list "variable_1 : related_pin_transition" {index_1("0}])} {
            error "$pin: a latency-free table on $used, which does not start at zero clock slew"
        }
        set table [list $line]
        puts $output $line
        continue
    }
    if {[llength $table]} {
        lappend table $line
        if {[string match *)\;* $line]} {
            puts $output [shift_table [lrange $table 1 end] $offset $first_row_only]
            set table {}
        }
        continue
    }
    puts $output $line
}
close $input
close $output
file rename -force $model_file.part $model_file
file delete $model_file.raw
set shares [lmap {clock share} $reference_share { format "%s %.1f ps" $clock $share }]
puts "model $library_name: $shifted_arcs arcs shifted, timer guard $timer_guard ps, reference share [join $shares {, }],\
    latency-free [expr {[dict size $capture_insertion] ? [join [dict keys $capture_insertion]] : "none"}]"

# read back
# Every port group that the mode times must have an arc in the model.
read_liberty $model_file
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
