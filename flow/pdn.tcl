source flow/load.tcl
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 straps take about 10 % of the M6 tracks and M7 carries only the via stacks up to M8, so both keep room for the
# clock trunk
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
    -offset [expr {$pdn_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
    -offset [expr {$pdn_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch \
    -offset [expr {$pdn_m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch \
    -offset [expr {$pdn_m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stack from M6 to M9 keeps at most four cut columns (about 0.37 um), so that its M7 pad stays inside the deck's 640 nm
# horizontal width on M7 (M7.W.2): twelve columns gave a pad of 1.54 um
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $pdn_cut_pitch -max_columns $pdn_m6_m9_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_cut_pitch

# macros: M4 supply pins meet M5 straps of their own, at a fifth of the core pitch, which reach the M6 straps
# above; with the core's M5 straps alone a register file 8.4 um wide met one strap a net, and static drop at it was
# 4.7 % against 2 %
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_macro_m5_pitch \
    -offset [expr {$pdn_macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
