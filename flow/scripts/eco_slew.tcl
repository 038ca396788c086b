# Slew round after the route repair
#
# Rerouting for the route repair can lengthen a shared load-bus net past the slew limit
# (place5651/Y at 0.3399 ns against 0.32 in the cluster of full run 3). The repaired
# database is read with its own extraction, repair_design runs at twice the ECO's slew
# margin, and only the cells it touches move and only their nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_fix.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PRE_FINAL_REPORT_TCL)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}
set nets_before [llength [$block getNets]]

global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_fix.spef
}
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_slew: $violations slew and capacitance violations"
if {$violations == 0} {
  puts "eco_slew: nothing to repair"
  exit
}
set margin [expr {2 * $::env(ECO_SLEW_MARGIN)}]
repair_design -slew_margin $margin -cap_margin $margin -verbose
puts "eco_slew: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations after repair (changed nets estimated)"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && $before_place($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_slew: [llength $reroute] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt -droute_end_iter 20 -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/eco_slew_antennas.log
if {![design_is_routed]} {
  error "eco_slew: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
