# The register behind s_axi_bvalid loses its D input, so the output stays
# unknown after reset.
set net [[$block findBTerm s_axi_bvalid] getNet]
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "s_axi_bvalid has no register behind it"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
        break
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
        }
    }
}
[$driver findITerm D] disconnect
puts "D taken off [$driver getName]"
