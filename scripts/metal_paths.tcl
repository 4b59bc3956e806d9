# Slack of the paths that the release 1.3 fix touches, one mode and corner
#
# TIMING_DB, TIMING_MODE and TIMING_CORNER as for scripts/load_timing.tcl;
# PATHS_OUT names the table. Each group is judged at its worst endpoint, on
# setup and on hold. An endpoint that the layout lacks (the spare flops'
# inputs before the fix) is left out of its group and listed.

set spef_file [file rootname $::env(PATHS_OUT)].spef
source scripts/load_timing.tcl

set groups {
    "AXI read into RDATA[0] (ID bit 0)" {u_regs.s_axi_rdata[0]$_DFFE_PP_/D}
    "AXI read into RDATA[1] (CTRL bit 1)" {u_regs.s_axi_rdata[1]$_DFFE_PP_/D}
    "AXI write into SYNC_HOLD" {spare_c03_flop1/D}
    "AXI write into TX_EN (same decode)" {u_regs.tx_en$_DFFE_PP_/D}
    "start condition into the flags" {u_regs.set_pending$_DFFE_PP_/D u_regs.set_in_flight$_DFFE_PP_/D
        u_regs.set_req_toggle$_DFFE_PP_/D spare_c03_flop2/D}
    "start condition into the held set" {u_regs.held_*/D}
    "event toggles" {u_regs.cap_start_toggle$_DFF_P_/D u_regs.flag_clear_toggle[0]$_DFF_P_/D
        u_regs.flag_clear_toggle[1]$_DFF_P_/D}
    "aclk chain end" {spare_c03_flop1/SI spare_c03_flop2/SI load_slew1944/A}
}

set channel [open $::env(PATHS_OUT) w]
puts $channel "group\tendpoints\tsetup_ps\thold_ps\tsetup_endpoint\thold_endpoint"
dict for {label patterns} $groups {
    set pins {}
    set absent {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {[llength $found] == 0} {
            lappend absent $pattern
        }
        lappend pins {*}$found
    }
    set result [list $label [llength $pins]]
    foreach side {max min} {
        set worst ""
        set worst_pin ""
        if {[llength $pins]} {
            foreach path [find_timing_paths -to $pins -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name [get_property $path endpoint]]
                }
            }
        }
        lappend result [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $worst_pin
    }
    lassign $result label count setup setup_pin hold hold_pin
    puts $channel [join [list $label $count $setup $hold $setup_pin $hold_pin] \t]
    foreach pattern $absent {
        puts $channel "# $label: no pin $pattern"
    }
}
close $channel
puts "paths: $::env(PATHS_OUT)"
