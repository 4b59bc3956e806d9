# fe_valid moves one pin slot (0.096 um, two M4 tracks) south, onto a track
# of the west edge that is free in the 2.0 pin plan. The 2.1 floorplan check
# must fail on it with reference_pins.

/^UNITS DISTANCE MICRONS / {
    units = $4
}

/^PINS / {
    in_pins = 1
}

/^END PINS/ {
    in_pins = 0
}

in_pins && /^ *- fe_valid / {
    pending = 1
}

pending && match($0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    y = place[4] - int(0.096 * units + 0.5)
    $0 = substr($0, 1, RSTART - 1) place[1] " ( " place[3] " " y " )" substr($0, RSTART + RLENGTH)
    pending = 0
    moved = 1
}

{
    print
}

END {
    if (!moved) {
        print "move_pin.awk: no placed fe_valid pin" > "/dev/stderr"
        exit 1
    }
}
