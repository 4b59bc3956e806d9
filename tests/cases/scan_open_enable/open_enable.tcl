# The first scan flop of u_dsm loses scan_en, so it takes an unknown D while
# the chains shift.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_dsm.* [$inst getName]]} {
        [$inst findITerm SE] disconnect
        puts "scan_en taken off [$inst getName]"
        return
    }
}
error "no scan flop in u_dsm"
