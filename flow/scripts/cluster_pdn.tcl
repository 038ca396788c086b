# Cluster power grid: M8 and M9 mesh, M1 and M2 rails with M5 and M6 straps under the
# top's own logic, and small stacked vias down to each lane's M6 straps

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and standard cell grid
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 1.6 -pitch 20 -offset 2
# The chip's bumps stand 49.07 um apart (an eighth of the width) with 16 um pads, so M9
# runs at a quarter of that pitch, and every pad covers a strap of its own net.
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 4.534 -pitch 12.268 -offset 10.388
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# M7 carries signals and the chip's buses, so the straps reach the mesh through stacked
# vias with only small pads on the way. We go up from M5 to M8, because an M6 to M9 stack
# leaves pdngen channels on M6 beside the macro column that it can't repair (PDN-0179).
add_pdn_connect -grid cluster -layers {M5 M8}
# The stock M8 to M9 via arrays break the gds spacing rules, so we space their cuts.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Lanes, whose own straps end on M6
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vlc_lane
add_pdn_connect -grid lanes -layers {M6 M9}

# Load and store register files, supply pins across them on M4
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid register_files -layers {M4 M5}
