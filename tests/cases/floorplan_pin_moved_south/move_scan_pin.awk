# scan_en moves one pin slot (0.096 um, two M5 tracks) east along the south
# edge, where no other pin stands. The 3.1 floorplan check must fail on it
# with reference_pins, against 3.0's floorplan.

/^UNITS DISTANCE MICRONS / {
    units = $4
}

/^PINS / {
    in_pins = 1
}

/^END PINS/ {
    in_pins = 0
}

in_pins && /^ *- scan_en / {
    pending = 1
}

pending && match($0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    x = place[3] + int(0.096 * units + 0.5)
    $0 = substr($0, 1, RSTART - 1) place[1] " ( " x " " place[4] " )" substr($0, RSTART + RLENGTH)
    pending = 0
    moved = 1
}

{
    print
}

END {
    if (!moved) {
        print "move_scan_pin.awk: no placed scan_en pin" > "/dev/stderr"
        exit 1
    }
}
