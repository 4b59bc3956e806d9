# Every row loses 2 um of sites over the middle of the amplitude delay line
# (8.36 um wide), a wall from the south to the north edge of the core. The
# 3.0 floorplan check must fail on it with register_file_rows and
# cell_area_connected. The DEF is read twice: the first pass finds the line,
# the second cuts the rows.

FNR == NR && /^UNITS DISTANCE MICRONS / {
    units = $4
}

FNR == NR && /^ *- u_align\.u_amp\.u_memory\.u_macro / && match($0, /\( -?[0-9]+ /) {
    line_x = substr($0, RSTART + 2, RLENGTH - 3)
}

FNR == NR {
    next
}

FNR == 1 {
    if (line_x == "") {
        print "cut_rows.awk: no placed amplitude line" > "/dev/stderr"
        failed = 1
        exit 1
    }
    cut_start = line_x + int(3.18 * units + 0.5)
    cut_end = cut_start + 2 * units
}

# ROW name site x y orient DO count BY 1 STEP step 0 ;
/^ROW / {
    x = $4
    count = $8
    step = $12
    west = int((cut_start - x) / step)
    east = int((cut_end - x + step - 1) / step)
    if (west < count && east > 0) {
        if (west > 0) {
            print "ROW " $2 " " $3 " " x " " $5 " " $6 " DO " west " BY 1 STEP " step " 0 ;"
        }
        if (east < count) {
            print "ROW " $2 "_east " $3 " " (x + east * step) " " $5 " " $6 " DO " (count - east) " BY 1 STEP " step " 0 ;"
        }
        cut = 1
        next
    }
}

{
    print
}

END {
    if (!failed && !cut) {
        print "cut_rows.awk: no row crosses the amplitude line" > "/dev/stderr"
        exit 1
    }
}
