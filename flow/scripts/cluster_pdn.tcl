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

# The mesh's phase comes from cluster_mesh.tcl: M9 at an eighth of the bump pitch, so that
# every bump column lies midway between a VSS strap and the VDD strap 3 um east of it, and
# every 16 um pad covers three straps of its own net. The top's M5 straps stand under the
# M9 straps of their net, so that every stack through M7 (M5 to M8 here, M6 to M9 over the
# lanes) sits within about 0.7 um of an M9 strap's centre, and the tracks midway between the
# straps stay free for the chip's buses (m7_reserve.tcl). The register-file columns are
# placed on the same phase (cluster_macros.tcl).
source [file join [file dirname [info script]] cluster_mesh.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set mesh [cluster_mesh $block]
set die_width [dict get $mesh die_width]
set mesh_pitch [dict get $mesh pitch]
set vss_centre [dict get $mesh vss_centre]
set pair_distance [dict get $mesh pair_distance]
puts [format "cluster_pdn: M9 pitch %.3f um for a die %.3f um wide" $mesh_pitch $die_width]
# pdngen measures an offset from the core's edge to the centre of the first strap, VSS here.
set mesh_offset [format %.3f [expr {fmod($vss_centre - $core_left + 2 * $mesh_pitch, $mesh_pitch)}]]
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing [expr {$pair_distance - 0.12}] -pitch $mesh_pitch \
  -offset $mesh_offset
# M6 runs at M8's pitch, each pair in the gap between a VSS and a VDD M8 strap. At 5.4 um
# an M6 strap of the other net lay under about one M8 strap in two, and pdngen then drops
# the M5 to M8 stack of that crossing: the VSS strap between the register-file columns had
# none for 30 um, and its rows dropped 16.6 mV (2.37%) in the final revision's cluster.
set m8_offset 1
set m6_offset [expr {$m8_offset + 1.5 - (0.288 + 0.096) / 2}]
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 6 -offset $m6_offset

# The first mesh (M8 at 20 um, M9 at 12.268 um) dropped 9.5% on VDD and 20.7% on VSS: the
# west end reached M8 through 24 single-cut stacks a net, and a VSS pad met one strap where
# a VDD pad met two. The top's cells between two pads of a net then dropped up to 26.7 mV
# on VSS, so both layers are near the deck's widest strap (2 um) at its spacing for wide
# metal (1 um).
add_pdn_stripe -grid cluster -layer M8 -width 1.96 -spacing 1.04 -pitch 6 -offset $m8_offset
add_pdn_stripe -grid cluster -layer M9 -width 1.98 -spacing [expr {$pair_distance - 1.98}] -pitch $mesh_pitch \
  -offset $mesh_offset
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# M7 carries signals and the chip's buses, so the straps reach the mesh through stacked
# vias with only small pads on the way. We go up from M5 to M8, because an M6 to M9 stack
# leaves pdngen channels on M6 beside the macro column that it can't repair (PDN-0179).
# pdngen's stacks fill the whole crossing with cuts 34 nm apart, where the deck wants 45 nm
# between V6 cuts and no M6 or M7 pad wider than 0.64 um across its layer's direction, so
# the cuts are spaced and the arrays kept to six rows.
add_pdn_connect -grid cluster -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# The stock M8 to M9 via arrays break the gds spacing rules, so we space their cuts.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Lanes, whose own straps end on M6
# Here the V6 cuts come out 0.288 um long along M6, the V8 cuts want 0.114 um, and the M7
# pad must stay within 0.64 um across M7, so each stack is one column of cuts. The
# lane_stacks.tcl hook then sets four such stacks side by side in every crossing.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vlc_lane
add_pdn_connect -grid lanes -layers {M6 M9} -cut_pitch {0.334 0.114} -max_columns 1
# The core's M8 stops at the lanes, where M9 alone carried the supply north and south and
# the lanes' pins dropped 24 to 37 mV. M8 straps of the lanes' own grid now cross them
# midway between the lanes' M6 strap pairs, alternating VDD and VSS, so that they keep the
# deck's 1 um from the stacks' pads.
add_pdn_stripe -grid lanes -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.485
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# Load and store register files, supply pins across them on M4
# Straps of their own at 1.08 um, as in the lane, where the core's 5.4 um straps met one
# of each net a macro.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
