# Placement checks for CI: constraints, macros and supplies on a globally placed database
#
# The project's SDC is read afresh between two markers, and the make recipe fails on any
# warning between them, such as a name that matches nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Constraints
puts "ci_checks: sdc begin"
read_sdc $::env(PROJECT_SDC)
puts "ci_checks: sdc end"
estimate_parasitics -placement

# Every endpoint constrained, every register clocked, no loops
puts "ci_checks: check_setup begin"
check_setup -verbose
puts "ci_checks: check_setup end"

# Macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}

# Supplies: every supply pin on its net, and each grid in one piece with the macros on it.
# Cells are not legal yet, so -floorplanning leaves them out of the grid check.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
incr failures $floating
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL $net: $message"
    incr failures
  }
}

if {$failures} {
  error "ci_checks: $failures failures"
}
puts "ci_checks: pass"
