# Cluster abstract for the chip, with the reserved M7 tracks left free
#
# write_abstract_lef obstructs all of M7 over the outline. The chip routes its L2 buses on
# the reserved tracks (the M7 obstructions that m7_reserve.tcl made), so the abstract's M7
# obstruction is the outline less a window around each band: the band's wires and M7's
# spacing on both sides. The bands also go to BAND_FILE for check_abstract.py.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set spacing [$layer getSpacing]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
  error "cluster_abstract: no reserved M7 bands in $::env(CHECK_ODB)"
}

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

set out [open $::env(BAND_FILE) w]
puts $out "# Reserved M7 bands of [$block getName] (wire edges, um), written by flow/scripts/cluster_abstract.tcl"
puts $out "spacing [um $spacing]"
foreach band $bands {
  puts $out "band [um [lindex $band 0]] [um [lindex $band 1]]"
}
close $out

# Obstruction between the windows
set rectangles {}
set x [$die xMin]
foreach band $bands {
  lassign $band x0 x1
  if {$x0 - $spacing > $x} {
    lappend rectangles "      RECT [um $x] [um [$die yMin]] [um [expr {$x0 - $spacing}]] [um [$die yMax]] ;"
  }
  set x [expr {$x1 + $spacing}]
}
if {$x < [$die xMax]} {
  lappend rectangles "      RECT [um $x] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF).raw
set in [open $::env(ABSTRACT_LEF).raw]
set lines [split [read $in] "\n"]
close $in

# Replace the M7 group of the OBS section
set result {}
set section ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
    if {!$replaced} {
      lappend result "    LAYER M7 ;" {*}$rectangles
      set replaced 1
    }
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set section [expr {$name eq "M7" ? "m7" : "obs"}]
    if {$section eq "m7"} {
      lappend result "    LAYER M7 ;" {*}$rectangles
      set replaced 1
      continue
    }
  }
  if {$section ne "m7"} {
    lappend result $line
  }
}
if {!$replaced} {
  error "cluster_abstract: no OBS section in the abstract"
}
set out [open $::env(ABSTRACT_LEF) w]
puts -nonewline $out [join $result "\n"]
close $out
puts "cluster_abstract: [llength $bands] reserved M7 bands, [llength $rectangles] M7 obstructions"
