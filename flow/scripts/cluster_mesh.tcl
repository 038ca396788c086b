# Phase of the cluster's mesh, shared by the macro placement (cluster_macros.tcl) and the
# grid (cluster_pdn.tcl)
#
# The chip's bumps stand on a grid of an eighth of the die's width, and M9 runs at an eighth
# of that, so that every bump column lies midway between a VSS strap and the VDD strap 3 um
# east of it. The first VSS strap is centred 1.5 um west of the die's edge; the top's M5
# straps stand under the M9 straps of their net at the same pitch. Positions in microns from
# the die's west edge.
proc cluster_mesh {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set pitch [expr {floor(1000 * $die_width / 64) / 1000.0}]
  # pdngen wants each strap pair within half the pitch.
  set pair_distance [expr {floor(1000 * $pitch / 2) / 1000.0}]
  return [dict create die_width $die_width pitch $pitch pair_distance $pair_distance vss_centre -1.5]
}
