# Input A of the NAND2 of cluster 03 leaves its tie net and stays open.
set inst [$block findInst spare_c03_nand2]
if {$inst eq "NULL"} {
    error "no spare_c03_nand2 in the layout"
}
set iterm [$inst findITerm A]
set tie_net [$iterm getNet]
if {$tie_net eq "NULL"} {
    error "spare_c03_nand2/A is open already"
}
$iterm disconnect
puts "spare_c03_nand2/A taken off [$tie_net getName] and left open"
