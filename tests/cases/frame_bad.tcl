# Bad frame for frame_check, which must fail on it
#
# Applied to a floorplan: the first signal pin moves by one track along its edge, and the
# first wire shape of the first VDD special wire is deleted.

set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set grid [$block findTrackGrid $layer]
  # A pin on the west or east edge moves along y, any other along x.
  set die [$block getDieArea]
  if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    set pitch [expr {[lindex [lsort -integer [$grid getGridY]] 1] - [lindex [lsort -integer [$grid getGridY]] 0]}]
    set shift [list 0 $pitch]
  } else {
    set pitch [expr {[lindex [lsort -integer [$grid getGridX]] 1] - [lindex [lsort -integer [$grid getGridX]] 0]}]
    set shift [list $pitch 0]
  }
  lassign $shift dx dy
  set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$rect
  $bpin setPlacementStatus $status
  puts "frame_bad: [$bterm getName] moved by $dx $dy dbu"
  break
}

foreach sbox [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {![$sbox isVia]} {
    puts "frame_bad: VDD [[$sbox getTechLayer] getName] shape at [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] deleted"
    odb::dbSBox_destroy $sbox
    break
  }
}
