# Four supply stacks in every crossing of a lane's M6 strap with the top's M9 strap
#
# pdngen gives each crossing one stack of three V6, three V7 and two V8 cuts (8.6 ohm),
# and the drop analysis feeds each lane strap at its middle, so the stacks nearest the
# middle carried most of a lane's current. The stack is set again 0.4 um apart across
# the crossing, as many times as its width allows (a crossing at a lane's edge is
# narrower). The copies' M6 and M9 pads are cut down to their cuts' width, so that no pad
# reaches past the crossing. A crossing too narrow for two keeps pdngen's stack.
set block [ord::get_db_block]

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vlc_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
if {[llength $lane_boxes] == 0} {
  error "lane_stacks: no lanes in the design"
}

proc lane_stacks_inside {boxes x y} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A copy of a stack via with its pad on one layer cut down to the cut
proc lane_stacks_via {via side enclosure} {
  set block [ord::get_db_block]
  set name "[$via getName]_lane_stack"
  set copy [$block findVia $name]
  if {$copy eq "NULL"} {
    set params [$via getViaParams]
    if {$side eq "bottom"} {
      $params setXBottomEnclosure $enclosure
    } else {
      $params setXTopEnclosure $enclosure
    }
    set copy [odb::dbVia_create $block $name]
    $copy setViaParams $params
    $copy setViaGenerateRule [$via getViaGenerateRule]
  }
  return $copy
}

set crossings 0
set stacks_added 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    # Stack vias by position
    set stacks [dict create]
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {![regexp {^via[678]_[789]_[0-9]+_288_} [[$box getBlockVia] getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      if {[lane_stacks_inside $lane_boxes $x $y]} {
        dict lappend stacks "$x $y" $box
      }
    }

    dict for {position boxes} $stacks {
      lassign $position x y
      if {[llength $boxes] != 3} {
        error "lane_stacks: [llength $boxes] vias at $x $y on $net_name, where a stack has three"
      }
      set originals {}
      set copies {}
      set width 0
      foreach box $boxes {
        set via [$box getBlockVia]
        set shape_type [$box getWireShapeType]
        set params [$via getViaParams]
        lappend originals $via
        if {[string match via6_7_* [$via getName]]} {
          set half_cut [expr {[$params getXCutSize] / 2}]
          set width [expr {[$params getXCutSize] + 2 * [$params getXBottomEnclosure]}]
          lappend copies [lane_stacks_via $via bottom 0]
        } elseif {[string match via8_9_* [$via getName]]} {
          lappend copies [lane_stacks_via $via top 20]
        } else {
          lappend copies $via
        }
        odb::dbSBox_destroy $box
      }
      set offsets {}
      foreach offset {-600 -200 200 600} {
        if {abs($offset) + $half_cut <= $width / 2} {
          lappend offsets $offset
        }
      }
      # A crossing too narrow for two stacks keeps its own
      if {[llength $offsets] < 2} {
        set offsets 0
        set copies $originals
      }
      foreach offset $offsets {
        foreach via $copies {
          odb::dbSBox_create $swire $via [expr {$x + $offset}] $y $shape_type
        }
      }
      incr crossings
      incr stacks_added [llength $offsets]
    }
  }
}
if {$crossings == 0} {
  error "lane_stacks: no stacks found over the lanes"
}
puts "lane_stacks: $stacks_added stacks in $crossings crossings"
