# clk_tx and the clock_roots box move together until the pin stands under the
# middle of the amplitude delay line (8.36 um wide), where a centroid placed
# without the macros would put them. The 3.0 floorplan check must fail on it
# with clock_root, naming the amplitude line. The DEF is read twice: the
# first pass finds the line and the pin, the second writes the moved copy.

FNR == NR && /^UNITS DISTANCE MICRONS / {
    units = $4
}

FNR == NR && /^ *- u_align\.u_amp\.u_memory\.u_macro / && match($0, /\( -?[0-9]+ /) {
    line_x = substr($0, RSTART + 2, RLENGTH - 3)
}

FNR == NR && /^ *- clk_tx \+ NET / {
    in_clock = 1
}

FNR == NR && in_clock && match($0, /(PLACED|FIXED) \( -?[0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    clock_x = place[3]
    in_clock = 0
}

FNR == NR {
    next
}

FNR == 1 {
    if (line_x == "" || clock_x == "") {
        print "move_clock_pin.awk: no amplitude line or no placed clk_tx" > "/dev/stderr"
        failed = 1
        exit 1
    }
    shift = line_x + int(4.18 * units + 0.5) - clock_x
}

/^ *- clock_roots \(/ && !moved_box {
    $4 += shift
    $8 += shift
    $0 = "    " $0
    moved_box = 1
}

/^ *- clk_tx \+ NET / {
    pending = 1
}

pending && match($0, /(PLACED|FIXED) \( -?[0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    $0 = substr($0, 1, RSTART - 1) place[1] " ( " (place[3] + shift) " " substr($0, RSTART + RLENGTH)
    pending = 0
    moved_pin = 1
}

{
    print
}

END {
    if (!failed && !(moved_box && moved_pin)) {
        print "move_clock_pin.awk: no clock_roots region or no clk_tx place" > "/dev/stderr"
        exit 1
    }
}
