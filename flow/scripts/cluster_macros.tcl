# Cluster floorplan: register files in two columns at the west end, lanes in a row under the strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc instances_of {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "cluster_macros: found [llength $found] $master_name instances, expected $count"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Distances in microns, rounded to whole sites from the core's west edge
proc site_x {microns} {
  global core dbu site_width
  set sites [expr {round($microns * $dbu / $site_width)}]
  return [expr {[$core xMin] + $sites * $site_width}]
}

proc place {inst x y orientation} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

set load_macros [instances_of $block fakeregfile_128x64 2]
set store_macros [instances_of $block fakeregfile_64x64 2]
set lanes [instances_of $block vlc_lane 4]
set lane_master [[lindex $lanes 0] getMaster]
set lane_top [expr {[$core yMin] + [$lane_master getHeight]}]

# Register file columns
# Both columns hang from the strip, so that no macro pin is more than about 70 um from the
# logic that it talks to. Each column has a logic channel on its pin side: 12 um after the
# load buffer, 13.8 um after the store queue, where the buffers of both pairs sit. Pins are
# on the macro's west edge, so each macro is mirrored to face east.
set load_x [$core xMin]
set load_width [[[lindex $load_macros 0] getMaster] getWidth]
set store_x [site_x [expr {($load_x + $load_width - [$core xMin]) / double($dbu) + 12.0}]]
set store_width [[[lindex $store_macros 0] getMaster] getWidth]
set lane_x [site_x [expr {($store_x + $store_width - [$core xMin]) / double($dbu) + 13.8}]]
set stack_gap [expr {round(1.08 * $dbu)}]

# Both columns then move east by whole sites until the channel between them is centred on a
# VSS strap of the mesh. The top's M5 straps stand under the M9 straps of their net
# (cluster_mesh.tcl), so they can't be spread between the macros as in the lane, and the
# channel's rows are fed along their rails from the straps over them. With the load column
# flush with the core's edge, the rows ran 4.4 um of rail from the one VSS strap over them
# and 5.3 um from the one VDD strap: the load register files' hold and clock buffers at the
# channel's west end dropped 15.8 mV on VSS, 2.255% against the 2.25% limit (cluster on
# outline 2), and its east end 15.2 mV on VDD. Centred, the rows end 3.4 um from the VSS
# strap, with a VDD strap 0.4 um inside each end. The channel after the store queue gives
# up the same width, and the lanes stay where they were.
source [file join [file dirname [info script]] cluster_mesh.tcl]
set mesh [cluster_mesh $block]
set channel_centre [expr {($load_x + $load_width + $store_x) / 2.0}]
set vss_x [expr {[[$block getDieArea] xMin] + [dict get $mesh vss_centre] * $dbu}]
set pitch_dbu [expr {[dict get $mesh pitch] * $dbu}]
set strap_x [expr {$vss_x + ceil(($channel_centre - $vss_x) / $pitch_dbu) * $pitch_dbu}]
set column_shift [expr {round(($strap_x - $channel_centre) / $site_width) * $site_width}]
set load_x [expr {$load_x + $column_shift}]
set store_x [expr {$store_x + $column_shift}]
set store_channel [expr {($lane_x - $store_x - $store_width) / double($dbu)}]
puts [format "cluster_macros: register-file columns %.3f um east of the core's edge, channel centred on the VSS strap at %.3f um, store channel %.2f um" \
  [expr {$column_shift / double($dbu)}] [expr {$strap_x / double($dbu)}] $store_channel]
if {$store_channel < 12.0} {
  error "cluster_macros: the channel after the store queue is only $store_channel um"
}

foreach {column x} [list $load_macros $load_x $store_macros $store_x] {
  set y $lane_top
  foreach macro $column {
    set y [expr {$y - [[$macro getMaster] getHeight]}]
    place $macro $x $y MY
    set y [expr {$y - $stack_gap}]
  }
}

# Lanes, pins up into the strip
# place_macro moves each lane by up to one M5 pitch to put its pins on tracks, so the row
# ends 0.2 um short of the core's east edge. The row halos of both neighbours must cover
# each channel, so that no rows are left in it.
set channel [expr {[site_x 5.0] - [$core xMin]}]
set x $lane_x
set previous_right {}
foreach lane $lanes {
  place $lane $x [$core yMin] R0
  set x [expr {$x + [$lane_master getWidth] + $channel}]
  set box [$lane getBBox]
  if {$previous_right ne {} && [$box xMin] - $previous_right > 2 * $::env(MACRO_ROWS_HALO_X) * $dbu} {
    error "cluster_macros: the channel west of [$lane getName] is wider than both row halos"
  }
  set previous_right [$box xMax]
}
if {$previous_right > [$core xMax]} {
  error "cluster_macros: the lanes end at [expr {$previous_right / double($dbu)}] um, beyond the core"
}
