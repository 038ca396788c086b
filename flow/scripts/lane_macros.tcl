# Lane register file banks: even bank on the west edge, odd bank on the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "lane_macros: found [llength $macros] fakeregfile_128x64 instances, expected 4"
}

# The port registers need a band of rows above the banks, under the north pins.
set north_band 5.4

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
    set y [expr {$core_top - $north_band - $height}]
  } elseif {[string match *_hi* $name]} {
    set y [expr {$core_top - $north_band - 2 * $height - 1.08}]
  } else {
    error "lane_macros: $name is neither lo nor hi"
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
