# Model check of polar_tx: the port slack of the hand-off timing model of one
# mode and corner, or the table that compares every part with the sign-off run

# Port groups by mode, with the checks that the mode's constraints make at
# them. In func the chain ends are only bounded, and aresetn has no hold check.
set groups {
    func {
        fe input {fe_data* fe_valid} {setup hold}
        tx_rst_n input tx_rst_n {setup hold}
        pa output {pa_code* pa_valid} {setup hold}
        dco output {dco_fword* dco_valid} {setup hold}
        s_axi_in input s_axi_* {setup hold}
        s_axi_out output s_axi_* {setup hold}
        aresetn input aresetn setup
    }
    shift {
        fe input {fe_data* fe_valid} {setup hold}
        tx_rst_n input tx_rst_n {setup hold}
        pa output {pa_code* pa_valid} {setup hold}
        dco output {dco_fword* dco_valid} {setup hold}
        s_axi_in input s_axi_* {setup hold}
        s_axi_out output s_axi_* {setup hold}
        aresetn input aresetn {setup hold}
        scan_in input scan_in* {setup hold}
        scan_out output scan_out* {setup hold}
    }
}
# A model may read less slack than sign-off, never more. Up to 1 ps more is
# rounding in the model's tables. Less by over 10 ps must be listed in the
# expected file, with its limit and cause.
set rounding 1.0
set accuracy 10.0

