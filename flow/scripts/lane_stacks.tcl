# Four supply stacks in every crossing of a lane's M6 strap with the top's M9 strap
#
# pdngen gives each crossing one stack of three V6, three V7 and two V8 cuts (8.6 ohm),
# and the drop analysis feeds each lane strap at its middle, so the stacks nearest the
# middle carried most of a lane's current. The stack is set again 0.4 um apart across
# the 2 um strap. The copies' M9 pads stay inside the strap.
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

set top_via ""
set crossings 0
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
      set vias {}
      foreach box $boxes {
        set via [$box getBlockVia]
        set shape_type [$box getWireShapeType]
        if {[string match via8_9_* [$via getName]]} {
          if {$top_via eq ""} {
            set params [$via getViaParams]
            $params setXTopEnclosure 20
            set top_via [odb::dbVia_create $block via8_9_lane_stack]
            $top_via setViaParams $params
            $top_via setViaGenerateRule [$via getViaGenerateRule]
          }
          set via $top_via
        }
        lappend vias $via
        odb::dbSBox_destroy $box
      }
      foreach offset {-600 -200 200 600} {
        foreach via $vias {
          odb::dbSBox_create $swire $via [expr {$x + $offset}] $y $shape_type
        }
      }
      incr crossings
    }
  }
}
if {$crossings == 0} {
  error "lane_stacks: no stacks found over the lanes"
}
puts "lane_stacks: $crossings crossings, four stacks each"
