# M7 tracks reserved for the chip's L2 buses, as routing obstructions over the full height
#
# A third of the cluster's M7 tracks belong to the chip. The supply stacks through M7 all
# stand within about 0.7 um of an M9 strap's centre, so the reserved tracks form bands
# centred midway between neighbouring M9 straps, two in each M9 pitch. A band that would
# come within M7's spacing of a supply shape (over the register files, whose own straps
# reach M8 every 1.08 um) is left out, and the bands are widened, a track at a time, until
# they hold a third of the tracks. Each obstruction covers exactly the wires of its band's
# tracks, so the cluster may still route the tracks beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set die [$block getDieArea]
set wire_width [$layer getWidth]
set spacing [$layer getSpacing]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set needed [expr {([llength $tracks] + 2) / 3}]

# Supply shapes on M7, wires and via pads, as x ranges
proc m7_via_boxes {sbox layer} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set ranges {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend ranges [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $ranges
}

set supply {}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend supply {*}[m7_via_boxes $sbox $layer]
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend supply [list [$sbox xMin] [$sbox xMax]]
      } elseif {[[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
if {[llength $straps] < 2} {
  error "m7_reserve: found [llength $straps] M9 straps"
}

proc m7_clear {x0 x1 supply spacing} {
  foreach range $supply {
    lassign $range s0 s1
    if {$s1 > $x0 - $spacing && $s0 < $x1 + $spacing} {
      return 0
    }
  }
  return 1
}

# Bands of a given number of tracks, nearest the midpoints between straps
proc m7_bands {count} {
  upvar tracks tracks straps straps supply supply spacing spacing wire_width wire_width
  set bands {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set centre [expr {($left + $right) / 2.0}]
    set nearest 0
    for {set index 1} {$index < [llength $tracks]} {incr index} {
      if {abs([lindex $tracks $index] - $centre) < abs([lindex $tracks $nearest] - $centre)} {
        set nearest $index
      }
    }
    set first [expr {$nearest - ($count - 1) / 2}]
    set last [expr {$first + $count - 1}]
    if {$first < 0 || $last >= [llength $tracks]} {
      continue
    }
    set x0 [expr {[lindex $tracks $first] - $wire_width / 2}]
    set x1 [expr {[lindex $tracks $last] + $wire_width / 2}]
    if {[m7_clear $x0 $x1 $supply $spacing]} {
      lappend bands [list $x0 $x1]
    }
  }
  return $bands
}

set count 12
while {[llength [set bands [m7_bands $count]]] * $count < $needed} {
  incr count
  if {$count > 30} {
    error "m7_reserve: no band width gives $needed free M7 tracks"
  }
}

foreach band $bands {
  lassign $band x0 x1
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
}
set reserved [expr {[llength $bands] * $count}]
puts [format "m7_reserve: %d bands of %d tracks, %d of %d M7 tracks (%.1f%%), %d midpoints left out" \
  [llength $bands] $count $reserved [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}] \
  [expr {[llength $straps] - 1 - [llength $bands]}]]
