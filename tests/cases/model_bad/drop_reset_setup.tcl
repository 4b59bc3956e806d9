# Copies a timing model without the setup arc of tx_rst_n: tclsh drop_reset_setup.tcl IN OUT

lassign $argv source_file target_file
set input [open $source_file]
set output [open $target_file w]
set in_pin 0
set held {}
set depth 0
set dropped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("tx_rst_n"\)} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*(pin|bus)\(} $line]} {
        set in_pin 0
    }
    if {$in_pin && ($depth || [regexp {^\s*timing\(\)\s*\{} $line])} {
        lappend held $line
        incr depth [regexp -all {\{} $line]
        incr depth -[regexp -all {\}} $line]
        if {!$depth} {
            if {[string match "*timing_type : setup_rising;*" [join $held \n]]} {
                incr dropped
            } else {
                puts $output [join $held \n]
            }
            set held {}
        }
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped != 1} {
    puts "found $dropped setup arcs of tx_rst_n, not one"
    exit 1
}
puts "setup arc of tx_rst_n taken off"
