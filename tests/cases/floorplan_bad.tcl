# Bad floorplan for check_floorplan, which must fail on it
#
# Applied to a placed database: the first macro is turned to face the die edge, a
# standard cell is dropped into its keep-out, and one signal pin moves to the south edge.

set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set box [$macro getBBox]
set turned [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set pin_box [lindex [$bpin getBoxes] 0]
  set layer [$pin_box getTechLayer]
  set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
  set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer 1000 0 [expr {1000 + $width}] $height
  $bpin setPlacementStatus PLACED
  break
}

# Where M7 tracks are reserved, a VDD strap is drawn through the first reserved band.
foreach obstruction [$block getObstructions] {
  set band [$obstruction getBBox]
  if {[[$band getTechLayer] getName] eq "M7"} {
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$band getTechLayer] [$band xMin] [$band yMin] [$band xMax] [expr {[$band yMin] + 10000}] STRIPE
    break
  }
}
