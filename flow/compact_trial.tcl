# Trial of a macro arrangement: global routing of the placed layout, its
# congestion, timing at SS and the wire length of the capture, delay-line,
# AXI and east port nets

set stage_input 4_place.odb
source flow/setup.tcl
file mkdir $build_dir/reports

set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
write_guides $build_dir/6_trial.guide

# timing at SS on global routes, ideal clocks
set lines [list [format "%-10s %10s %10s" clock WNS TNS]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -group_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    set tns 0.0
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    }
    lappend lines [format "%-10s %10.1f %10.1f" $name $wns $tns]
}

# capture, delay-line, AXI and east port nets
# Capture and delay-line nets touch a pin of one of those memories. AXI and
# east (pa_*, dco_*) nets are those of the ports and the nets beyond their
# port buffers.
set capture_nets {}
set line_nets {}
set axi_nets {}
set east_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match u_cap.*u_macro [$inst getName]]} {
            lappend capture_nets [$net getName]
            break
        }
        if {[string match u_align.*u_macro [$inst getName]]} {
            lappend line_nets [$net getName]
            break
        }
    }
    foreach bterm [$net getBTerms] {
        set group ""
        if {[string match s_axi_* [$bterm getName]]} {
            set group axi
        } elseif {[string match pa_* [$bterm getName]] || [string match dco_* [$bterm getName]]} {
            set group east
        }
        if {$group ne ""} {
            lappend ${group}_nets [$net getName]
            # and the net beyond the port buffer
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                            lappend ${group}_nets [[$other getNet] getName]
                        }
                    }
                }
            }
            break
        }
    }
}
foreach group {capture line axi east} {
    set file $build_dir/reports/wire_length_$group.txt
    report_wire_length -net [set ${group}_nets] -global_route -file $file
    set total 0.0
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[string match "tool *" $line]} {
            continue
        }
        if {![regexp {^grt: (\S+) ([0-9.]+) ([0-9]+)$} [string trim $line] -> name length pins]} {
            error "$file: unread line: $line"
        }
        set total [expr {$total + $length}]
    }
    close $channel
    lappend lines [format "%s nets: %d, %.0f um on global routes" $group [llength [set ${group}_nets]] $total]
}

set text [join $lines \n]
puts $text
set channel [open $build_dir/reports/trial.txt w]
puts $channel $text
close $channel
save_stage 6_trial
