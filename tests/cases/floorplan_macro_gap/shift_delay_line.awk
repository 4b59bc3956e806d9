# The phase delay line moves 4 um west, toward the amplitude line, so the gap
# between their halos falls under a row piece. The floorplan check of 2.0
# must fail on it with macro_gap.

/^UNITS DISTANCE MICRONS / {
    units = $4
}

/^ *- u_align\.u_phase\.u_memory\.u_macro / && match($0, /\( -?[0-9]+ /) {
    x = substr($0, RSTART + 2, RLENGTH - 3)
    $0 = substr($0, 1, RSTART + 1) (x - 4 * units) substr($0, RSTART + RLENGTH - 1)
}

{
    print
}
