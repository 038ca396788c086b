# Utilization by the plan's metric: standard cells over the core less the macros
#
# Taps, buffers and clock cells count, fill and decap do not. Sign-off's own figure also
# counts the macros and reads about six points higher.

if {[[ord::get_db] getChip] eq "NULL"} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.2f%% (%d cells, %.1f um2 over core %.1f um2 less macros %.1f um2)" \
  $utilization $cells $cell_area $core_area $macro_area]

# Bounds in percent (UTILIZATION_LIMITS = min max)
if {[info exists ::env(UTILIZATION_LIMITS)] && $::env(UTILIZATION_LIMITS) ne ""} {
  lassign $::env(UTILIZATION_LIMITS) low high
  if {![string is double -strict $low] || ![string is double -strict $high]} {
    error "utilization: cannot read UTILIZATION_LIMITS '$::env(UTILIZATION_LIMITS)'"
  }
  if {$utilization < $low || $utilization > $high} {
    error [format "utilization: FAIL %.2f%% outside %s to %s%%" $utilization $low $high]
  }
  puts [format "utilization: pass, %.2f%% within %s to %s%%" $utilization $low $high]
}
