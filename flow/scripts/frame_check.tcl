# Frame check: a revision's outline, rows, pins, macros, power grid, obstructions and
# blockages against the base's floorplan (FRAME_BASE_ODB), in database units
#
# CHECK_CASE names an optional script that edits the database first, to show that the
# check fails.

if {![info exists ::env(FRAME_BASE_ODB)] || ![file readable $::env(FRAME_BASE_ODB)]} {
  error "frame_check: FRAME_BASE_ODB must name the base's floorplan database"
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

set base [odb::dbDatabase_create]
odb::read_db $base $::env(FRAME_BASE_ODB)
set base_block [[$base getChip] getBlock]

set differences 0

proc differ {message} {
  global differences
  incr differences
  if {$differences <= 20} {
    puts "frame_check: $message"
  }
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare two lists of items as multisets, one line per item found on one side only.
proc compare_sets {what base_items items} {
  set count [dict create]
  foreach item $base_items {
    dict incr count $item
  }
  foreach item $items {
    dict incr count $item -1
  }
  dict for {item left} $count {
    if {$left > 0} {
      differ "$what $item: in the base only ($left)"
    } elseif {$left < 0} {
      differ "$what $item: here only ([expr {-$left}])"
    }
  }
  return [llength $base_items]
}

# Outline
if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  differ "[$block getDbUnitsPerMicron] database units a micron, the base has [$base_block getDbUnitsPerMicron]"
}
foreach what {DieArea CoreArea} {
  set have [rect [$block get$what]]
  set want [rect [$base_block get$what]]
  if {$have ne $want} {
    differ "$what is $have, the base's $want"
  }
}

# Rows
proc rows_of {block} {
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list {*}[$row getOrigin] [$row getOrient] [[$row getSite] getName] [$row getSiteCount] \
      [$row getSpacing] [$row getDirection]]
  }
  return $rows
}
set base_rows [rows_of $base_block]
set rows [rows_of $block]
if {[llength $rows] != [llength $base_rows]} {
  differ "[llength $rows] rows, the base has [llength $base_rows]"
}
compare_sets row $base_rows $rows

# Pins, supply pins included
proc pins_of {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[rect $box] [$box getLayerMask]]
      }
      lappend shapes [list [$bpin getPlacementStatus] [lsort $boxes]]
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $pins
}
set base_pins [pins_of $base_block]
set pins [pins_of $block]
dict for {name want} $base_pins {
  if {![dict exists $pins $name]} {
    differ "pin $name is missing"
  } elseif {[dict get $pins $name] ne $want} {
    differ "pin $name is [dict get $pins $name], in the base $want"
  }
}
dict for {name have} $pins {
  if {![dict exists $base_pins $name]} {
    differ "pin $name is not in the base"
  }
}

# Macros
proc macros_of {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [expr {$halo eq "NULL" ? "" : [rect $halo]}]]
    }
  }
  return $macros
}
set base_macros [macros_of $base_block]
set macros [macros_of $block]
dict for {name want} $base_macros {
  if {![dict exists $macros $name]} {
    differ "macro $name is missing"
  } elseif {[dict get $macros $name] ne $want} {
    differ "macro $name is [dict get $macros $name], in the base $want"
  }
}
dict for {name have} $macros {
  if {![dict exists $base_macros $name]} {
    differ "macro $name is not in the base"
  }
}

# Special wires, with vias by name and place
proc via_layout {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] {*}[rect $box]]
  }
  return [lsort $boxes]
}
proc special_shapes_of {block tech_vias_name} {
  upvar $tech_vias_name tech_vias
  set tech_vias [dict create]
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      set prefix [list [$net getName] [$net getSigType] [$swire getWireType]]
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
            dict set tech_vias [$via getName] [via_layout $via]
          }
          lappend shapes [list {*}$prefix [$sbox getWireShapeType] via [$via getName] {*}[$sbox getViaXY] \
            [$sbox getViaBottomLayerMask] [$sbox getViaCutLayerMask] [$sbox getViaTopLayerMask]]
        } else {
          lappend shapes [list {*}$prefix [$sbox getWireShapeType] [[$sbox getTechLayer] getName] {*}[rect $sbox] \
            [$sbox getDirection] [$sbox getLayerMask]]
        }
      }
    }
  }
  return $shapes
}
set special_count [compare_sets "special shape" [special_shapes_of $base_block base_tech_vias] \
  [special_shapes_of $block tech_vias]]

# Via cut layouts, every block via and the tech vias of the special wires
proc vias_of {block tech_vias} {
  set vias $tech_vias
  foreach via [$block getVias] {
    dict set vias [$via getName] [via_layout $via]
  }
  return $vias
}
set base_vias [vias_of $base_block $base_tech_vias]
set vias [vias_of $block $tech_vias]
dict for {name layout} $base_vias {
  if {![dict exists $vias $name]} {
    differ "via $name is missing"
  } elseif {[dict get $vias $name] ne $layout} {
    differ "via $name has [llength [dict get $vias $name]] shapes, [llength $layout] in the base, or they differ"
  }
}
dict for {name layout} $vias {
  if {![dict exists $base_vias $name]} {
    differ "via $name is not in the base"
  }
}

# Global connections
proc global_connects_of {block} {
  set rules {}
  foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    lappend rules [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern] \
      [expr {$region eq "NULL" ? "" : [$region getName]}]]
  }
  return $rules
}
compare_sets "global connection" [global_connects_of $base_block] [global_connects_of $block]

# Obstructions and blockages
proc obstructions_of {block} {
  set items {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set inst [$obstruction getInstance]
    lappend items [list [[$box getTechLayer] getName] {*}[rect $box] [expr {$inst eq "NULL" ? "" : [$inst getName]}] \
      slot [$obstruction isSlotObstruction] fill [$obstruction isFillObstruction] \
      except_pg [$obstruction isExceptPGNetsObstruction] pushed [$obstruction isPushedDown] \
      spacing [expr {[$obstruction hasMinSpacing] ? [$obstruction getMinSpacing] : ""}] \
      width [expr {[$obstruction hasEffectiveWidth] ? [$obstruction getEffectiveWidth] : ""}]]
  }
  return $items
}
proc blockages_of {block} {
  set items {}
  foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    lappend items [list {*}[rect [$blockage getBBox]] [expr {$inst eq "NULL" ? "" : [$inst getName]}] \
      soft [$blockage isSoft] density [$blockage getMaxDensity] pushed [$blockage isPushedDown]]
  }
  return $items
}
set obstruction_count [compare_sets obstruction [obstructions_of $base_block] [obstructions_of $block]]
set blockage_count [compare_sets blockage [blockages_of $base_block] [blockages_of $block]]

# An empty base would compare equal to anything.
foreach {what count} [list rows [llength $base_rows] pins [dict size $base_pins] macros [dict size $base_macros] \
    "special shapes" $special_count] {
  if {$count == 0} {
    differ "the base holds no $what"
  }
}

puts [format "frame_check: %d rows, %d pins, %d macros, %d vias, %d special shapes, %d obstructions, %d blockages compared" \
  [llength $base_rows] [dict size $base_pins] [dict size $base_macros] [dict size $base_vias] \
  $special_count $obstruction_count $blockage_count]
odb::dbDatabase_destroy $base
if {$differences > 20} {
  puts "frame_check: [expr {$differences - 20}] more differences not shown"
}
if {$differences} {
  error "frame_check: $differences differences"
}
puts "frame_check: pass"
