# Spares placed in the flow carry dont_touch, which stops their removal, so it
# is lifted from the spares and their tie nets before the cluster goes.
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 0
    if {[string match TIE* [[$inst getMaster] getName]] && [[$inst findITerm L] getNet] ne "NULL"} {
        [[$inst findITerm L] getNet] setDoNotTouch 0
    }
}
source tests/cases/spare_cluster_out/cluster_out.tcl
