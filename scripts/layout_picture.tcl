# Picture of a DEF of the flow: PICTURE_DEF to PICTURE_PNG

source flow/polar_tx.cfg.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag [string map {SLVT SL LVT L RVT R} $vt_flavours] {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
