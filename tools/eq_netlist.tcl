# Candidate netlist for the equivalence check: the last flow stage, with the
# scan outputs turned into inner nets

if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
source flow/polar_tx.cfg.tcl
read_db $build_dir/3_global_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $tap_cell $::env(EQ_NETLIST)
