# The four capture memories move east together until the east halo of the
# row meets the east edge of the core, so no rows are left beside the dco_*
# band. The halo touches the edge, which the gap rule allows, and the 3.0
# floorplan check must fail on it with capture_place. The DEF is read twice:
# the first pass finds the core's east edge (where the rows end furthest
# east) and the capture row's east end, the second moves the memories.

FNR == NR && /^UNITS DISTANCE MICRONS / {
    units = $4
}

# ROW name site x y orient DO count BY 1 STEP step 0 ;
FNR == NR && /^ROW / && $4 + $8 * $12 > core_east {
    core_east = $4 + $8 * $12
}

FNR == NR && /^ *- u_cap\.u_mem3\.u_macro / && match($0, /\( -?[0-9]+ /) {
    last_x = substr($0, RSTART + 2, RLENGTH - 3)
}

FNR == NR {
    next
}

FNR == 1 {
    if (last_x == "" || core_east == "") {
        print "shift_capture_row.awk: no rows or no placed u_cap.u_mem3" > "/dev/stderr"
        failed = 1
        exit 1
    }
    # 8.93 um memories with a 2 um halo
    shift = core_east - last_x - int((8.93 + 2.0) * units + 0.5)
}

/^ *- u_cap\.u_mem[0-3]\.u_macro / && match($0, /\( -?[0-9]+ /) {
    x = substr($0, RSTART + 2, RLENGTH - 3)
    $0 = substr($0, 1, RSTART + 1) (x + shift) substr($0, RSTART + RLENGTH - 1)
    moved++
}

{
    print
}

END {
    if (!failed && moved != 4) {
        print "shift_capture_row.awk: moved " moved " capture memories, not 4" > "/dev/stderr"
        exit 1
    }
}
