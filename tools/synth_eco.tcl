# Synthesis for the ECO: gatesyn tools/synth_eco.tcl BUILD_DIR THREADS LIKE RTL_FILES...
#
# The run of tools/synth.tcl, with two additions. Every run writes the
# operators' build choices, and a run given a choices file (LIKE, or - for
# none) builds its operators as that run did, so that a small change of the
# RTL leaves the rest of the netlist close to the released one.

set like_file [lindex $argv 2]
set argv [lreplace $argv 2 2]

rename synthesize synthesize_as_written
proc synthesize {args} {
    if {$::like_file ne "-"} {
        lappend args -like $::like_file
    }
    synthesize_as_written {*}$args
    report_choices > $::build_dir/reports/synth_choices.txt
}

source tools/synth.tcl
