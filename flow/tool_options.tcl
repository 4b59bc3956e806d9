# Options that the layout tool adds to OpenROAD's commands

# The tool layer names its file in FLOW_TOOL_OPTIONS. Without one every
# command runs with OpenROAD's own options.
set tool_options {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
    source $::env(FLOW_TOOL_OPTIONS)
}

proc tool_options {command} {
    if {[dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
}

# A step of the tool's own at a named point of a stage, where the tool layer
# has one.
proc tool_step {point} {
    if {[info procs ::tool_step_$point] ne ""} {
        ::tool_step_$point
    }
}
