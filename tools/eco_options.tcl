# laypnr's own steps in the release 1.1 ECO, read by flow/offset_eco.tcl

# After the ECO route, the tool's own check of the wiring for opens and dead
# ends by metal alone.
proc ::tool_step_after_eco_route {} {
    set faults [check_wiring]
    puts "eco: wiring check, $faults faults"
    if {$faults} {
        error "the ECO route leaves $faults wiring faults"
    }
}
