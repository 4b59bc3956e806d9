# The input store moves 10 um north, out of the south-west corner and in
# front of the fe_* band. The 3.0 floorplan check must fail on it with
# store_place and pins_west. The DEF is read twice, as by the other 3.0
# cases, and only the second pass is written.

FNR == NR {
    if (/^UNITS DISTANCE MICRONS /) {
        units = $4
    }
    next
}

/^ *- u_in\.u_store\.u_macro / && match($0, /\( -?[0-9]+ -?[0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    $0 = substr($0, 1, RSTART - 1) "( " place[2] " " (place[3] + 10 * units) " " substr($0, RSTART + RLENGTH)
    moved = 1
}

{
    print
}

END {
    if (!moved) {
        print "raise_store.awk: no placed input store" > "/dev/stderr"
        exit 1
    }
}
