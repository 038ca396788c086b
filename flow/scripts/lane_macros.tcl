# Lane register file banks: even bank on the west edge, odd bank on the east edge, both at mid-height

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "lane_macros: found [llength $macros] fakeregfile_128x64 instances, expected 4"
}

# Each bank is read into the staging registers between the banks and written from the
# crossbar behind the slots, so the banks stand at the middle of the core's height, with
# the slots above and below the staging logic and the port registers along the north
# edge. The rows north and south of the banks then span the whole width.
set stack_height 0.0
foreach inst [lrange $macros 0 1] {
  set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set stack_height [expr {$stack_height + 1.08}]
set middle_rows [expr {round(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]
set stack_top [expr {$core_top - $middle_rows * $row_height}]

foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Pins sit on the macro's west edge, so the west column is mirrored to face the centre.
  if {[string match *even* $name]} {
    set x $core_left
    set orientation MY
  } elseif {[string match *odd* $name]} {
    set x [expr {$core_right - $width}]
    set orientation R0
  } else {
    error "lane_macros: $name is in neither bank"
  }

  # Elements 0 and 1 (lo) above elements 2 and 3 (hi). The gap keeps the pair apart
  # after place_macro snaps each one to the grid.
  if {[string match *_lo* $name]} {
    set y [expr {$stack_top - $height}]
  } elseif {[string match *_hi* $name]} {
    set y [expr {$stack_top - 2 * $height - 1.08}]
  } else {
    error "lane_macros: $name is neither lo nor hi"
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
