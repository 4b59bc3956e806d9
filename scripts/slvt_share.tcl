# Share of SLVT cells among the placed cells of a database or DEF

source flow/polar_tx.cfg.tcl
set layout_file $::env(SLVT_LAYOUT)
set cap 35.0
if {![file exists $layout_file]} {
    error "no layout $layout_file"
}
if {[file extension $layout_file] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag [string map {SLVT SL LVT L RVT R} $vt_flavours] {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $layout_file
} else {
    read_db $layout_file
}
set block [ord::get_db_block]

# Taps, fill and decap are physical only, and macros are no cells.
set counts {SLVT 0 LVT 0 RVT 0}
set unknown {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

puts "[file tail $layout_file]: $cells placed cells, [join [lmap {flavour count} $counts {
    format "%s %d (%.1f%%)" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]
}] {, }]"
if {$unplaced} {
    puts "$unplaced cells are not placed and are left out"
}
if {[llength $unknown]} {
    puts "slvt share: FAIL, [llength $unknown] cells of no known flavour ([join [lrange [lsort -unique $unknown] 0 4] {, }])"
    exit 1
}
if {$cells == 0} {
    puts "slvt share: FAIL, no placed cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $cap} {
    puts [format "slvt share: FAIL, %.1f%% of %d cells, cap %.0f%%" $share $cells $cap]
    exit 1
}
puts [format "slvt share: PASS, %.1f%% of %d cells, cap %.0f%%" $share $cells $cap]
