# The phase delay line moves 8 um west, toward the amplitude line, so the
# 19 um channel between them leaves halos 7 um apart, under a row piece. The
# 3.0 floorplan check must fail on it with macro_gap. The DEF is read twice,
# as by the other 3.0 cases, and only the second pass is written.

FNR == NR {
    if (/^UNITS DISTANCE MICRONS /) {
        units = $4
    }
    next
}

/^ *- u_align\.u_phase\.u_memory\.u_macro / && match($0, /\( -?[0-9]+ /) {
    x = substr($0, RSTART + 2, RLENGTH - 3)
    $0 = substr($0, 1, RSTART + 1) (x - 8 * units) substr($0, RSTART + RLENGTH - 1)
    moved = 1
}

{
    print
}

END {
    if (!moved) {
        print "shift_phase_line.awk: no placed phase line" > "/dev/stderr"
        exit 1
    }
}
