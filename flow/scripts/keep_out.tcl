# Keep-outs around every macro as placement blockages
#
# The rows that tapcell cuts around macros already keep the legal placement out, and the
# blockages keep the repair and legalization steps from using the gap too. Global placement
# may still put cells there before legalization. The stock macro placer reads a blockage
# over a fixed macro as a macro off the core, so this runs after it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $halo_x)}] \
    [expr {max([$core yMin], [$box yMin] - $halo_y)}] [expr {min([$core xMax], [$box xMax] + $halo_x)}] \
    [expr {min([$core yMax], [$box yMax] + $halo_y)}]
}