proc in_group {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# The entry that lists a check: its own, else the first one whose fields,
# with * standing for any, match it.
proc listed_entry {expected entry} {
    if {[dict exists $expected $entry]} {
        return $entry
    }
    foreach key [dict keys $expected] {
        set fits 1
        foreach pattern [split $key /] field [split $entry /] {
            if {![string match $pattern $field]} {
                set fits 0
            }
        }
        if {$fits} {
            return $key
        }
    }
    return ""
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# table
# Under tclsh, MODEL_PARTS is the folder of the parts, MODEL_PART_LIST the
# parts to compare, MODEL_SIGNOFF the sign-off output of the block,
# MODEL_NETLIST the hand-off netlist, MODEL_EXPECTED the listed gaps with
# their causes, and MODEL_REPORT the table to write. A missing part, a missing
# sign-off figure or a connected port that the model leaves untimed fails like
# a difference.
if {[info exists ::env(MODEL_PARTS)]} {
    if {[string trim $::env(MODEL_PART_LIST) ,] eq ""} {
        error "MODEL_PART_LIST names no part"
    }

    # A listed entry allows the model to read up to its limit (ps) less slack
    # than sign-off, never more.
    set checked {}
    dict for {mode mode_groups} $groups {
        foreach {group direction patterns checks} $mode_groups {
            foreach check $checks {
                dict set checked $mode/$group/$check 1
            }
        }
    }
    set expected {}
    set expected_cause {}
    set listed_lines {}
    foreach line [read_lines $::env(MODEL_EXPECTED)] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        lassign $fields mode corner group check limit cause
        if {[llength $fields] != 6 || ![string is double -strict $limit] || $limit <= $accuracy
            || [string trim $cause] eq ""} {
            error "$::env(MODEL_EXPECTED): an entry needs mode, corner, group, check, a limit over\
                [format %g $accuracy] ps and a cause: $line"
        }
        if {![llength [dict keys $checked $mode/$group/$check]]} {
            error "$::env(MODEL_EXPECTED): $mode makes no $check check at a group $group: $line"
        }
        dict set expected [join [lrange $fields 0 3] /] $limit
        dict set expected_cause [join [lrange $fields 0 3] /] [string trim $cause]
    }

    # Ports that the hand-off netlist leaves unconnected have no arc, rightly.
    set channel [open $::env(MODEL_NETLIST)]
    set netlist [read $channel]
    close $channel

    set rows {}
    set misses {}
    set used {}
    set unused {}
    foreach part [split $::env(MODEL_PART_LIST) ,] {
        lassign [split $part _] mode corner

        # sign-off port slack, the worst path of each endpoint
        set facts $::env(MODEL_SIGNOFF)/timing/$mode/$corner/sta.tsv
        if {![file exists $facts]} {
            lappend misses "$part: no sign-off timing at $facts"
            continue
        }
        set signoff {}
        foreach line [read_lines $facts] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} {
                continue
            }
            lassign $fields - - kind - slack endpoint startpoint
            switch $kind {
                setup { set check setup; set direction input; set port $startpoint }
                hold { set check hold; set direction input; set port $startpoint }
                "output setup" { set check setup; set direction output; set port $endpoint }
                "output hold" { set check hold; set direction output; set port $endpoint }
                default { continue }
            }
            foreach {group group_direction patterns checks} [dict get $groups $mode] {
                if {$direction eq $group_direction && [in_group $port $patterns]} {
                    set key $group/$check
                    set picoseconds [expr {$slack * 1000.0}]
                    if {![dict exists $signoff $key] || $picoseconds < [dict get $signoff $key]} {
                        dict set signoff $key $picoseconds
                    }
                }
            }
        }

        # model slack
        set part_file $::env(MODEL_PARTS)/$part.tsv
        if {![file exists $part_file]} {
            lappend misses "$part: no part, the run did not finish"
            continue
        }
        set lines [read_lines $part_file]
        if {[lindex $lines end] ne "end of part"} {
            lappend misses "$part: the part stops short"
            continue
        }
        set model {}
        set untimed {}
        foreach line [lrange $lines 0 end-1] {
            lassign [split $line \t] kind group check value
            switch $kind {
                slack { dict set model $group/$check $value }
                untimed {
                    if {[string first "($value)" $netlist] >= 0} {
                        dict lappend untimed $group/$check $value
                    } else {
                        dict set unused $value 1
                    }
                }
            }
        }

        foreach {group direction patterns checks} [dict get $groups $mode] {
            foreach check $checks {
                set key $group/$check
                set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
                set signoff_slack [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : ""}]
                set difference ""
                set cause ""
                if {[dict exists $untimed $key]} {
                    set ports [dict get $untimed $key]
                    set cause "the model does not time [llength $ports] ports, first [lindex $ports 0]"
                } elseif {$model_slack eq ""} {
                    set cause "the model times no port of the group"
                } elseif {$signoff_slack eq ""} {
                    set cause "the sign-off run reports no path from or to the group"
                } else {
                    set difference [expr {$model_slack - $signoff_slack}]
                }
                set entry $mode/$corner/$group/$check
                set status PASS
                if {$cause ne ""} {
                    set status FAIL
                } elseif {$difference > $rounding} {
                    set status FAIL
                    set cause [format "the model reads %.1f ps more slack than sign-off" $difference]
                } elseif {$difference < -$accuracy} {
                    set entry [listed_entry $expected $entry]
                    if {$entry eq ""} {
                        set status FAIL
                        set cause [format "the model reads %.1f ps less slack than sign-off, and the gap is not listed" \
                            [expr {-$difference}]]
                    } elseif {-$difference > [dict get $expected $entry]} {
                        set status FAIL
                        set cause [format "the model reads %.1f ps less slack than sign-off, beyond the listed %s ps" \
                            [expr {-$difference}] [dict get $expected $entry]]
                    } else {
                        set status LISTED
                        dict set used $entry 1
                        lappend listed_lines [format "%s %s %s %s: %.1f ps below sign-off, within %s, %s" \
                            $mode $corner $group $check [expr {-$difference}] [dict get $expected $entry] \
                            [dict get $expected_cause $entry]]
                    }
                }
                if {$status eq "FAIL"} {
                    lappend misses "$mode $corner $group $check: $cause"
                }
                lappend rows [list $mode $corner $group $check $model_slack $signoff_slack $difference $status]
            }
        }
    }


    set channel [open $::env(MODEL_REPORT) w]
    puts $channel [format "%-6s %-7s %-10s %-6s %10s %10s %10s  %s" mode corner group check model signoff difference status]
    foreach row $rows {
        lassign $row mode corner group check model_slack signoff_slack difference status
        set numbers {}
        foreach value [list $model_slack $signoff_slack $difference] {
            lappend numbers [expr {$value eq "" ? "-" : [format %.1f $value]}]
        }
        puts $channel [format "%-6s %-7s %-10s %-6s %10s %10s %10s  %s" $mode $corner $group $check {*}$numbers $status]
    }
    foreach line $listed_lines {
        puts $channel "LISTED $line"
    }
    foreach entry [dict keys $expected] {
        lassign [split $entry /] mode corner group check
        if {![dict exists $used $entry] && "${mode}_$corner" in [split $::env(MODEL_PART_LIST) ,]} {
            puts $channel "NOTE $mode $corner $group $check is listed but within [format %g $accuracy] ps of sign-off"
        }
    }
    if {[dict size $unused]} {
        puts $channel "unconnected in the netlist and so without arcs: [join [lsort -dictionary [dict keys $unused]] { }]"
    }
    foreach miss $misses {
        puts $channel "FAIL $miss"
    }
    close $channel
    if {[llength $misses]} {
        puts "model check: FAIL, [llength $misses] misses, first [lindex $misses 0] ($::env(MODEL_REPORT))"
        exit 1
    }
    set listed [llength [lsearch -all -index end $rows LISTED]]
    puts "model check: PASS, [llength $rows] port checks in [llength [split $::env(MODEL_PART_LIST) ,]] modes and corners,\
        none over sign-off, [expr {[llength $rows] - $listed}] within [format %g $accuracy] ps below it and $listed\
        within their listed limits ($::env(MODEL_REPORT))"
    exit 0
}

