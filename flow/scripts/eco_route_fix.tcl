# Route repair after the timing ECO
#
# The cluster's ECO route of full run 3 stopped with 489 spacing and short violations that
# 60 more router iterations did not move: they lie between the rerouted nets and wires that
# the router kept. Each net named in the router's report loses its wires and is routed again
# from new guides, a few rounds at most; the clock roots among them lose their non-default
# rule in the last round. The result replaces the ECO's 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}

# Nets named in a router report, supplies left out
proc fix_report_nets {report} {
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    # Names stay escaped as the report writes them, which is how the database holds them.
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]]
}

proc fix_violations {report} {
  set count 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

set report $::env(ECO_ROUTE_REPORT)
set violations [fix_violations $report]
puts "eco_route_fix: $violations violations in $report"
if {$violations == 0} {
  puts "eco_route_fix: nothing to repair"
  exit
}

remove_fillers
set rounds 3
for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
  global_route -start_incremental
  set names [fix_report_nets $report]
  set missing 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {$round == $rounds && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A connection made again marks the net for the incremental global route.
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {$missing > 0} {
    error "eco_route_fix: $missing nets of $report are not in the database"
  }
  puts "eco_route_fix: round $round routes [llength $names] nets again"
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/eco_route_fix_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  set violations [fix_violations $report]
  puts "eco_route_fix: round $round leaves $violations violations"
}
if {$violations > 0} {
  error "eco_route_fix: $violations violations left after $rounds rounds"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_route_fix_antennas.log
if {![design_is_routed]} {
  error "eco_route_fix: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
