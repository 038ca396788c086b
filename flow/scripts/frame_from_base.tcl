# Outline, pins, macros and power grid of a revision, copied from the base's floorplan
#
# FRAME_BASE_ODB names the base's 2_floorplan.odb and FRAME_PART the hook (pins, macros or
# grid). The base is read into a second database, and every shape is copied in database
# units, so that the revision's frame equals the base's by construction.

namespace eval frame {}

proc frame::fail {message} {
  error "frame_from_base: $message"
}

proc frame::read_base {block} {
  if {![info exists ::env(FRAME_BASE_ODB)] || ![file readable $::env(FRAME_BASE_ODB)]} {
    frame::fail "FRAME_BASE_ODB must name the base's floorplan database"
  }
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(FRAME_BASE_ODB)
  set base_block [[$base getChip] getBlock]
  if {[$base_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    frame::fail "the base has [$base_block getDbUnitsPerMicron] database units a micron, this design [$block getDbUnitsPerMicron]"
  }
  return $base
}

proc frame::rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc frame::layer {tech layer} {
  set found [$tech findLayer [$layer getName]]
  if {$found eq "NULL"} {
    frame::fail "layer [$layer getName] is missing from this design's technology"
  }
  return $found
}

# odb puts each new box or special shape at the head of its list, so shapes are created
# last first to keep the base's order, which DEF and the shape-walking hooks follow.
proc frame::copy_bpins {tech from to} {
  foreach bpin [$from getBPins] {
    set copy [odb::dbBPin_create $to]
    foreach box [lreverse [$bpin getBoxes]] {
      set shape [odb::dbBox_create $copy [frame::layer $tech [$box getTechLayer]] {*}[frame::rect $box]]
      if {[$box getLayerMask]} {
        $shape setLayerMask [$box getLayerMask]
      }
    }
    if {[$bpin hasMinSpacing]} {
      $copy setMinSpacing [$bpin getMinSpacing]
    }
    if {[$bpin hasEffectiveWidth]} {
      $copy setEffectiveWidth [$bpin getEffectiveWidth]
    }
    $copy setPlacementStatus [$bpin getPlacementStatus]
  }
}

proc frame::signal_bterms {block} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

proc frame::macros_of {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc frame::one_sided {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} {
      lappend missing $name
    }
  }
  return $missing
}