# part
# In the layout tool, TIMING_MODE and TIMING_CORNER name the part, MODEL_VIEWS
# holds the timing models and MODEL_PART is the file to write. The top
# instantiates one polar_tx as u_tx and drives and loads every port as the
# block's own constraints do.
source flow/polar_tx.cfg.tcl
set mode $::env(TIMING_MODE)
set view_corner $::env(TIMING_CORNER)
set library_name ${top}_${mode}_$view_corner
set part_file $::env(MODEL_PART)
file mkdir [file dirname $part_file]

read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${view_corner}_nldm_220122.lib.gz
read_liberty $::env(MODEL_VIEWS)/$library_name.lib
set model_cell [get_lib_cells $library_name/$top]
if {$model_cell eq ""} {
    error "$library_name.lib has no cell $top"
}

# top netlist
set widths {}
set directions {}
foreach pin [get_lib_pins $library_name/$top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name - base index]} {
        set name $base
    } else {
        set index -1
    }
    dict set directions $name $direction
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
        dict set widths $name $index
    }
}
set netlist [file rootname $part_file].v
set channel [open $netlist w]
puts $channel "module model_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set width [dict get $widths $name]
    puts $channel "  $direction [expr {$width < 0 ? {} : "\[$width:0\] "}]$name;"
}
puts $channel "  $top u_tx ([join [lmap name [dict keys $directions] { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design model_top

# Each neighbour launches or captures on a virtual clock with the mean clock
# arrival at our registers that the sign-off run counted the budgets from,
# because the top balances the neighbours to that insertion. Its uncertainty
# is that of the clock which the budget names.
set reference {}
foreach line [read_lines $::env(MODEL_SIGNOFF)/timing/$mode/$view_corner/sta.tsv] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        dict set reference [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
    }
}
proc neighbour {name period budget_clock setup_uncertainty} {
    if {![dict exists $::reference $budget_clock]} {
        error "the sign-off run gives no mean arrival for $budget_clock"
    }
    create_clock -name $name -period $period
    set_clock_latency -source [dict get $::reference $budget_clock] [get_clocks $name]
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_clock_uncertainty -setup $setup_uncertainty -from [get_clocks $name] -to $clock
            set_clock_uncertainty -setup $setup_uncertainty -from $clock -to [get_clocks $name]
            set_clock_uncertainty -hold 8 -from [get_clocks $name] -to $clock
            set_clock_uncertainty -hold 8 -from $clock -to [get_clocks $name]
        }
    }
}

