# Lane power grid: M1 and M2 rails, M5 and M6 straps, block pins on M6

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# pdngen drops a strap that crosses a bank's halo, and a row that ends at a halo is then
# fed along its M1 and M2 rails from the last strap before it: at 5.4 um from the east
# bank's halo, a register file's clock buffer there dropped 0.759% (lane final 4). So the
# M5 pairs are spread evenly between the two banks' halos, with the first and last pair
# 0.09 um inside them, and keep that pitch out to the core's edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set halo 2.0
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *even* [$inst getName]]} {
    set west_edge [expr {[$box xMax] / double($dbu) + $halo}]
  } else {
    set east_edge [expr {[$box xMin] / double($dbu) - $halo}]
  }
}
if {$west_edge eq "" || $east_edge eq ""} {
  error "lane_pdn: both banks must be placed before the grid"
}
set pair_width [expr {0.12 + 0.072 + 0.12}]
set first_pair [expr {$west_edge + 0.09}]
set span [expr {$east_edge - 0.09 - $pair_width - $first_pair}]
set pairs [expr {round($span / 5.4)}]
set strap_pitch [expr {floor(1000 * $span / $pairs) / 1000.0}]
# pdngen measures the offset to the centre of a pair's first strap.
set strap_offset [expr {fmod($first_pair + 0.06 - $core_left, $strap_pitch)}]
puts [format "lane_pdn: M5 pairs at %.3f um pitch, the first beside the west bank at %.3f um, %d pitches between the banks" \
  $strap_pitch $first_pair $pairs]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [format %.3f $strap_offset]
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Register files
# The macros' supply pins run across them on M4. With only the core's M5 straps at 5.4 um,
# each macro met one or two of each net and dropped 7 mV (1% against the 0.75% share), so
# the banks get M5 straps of their own at 1.08 um, tied to the M6 straps above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