# Pins (FOOTPRINT_TCL)
proc frame::pins {block base_block} {
  set tech [[$block getDataBase] getTech]

  foreach {what base_box box} [list die [$base_block getDieArea] [$block getDieArea] \
      core [$base_block getCoreArea] [$block getCoreArea]] {
    if {[frame::rect $base_box] ne [frame::rect $box]} {
      frame::fail "the $what area is [frame::rect $box], the base's [frame::rect $base_box]"
    }
  }

  set base_names [frame::signal_bterms $base_block]
  set names [frame::signal_bterms $block]
  set only_base [frame::one_sided $base_names $names]
  set only_here [frame::one_sided $names $base_names]
  if {[llength $only_base] || [llength $only_here]} {
    frame::fail "pins only in the base: [lrange $only_base 0 9] ([llength $only_base]),\
      only in this design: [lrange $only_here 0 9] ([llength $only_here])"
  }

  set placed 0
  foreach name $base_names {
    set base_bterm [$base_block findBTerm $name]
    if {![llength [$base_bterm getBPins]]} {
      continue
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    frame::copy_bpins $tech $base_bterm $bterm
    incr placed
  }
  puts "frame_from_base: $placed of [llength $base_names] pins copied from the base"
}

# Macros (MACRO_PLACEMENT_TCL)
proc frame::macros {block base_block} {
  set base_macros [frame::macros_of $base_block]
  set macros [frame::macros_of $block]
  set only_base [frame::one_sided [dict keys $base_macros] [dict keys $macros]]
  set only_here [frame::one_sided [dict keys $macros] [dict keys $base_macros]]
  if {[llength $only_base] || [llength $only_here]} {
    frame::fail "macros only in the base: $only_base, only in this design: $only_here"
  }

  dict for {name base_inst} $base_macros {
    set inst [dict get $macros $name]
    set master [[$inst getMaster] getName]
    if {$master ne [[$base_inst getMaster] getName]} {
      frame::fail "$name is $master here, [[$base_inst getMaster] getName] in the base"
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [$base_inst getOrient]
    $inst setLocation {*}[$base_inst getLocation]
    $inst setPlacementStatus [$base_inst getPlacementStatus]

    set halo [$base_inst getHalo]
    if {[$inst getHalo] ne "NULL"} {
      odb::dbBox_destroy [$inst getHalo]
    }
    if {$halo ne "NULL"} {
      set copy [odb::dbBox_create $inst {*}[frame::rect $halo]]
      if {[$halo isSoft]} {
        $copy setSoft 1
      }
    }
    if {[$base_inst isDoNotTouch]} {
      $inst setDoNotTouch 1
    }
  }
  puts "frame_from_base: [dict size $base_macros] macros placed as in the base"
}

# Keys for obstructions and blockages, so that shapes already made here are not doubled
proc frame::obstruction_key {obstruction} {
  set box [$obstruction getBBox]
  set inst [$obstruction getInstance]
  return [list [[$box getTechLayer] getName] {*}[frame::rect $box] \
    [expr {$inst eq "NULL" ? "" : [$inst getName]}] \
    [$obstruction isSlotObstruction] [$obstruction isFillObstruction] \
    [$obstruction isExceptPGNetsObstruction] [$obstruction isPushedDown] \
    [expr {[$obstruction hasMinSpacing] ? [$obstruction getMinSpacing] : ""}] \
    [expr {[$obstruction hasEffectiveWidth] ? [$obstruction getEffectiveWidth] : ""}] \
    [$obstruction isSystemReserved]]
}

proc frame::blockage_key {blockage} {
  set inst [$blockage getInstance]
  return [list {*}[frame::rect [$blockage getBBox]] [expr {$inst eq "NULL" ? "" : [$inst getName]}] \
    [$blockage isSoft] [$blockage getMaxDensity] [$blockage isPushedDown] [$blockage isSystemReserved]]
}

proc frame::instance {block inst} {
  if {$inst eq "NULL"} {
    return NULL
  }
  set found [$block findInst [$inst getName]]
  if {$found eq "NULL"} {
    frame::fail "[$inst getName], which holds an obstruction or blockage in the base, is missing"
  }
  return $found
}

# Power grid (PDN_TCL)
proc frame::grid {block base_block} {
  set tech [[$block getDataBase] getTech]

  # Global connections
  # The base's rules are kept in its database, so they are replayed as they stand there.
  set rules [$base_block getGlobalConnects]
  if {![llength $rules]} {
    frame::fail "the base holds no global connections"
  }
  foreach rule $rules {
    set net [$rule getNet]
    set options [list -net [$net getName] -inst_pattern [$rule getInstPattern] -pin_pattern [$rule getPinPattern]]
    switch [$net getSigType] {
      POWER {lappend options -power}
      GROUND {lappend options -ground}
    }
    if {[$rule getRegion] ne "NULL"} {
      lappend options -region [[$rule getRegion] getName]
    }
    add_global_connection {*}$options
  }
  global_connect
  # No voltage domain or grid is defined here. ORFS runs pdngen right after this script,
  # and with no domain it makes nothing and leaves the copied grid alone. The markers that
  # pdngen leaves for the vias it removed (the cluster's PDN-0195) are not copied, because
  # nothing after the floorplan reads them.

  # Supply nets and their pins
  set nets {}
  foreach base_net [$base_block getNets] {
    if {![$base_net isSpecial] || ![llength [$base_net getSWires]]} {
      continue
    }
    set name [$base_net getName]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    if {[llength [$net getSWires]]} {
      frame::fail "$name already has special wires"
    }
    $net setSpecial
    $net setSigType [$base_net getSigType]
    if {[$base_net isWildConnected]} {
      $net setWildConnected
    }
    lappend nets $base_net $net

    foreach base_bterm [$base_net getBTerms] {
      set bterm [$block findBTerm [$base_bterm getName]]
      if {$bterm ne "NULL"} {
        frame::fail "the supply pin [$base_bterm getName] already exists"
      }
      set bterm [odb::dbBTerm_create $net [$base_bterm getName]]
      $bterm setIoType [$base_bterm getIoType]
      $bterm setSigType [$base_bterm getSigType]
      if {[$base_bterm isSpecial]} {
        $bterm setSpecial
      }
      frame::copy_bpins $tech $base_bterm $bterm
    }
  }
  if {![llength $nets]} {
    frame::fail "the base has no special wires"
  }

  # Block vias
  # Each via is rebuilt from its parameters with the layers and generate rule looked up by
  # name, because the parameters hold ids into the base's technology.
  foreach base_via [$base_block getVias] {
    set name [$base_via getName]
    if {[$block findVia $name] ne "NULL"} {
      frame::fail "via $name already exists"
    }
    if {[$base_via isViaRotated]} {
      frame::fail "via $name is a rotated via"
    }
    set via [odb::dbVia_create $block $name]
    if {[$base_via hasParams]} {
      set params [$base_via getViaParams]
      $params setBottomLayer [frame::layer $tech [$params getBottomLayer]]
      $params setCutLayer [frame::layer $tech [$params getCutLayer]]
      $params setTopLayer [frame::layer $tech [$params getTopLayer]]
      $via setViaParams $params
    } else {
      foreach box [$base_via getBoxes] {
        odb::dbBox_create $via [frame::layer $tech [$box getTechLayer]] {*}[frame::rect $box]
      }
    }
    set rule [$base_via getViaGenerateRule]
    if {$rule ne "NULL"} {
      set found [$tech findViaGenerateRule [$rule getName]]
      if {$found eq "NULL"} {
        frame::fail "via rule [$rule getName] of $name is missing from this design's technology"
      }
      $via setViaGenerateRule $found
    }
    if {[$base_via getPattern] ne ""} {
      $via setPattern [$base_via getPattern]
    }
    if {[$base_via isDefault]} {
      $via setDefault 1
    }
  }

  # Special wires
  set shapes 0
  foreach {base_net net} $nets {
    foreach base_swire [$base_net getSWires] {
      if {[$base_swire getShield] ne "NULL"} {
        frame::fail "[$base_net getName] has a shielding special wire"
      }
      set swire [odb::dbSWire_create $net [$base_swire getWireType]]
      foreach sbox [lreverse [$base_swire getWires]] {
        set shape_type [$sbox getWireShapeType]
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getBlockVia]
          if {$via ne "NULL"} {
            set copy [odb::dbSBox_create $swire [$block findVia [$via getName]] $x $y $shape_type]
          } else {
            set tech_via [$tech findVia [[$sbox getTechVia] getName]]
            if {$tech_via eq "NULL"} {
              frame::fail "tech via [[$sbox getTechVia] getName] is missing from this design's technology"
            }
            set copy [odb::dbSBox_create $swire $tech_via $x $y $shape_type]
          }
          if {[$sbox hasViaLayerMasks]} {
            $copy setViaLayerMask [$sbox getViaBottomLayerMask] [$sbox getViaCutLayerMask] [$sbox getViaTopLayerMask]
          }
        } else {
          set direction [$sbox getDirection]
          if {$direction == 3} {
            frame::fail "[$base_net getName] has an octilinear special wire"
          }
          set width [expr {$direction == 1 ? [$sbox getDY] : $direction == 2 ? [$sbox getDX] : 0}]
          set copy [odb::dbSBox_create $swire [frame::layer $tech [$sbox getTechLayer]] {*}[frame::rect $sbox] \
            $shape_type $direction $width]
          if {[$sbox getLayerMask]} {
            $copy setLayerMask [$sbox getLayerMask]
          }
        }
        if {[$sbox getDesignRuleWidth] >= 0} {
          $copy setDesignRuleWidth [$sbox getDesignRuleWidth]
        }
        incr shapes
      }
    }
  }

  # Obstructions and blockages
  # keep_out.tcl has made this design's macro keep-outs already, as it did the base's, so
  # a base shape with the same key as one here is taken as made and is not copied again.
  set present [dict create]
  foreach obstruction [$block getObstructions] {
    dict incr present [frame::obstruction_key $obstruction]
  }
  set obstructions 0
  set kept_obstructions 0
  foreach base_obstruction [$base_block getObstructions] {
    set key [frame::obstruction_key $base_obstruction]
    if {[dict exists $present $key] && [dict get $present $key] > 0} {
      dict incr present $key -1
      incr kept_obstructions
      continue
    }
    set box [$base_obstruction getBBox]
    set obstruction [odb::dbObstruction_create $block [frame::layer $tech [$box getTechLayer]] {*}[frame::rect $box] \
      [frame::instance $block [$base_obstruction getInstance]]]
    if {[$base_obstruction isSlotObstruction]} {
      $obstruction setSlotObstruction
    }
    if {[$base_obstruction isFillObstruction]} {
      $obstruction setFillObstruction
    }
    if {[$base_obstruction isExceptPGNetsObstruction]} {
      $obstruction setExceptPGNetsObstruction
    }
    if {[$base_obstruction isPushedDown]} {
      $obstruction setPushedDown
    }
    if {[$base_obstruction hasMinSpacing]} {
      $obstruction setMinSpacing [$base_obstruction getMinSpacing]
    }
    if {[$base_obstruction hasEffectiveWidth]} {
      $obstruction setEffectiveWidth [$base_obstruction getEffectiveWidth]
    }
    if {[$base_obstruction isSystemReserved]} {
      $obstruction setIsSystemReserved 1
    }
    incr obstructions
  }

  set present [dict create]
  foreach blockage [$block getBlockages] {
    dict incr present [frame::blockage_key $blockage]
  }
  set blockages 0
  set kept_blockages 0
  foreach base_blockage [$base_block getBlockages] {
    set key [frame::blockage_key $base_blockage]
    if {[dict exists $present $key] && [dict get $present $key] > 0} {
      dict incr present $key -1
      incr kept_blockages
      continue
    }
    set blockage [odb::dbBlockage_create $block {*}[frame::rect [$base_blockage getBBox]] \
      [frame::instance $block [$base_blockage getInstance]]]
    if {[$base_blockage isSoft]} {
      $blockage setSoft
    }
    if {[$base_blockage getMaxDensity] > 0} {
      $blockage setMaxDensity [$base_blockage getMaxDensity]
    }
    if {[$base_blockage isPushedDown]} {
      $blockage setPushedDown
    }
    if {[$base_blockage isSystemReserved]} {
      $blockage setIsSystemReserved 1
    }
    incr blockages
  }

  puts "frame_from_base: [llength [$base_block getVias]] vias and $shapes special shapes on\
    [expr {[llength $nets] / 2}] nets copied"
  puts "frame_from_base: $obstructions obstructions and $blockages blockages copied,\
    $kept_obstructions and $kept_blockages already present"
}

proc frame::run {part} {
  set block [ord::get_db_block]
  set base [frame::read_base $block]
  set base_block [[$base getChip] getBlock]
  switch $part {
    pins {frame::pins $block $base_block}
    macros {frame::macros $block $base_block}
    grid {frame::grid $block $base_block}
    default {frame::fail "FRAME_PART must be pins, macros or grid, not $part"}
  }
  odb::dbDatabase_destroy $base
}

if {![info exists ::env(FRAME_PART)]} {
  frame::fail "FRAME_PART is not set"
}
frame::run $::env(FRAME_PART)
