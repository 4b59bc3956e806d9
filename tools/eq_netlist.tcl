# Candidate netlist for the equivalence check: the last flow stage (EQ_DB
# if given), with the scan outputs turned into inner nets and without taps
# and fill

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
source flow/polar_tx.cfg.tcl
if {[info exists ::env(EQ_DB)]} {
    read_db $::env(EQ_DB)
} else {
    read_db $build_dir/3_global_place.odb
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $::env(EQ_NETLIST)
