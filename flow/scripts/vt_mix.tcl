# Vt mix: SLVT may be at most 35% of the standard cells (fill, decap and taps left out)

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}

set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    error "vt_mix: [$master getName] has no flavour suffix"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  error "vt_mix: no standard cells"
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_mix: LVT %d, SLVT %d (%.1f%%), RVT %d" \
  [dict get $counts L] [dict get $counts SL] $slvt [dict get $counts R]]
if {$slvt > 35.0} {
  error [format "vt_mix: SLVT is %.1f%% of cells, above 35%%" $slvt]
}
