# The NAND2 of cluster 03 drives input A of load_slew1944 with both of its
# inputs still on their ties, so it gives a constant.
set spare [$block findInst spare_c03_nand2]
set reader [$block findInst load_slew1944]
if {$spare eq "NULL" || $reader eq "NULL"} {
    error "no spare_c03_nand2 or load_slew1944 in the layout"
}
set net [odb::dbNet_create $block spare_fix_constant]
foreach iterm [list [$spare findITerm Y] [$reader findITerm A]] {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
puts "spare_c03_nand2/Y drives load_slew1944/A on spare_fix_constant, its inputs tied"
