# Cluster pins: load and store on the west edge beside the strip, everything else on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north {}
set west {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match ld_* $name] || [string match st_* $name]} {
    lappend west $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain >= 16} {
    lappend test $name
  } else {
    lappend north $name
  }
}

# The strip starts at the top of the lanes, which stand on the core's south edge.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set lane_height [[[ord::get_db] findMaster vlc_lane] getHeight]
set strip_bottom [expr {([[$block getCoreArea] yMin] + $lane_height) / double($dbu)}]
set_io_pin_constraint -pin_names $west -region left:$strip_bottom-$die_top

# The chains of the top's own flops begin in the register file columns, so their ports
# stand on the north edge above the columns. The pin placer would otherwise put these
# ports anywhere, since they are stitched only after global placement.
set_io_pin_constraint -pin_names $test -region top:0-40
set_io_pin_constraint -pin_names $north -region top:40-$die_right
