# Timing ECO on a routed level
#
# Reads the routed database of ECO_SOURCE with the final stage's extracted parasitics (one
# set of RC rules, read for each corner), repairs slew, setup and hold against them with
# margins, legalizes only the new and resized cells, and routes again only the nets whose
# pins changed or moved. The result is the variant's 6_1_fill.odb and .sdc, from which the
# flow's final report and GDS stages run as usual.
#
# Nets that the repair creates or changes have no extracted parasitics and are estimated
# from placement until the final stage extracts them; ECO_SETUP_MARGIN covers the
# difference (after global route the estimate read the store bus 36 ps optimistic).
#
# ECO_ABSTRACTS: hardened blocks whose database master is to be replaced by the abstract
# given, as MASTER=LEF pairs, with ECO_EDGE_NETS the nets whose wiring enters their outline;
# those nets are routed again against the new abstract.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Abstracts first, so that the router's blockages come from them
foreach pair [env_var_or_empty ECO_ABSTRACTS] {
  lassign [split $pair =] master_name lef
  set copy $::env(OBJECTS_DIR)/eco_abstract_${master_name}.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set new_master [[$db findLib [file rootname [file tail $copy]]] findMaster $master_name]
  if {$new_master eq "NULL"} {
    error "eco: $lef has no macro $master_name"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![$inst swapMaster $new_master]} {
        error "eco: [$inst getName] does not take the abstract $lef"
      }
      incr swapped
    }
  }
  puts "eco: $swapped instances of $master_name now on the abstract $lef"
}

# Nets whose wiring enters a block's outline (names as the database writes them in DEF)
set edge_nets {}
if {[env_var_exists_and_non_empty ECO_EDGE_NETS]} {
  set stream [open $::env(ECO_EDGE_NETS)]
  foreach name [split [string trim [read $stream]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: edge net $name is not in the database"
    }
    lappend edge_nets $name
  }
  close $stream
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PRE_FINAL_REPORT_TCL)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_worst {corner delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc eco_slack_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps (%s)" $label \
      [eco_worst $corner max] [eco_worst $corner min] $corner]
  }
}

# What each cell and net was before the repair
remove_fillers
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before_master($name) [[$inst getMaster] getName]
  set before_place($name) [$inst getLocation]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set before_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set before_pins([$net getName]) [eco_net_pins $net]
}

# Cells' edits and the incremental router start from here, the parasitics from the
# extraction; nets that the repair edits are estimated again from placement.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
eco_slack_report before

# Repair only what misses against the extracted parasitics, with margins. Buffer removal is
# left out: it merges nets whose wires would then be stale.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set setup_worst [expr {min([eco_worst slow max], [eco_worst fast max])}]
set hold_worst [expr {min([eco_worst slow min], [eco_worst fast min])}]
puts "eco: $slew_violations slew and $cap_violations capacitance violations before repair"
if {$slew_violations + $cap_violations > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}
if {$setup_worst < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
}
if {$hold_worst < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
}
# One load-bus driver of the cluster (place5705, full run 2) kept its slew miss through the
# first pass, at 0.3212 ns against 0.32, so what misses still gets a pass at twice the margin.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  puts "eco: [sta::max_slew_violation_count] slew violations left, repairing at twice the margin"
  repair_design -slew_margin [expr {2 * $::env(ECO_SLEW_MARGIN)}] -cap_margin [expr {2 * $::env(ECO_SLEW_MARGIN)}] -verbose
}
eco_slack_report "after repair (changed nets estimated)"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
  capacitance violations after repair"

# Only new and resized cells move in legalization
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

# Cells that are new, resized or moved, and the nets to route again
array set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)] || $before_master($name) ne [[$inst getMaster] getName]
      || $before_place($name) ne [$inst getLocation]} {
    set changed($name) 1
  }
}
array set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [eco_net_pins $net]} {
    set reroute($name) repair
    continue
  }
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      set reroute($name) repair
      break
    }
  }
}
foreach name $edge_nets {
  if {![info exists reroute($name)]} {
    set reroute($name) edge
  }
}
foreach name [array names reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A connection made again marks the net for the incremental global route.
  if {$reroute($name) eq "edge"} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [array size changed] cells new, resized or moved; [array size reroute] nets to route\
  again, [llength $edge_nets] of them entering a block's outline"

if {[array size reroute] == 0} {
  puts "eco: nothing to repair"
  filler_placement $::env(FILL_CELLS)
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# The router can stop with DRT-1231 on a pin of a net that the ECO never touched. Its wires
# are destroyed too and the route is run again, a few times at most.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt == 4 || [llength $pins] == 0} {
    error $message
  }
  foreach {line pin_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: routing again without the wires of [$net getName], for $pin_name"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
