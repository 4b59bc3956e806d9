# The cluster nearest the middle of the core goes, with its tie nets.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set cluster_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c([0-9]+)_} [$inst getName] -> index]} {
        dict lappend cluster_cells $index $inst
    }
}
if {[dict size $cluster_cells] == 0} {
    error "no spare cluster to take out"
}

set nearest ""
dict for {index cells} $cluster_cells {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set distance [expr {hypot($sum_x / [llength $cells] - $middle_x, $sum_y / [llength $cells] - $middle_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $index $distance]
    }
}

set index [lindex $nearest 0]
set nets 0
foreach inst [dict get $cluster_cells $index] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
            incr nets
        }
    }
}
foreach inst [dict get $cluster_cells $index] {
    odb::dbInst_destroy $inst
}
puts "cluster $index taken out: [llength [dict get $cluster_cells $index]] cells, $nets tie nets"
