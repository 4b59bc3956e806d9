# Copies a timing model with 20 ps taken off the setup arc of tx_rst_n: tclsh loosen_reset_setup.tcl IN OUT

lassign $argv source_file target_file
set input [open $source_file]
set output [open $target_file w]
set in_pin 0
set in_setup 0
set tables 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("tx_rst_n"\)} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*(pin|bus)\(} $line]} {
        set in_pin 0
    }
    if {[regexp {^\s*timing_type : (\w+);} $line - type]} {
        set in_setup [expr {$in_pin && $type eq "setup_rising"}]
    }
    if {$in_setup && [regexp {^\s*\w+_constraint\(} $line]} {
        incr tables
    }
    if {$in_setup && [regexp {"[-0-9.,]+"} $line numbers]} {
        set values [split [string trim $numbers \"] ,]
        set lowered "\"[join [lmap value $values { format %.2f [expr {$value - 20.0}] }] ,]\""
        set line [string map [list $numbers $lowered] $line]
    }
    puts $output $line
}
close $input
close $output
if {$tables != 2} {
    puts "found $tables setup tables of tx_rst_n, not a rise and a fall"
    exit 1
}
puts "setup arc of tx_rst_n lowered by 20 ps"