# drivers and loads
set_driving_cell -lib_cell $port_driver [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

set inputs [get_ports -filter {direction == input} *]
set outputs [get_ports -filter {direction == output} *]
if {$mode eq "func"} {
    create_clock -name clk_tx -period 904.2 [get_ports clk_tx]
    create_clock -name aclk -period 1808.4 [get_ports aclk]
    set_clock_uncertainty -setup 27.1 [get_clocks clk_tx]
    set_clock_uncertainty -setup 54.3 [get_clocks aclk]
    set_clock_uncertainty -hold 8 [get_clocks {clk_tx aclk}]
    set_propagated_clock [get_clocks {clk_tx aclk}]
    set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

    # front end
    neighbour front_end 904.2 clk_qtr 108.5
    set_input_delay -clock front_end -max 1600 [get_ports {fe_data[*] fe_valid}]
    set_input_delay -clock front_end -min 60 [get_ports {fe_data[*] fe_valid}]

    # transmit reset
    neighbour reset_source 904.2 clk_tx 27.1
    set_input_delay -clock reset_source -max 450 [get_ports tx_rst_n]
    set_input_delay -clock reset_source -min 60 [get_ports tx_rst_n]

    # PA serializer
    neighbour serializer 904.2 clk_tx 27.1
    set_output_delay -clock serializer -max 360 [get_ports {pa_code[*] pa_valid}]
    set_output_delay -clock serializer -min 0 [get_ports {pa_code[*] pa_valid}]

    # DCO interface
    neighbour dco_interface 904.2 clk_half 54.3
    set_output_delay -clock dco_interface -max 900 [get_ports {dco_fword[*] dco_valid}]
    set_output_delay -clock dco_interface -min 0 [get_ports {dco_fword[*] dco_valid}]

    # AXI4-Lite and bus reset
    neighbour bus 1808.4 aclk 54.3
    set bus_inputs [get_ports -filter {direction == input} {s_axi_* aresetn}]
    set bus_outputs [get_ports -filter {direction == output} s_axi_*]
    set_input_delay -clock bus -max 900 $bus_inputs
    set_input_delay -clock bus -min 0 $bus_inputs
    set_output_delay -clock bus -max 900 $bus_outputs
    set_output_delay -clock bus -min 0 $bus_outputs

    # boundary, as the top sets it
    # Besides the divided clocks, it bounds aresetn as our sign-off does, with
    # every clock latency ignored and no hold check, so that the aresetn group
    # compares like for like.
    set polar_tx_instances u_tx
    source constraints/polar_tx_boundary.sdc
} else {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_ports {clk_tx aclk}]

    # tester, on every port
    neighbour tester 10000 scan_clk 300
    set data_inputs [get_ports -filter {direction == input} {fe_* tx_rst_n aresetn s_axi_* scan_in*}]
    set_input_delay -clock tester -max 4000 $data_inputs
    set_input_delay -clock tester -min 0 $data_inputs
    set_output_delay -clock tester -max 4000 $outputs
    set_output_delay -clock tester -min 0 $outputs
}

# port slack
# An input is timed at its model pin and an output at its port.
set channel [open $part_file w]
foreach {group direction patterns checks} [dict get $groups $mode] {
    foreach check $checks {
        set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
        set worst ""
        foreach port [get_ports -filter "direction == $direction" *] {
            set name [get_name $port]
            if {![in_group $name $patterns]} {
                continue
            }
            set point [expr {$direction eq "input" ? [get_pins u_tx/$name] : $port}]
            set slack [get_property $point $property]
            if {![string is double -strict $slack] || abs($slack) >= 1e20} {
                puts $channel "untimed\t$group\t$check\t$name"
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne ""} {
            puts $channel "slack\t$group\t$check\t$worst"
        }
    }
}
puts $channel "end of part"
close $channel
