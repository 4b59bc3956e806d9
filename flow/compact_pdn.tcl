# Power grid of the 4:3 slot: 1.0's layers, with the M7 straps spread
# evenly over the new core

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set strap_count [expr {round($core_width / $strap_target_pitch)}]
set strap_pitch [expr {floor($core_width / $strap_count / 0.048) * 0.048}]
puts [format "pdn: %d M7 strap pairs at %.3f um" $strap_count $strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 put V6 cuts 34 nm apart, under
# the kit's spacing, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macros
# The fakeram and fakeregfile supplies are M4 stripes across the whole macro,
# which the M5 stripes of the core grid cross.
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
