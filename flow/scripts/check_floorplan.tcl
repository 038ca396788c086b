# Floorplan check on a placed database against the flow's settings
#
# Settings come from the level's config.mk: DIE_AREA, MAX_ROUTING_LAYER, the row halo
# around macros, and FLOORPLAN_UTILIZATION (min and max percent), FLOORPLAN_PIN_SIDES
# (pattern and side pairs, first match wins), FLOORPLAN_FACING (master and side, or
# centre for the core's middle in x), FLOORPLAN_SUPPLY_LAYER and FLOORPLAN_M7_RESERVED. CHECK_CASE names an
# optional script that edits the database first, to show that the check fails. With
# CHECK_STAGE=global the cells are not legal yet, so only rows are held to the keep-outs.

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline
set die [$block getDieArea]
set expected_die [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $expected_die} {
  fail "outline [um [$die xMax]] x [um [$die yMax]] um differs from DIE_AREA $::env(DIE_AREA)"
}

# Utilization
source [file join [file dirname [info script]] utilization.tcl]
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  lassign $::env(FLOORPLAN_UTILIZATION) low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.2f%% outside %s to %s%%" $utilization $low $high]
  }
}

# Macros: placed, inside the core, apart, and facing the logic
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macros"
}
set facing [dict create {*}$::env(FLOORPLAN_FACING)]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }

  set master_name [[$inst getMaster] getName]
  if {![dict exists $facing $master_name]} {
    fail "$name ($master_name) has no facing rule"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set dx [expr {$sum_x / $pins - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    set side [expr {$dx > 0 ? "E" : "W"}]
  } else {
    set side [expr {$dy > 0 ? "N" : "S"}]
  }
  set want [dict get $facing $master_name]
  if {$want eq "centre"} {
    set want [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle ? "E" : "W"}]
  }
  if {$side ne $want} {
    fail "$name pins face $side, expected $want"
  }
}

# Keep-outs: no row and no standard cell within the halo around a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
proc inside_halo {box macro_box} {
  global halo_x halo_y
  return [expr {[$box xMin] < [$macro_box xMax] + $halo_x && [$box xMax] > [$macro_box xMin] - $halo_x &&
                [$box yMin] < [$macro_box yMax] + $halo_y && [$box yMax] > [$macro_box yMin] - $halo_y}]
}
set intruders 0
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
foreach inst [$block getInsts] {
  if {!$legal || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[inside_halo [$inst getBBox] [$macro getBBox]]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] at ([um [lindex [$inst getLocation] 0]], [um [lindex [$inst getLocation] 1]]) is inside the keep-out of [$macro getName]"
      }
    }
  }
}
set bad_rows 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[inside_halo [$row getBBox] [$macro getBBox]]} {
      incr bad_rows
      if {$bad_rows <= 5} {
        fail "row [$row getName] runs into the keep-out of [$macro getName]"
      }
    }
  }
}
if {$bad_rows > 5} {
  fail "$bad_rows rows inside macro keep-outs in all"
}
if {$intruders > 5} {
  fail "$intruders cells inside macro keep-outs in all"
}

# Pin sides
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $::env(FLOORPLAN_PIN_SIDES) {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] == 0 && [$pin_box xMax] == 0} {
    incr unplaced
    continue
  }
  if {[$pin_box yMax] == [$die yMax]} {
    set side N
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side S
  } elseif {[$pin_box xMin] == [$die xMin]} {
    set side W
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side E
  } else {
    set side none
  }
  if {$side ne $want} {
    fail "pin $name is on side $side, expected $want"
  }
}
if {$unplaced} {
  fail "$unplaced pins are not placed"
}

# Routing layers
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne $::env(FLOORPLAN_SIGNAL_LAYER)} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the plan gives $::env(FLOORPLAN_SIGNAL_LAYER)"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fail "pin [$bterm getName] is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}
set top_supply [$tech findLayer $::env(FLOORPLAN_SUPPLY_LAYER)]
set supply_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_wires
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_supply getRoutingLevel]} {
        fail "supply net [$net getName] has a wire on [$layer getName], above $::env(FLOORPLAN_SUPPLY_LAYER)"
        break
      }
    }
  }
}
if {!$supply_wires} {
  fail "no supply wires"
}

# Reserved M7 tracks (FLOORPLAN_M7_RESERVED, the share that the chip keeps)
# Full-height M7 obstructions must hold the share of the M7 tracks, and no supply shape of
# the grid, wire or via pad, may lie in them. Routed shapes are checked on the GDS by
# check_m7.py.
if {[info exists ::env(FLOORPLAN_M7_RESERVED)]} {
  set m7 [$tech findLayer M7]
  set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        fail "M7 obstruction at [um [$box xMin]] to [um [$box xMax]] um does not run the full height"
      }
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set reserved 0
  foreach track $tracks {
    foreach band $bands {
      if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
        incr reserved
        break
      }
    }
  }
  set share [expr {double($reserved) / [llength $tracks]}]
  puts [format "check_floorplan: %d of %d M7 tracks reserved (%.1f%%) in %d bands" \
    $reserved [llength $tracks] [expr {100 * $share}] [llength $bands]]
  if {$share < $::env(FLOORPLAN_M7_RESERVED)} {
    fail [format "%.1f%% of the M7 tracks reserved, the plan keeps %.1f%% for the chip" \
      [expr {100 * $share}] [expr {100 * $::env(FLOORPLAN_M7_RESERVED)}]]
  }
  set intruders 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set ranges {}
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set x [lindex [$sbox getViaXY] 0]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              lappend ranges [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend ranges [list [$sbox xMin] [$sbox xMax]]
        }
        foreach range $ranges {
          foreach band $bands {
            if {[lindex $range 1] > [lindex $band 0] && [lindex $range 0] < [lindex $band 1]} {
              incr intruders
              if {$intruders <= 5} {
                fail "$net_name has an M7 shape at [um [lindex $range 0]] to [um [lindex $range 1]] um in a reserved band"
              }
            }
          }
        }
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders supply shapes on M7 in reserved bands in all"
  }
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
