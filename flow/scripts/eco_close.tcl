# Closing round on the routed and extracted ECO result
#
# The ECO repairs against parasitics that it estimates for the nets it changes, and the
# extraction after routing can read a path a few picoseconds worse: the final revision's
# cluster on the new grid came out of its ECO with one setup miss of 0.38 ps at SS
# (u_cmp/fold_step[0] to u_cmp/u_add/s1_shift[1]). Clock sinks are the tree's: the tree
# builder put u_load/load_data[50] on a leaf net whose buffer stands 79 um away, 80.1 ps of
# slew at SS and 73.8 ps at TT against sign-off's 60 ps at TT.
#
# This round reads the slew round's result (saved in slew/) with its own extraction:
# - a clock sink over ECO_CLOCK_SLEW ps at the slow corner moves to the nearest leaf net that
#   the same gate or port drives through the same number of inversions, whose driver's
#   arrival is within ECO_CLOCK_SKEW ps of its own driver's, and which then has at most
#   ECO_CLOCK_FANOUT sinks; a sink with no such net stops the round;
# - a net with more than ECO_CLOSE_FANOUT loads on a path under the setup margin gets its loads
#   split behind new buffers (ECO_CLOSE_SPLIT_CELL): sign-off's extraction read the base
#   cluster's 127-load enable net of the load buffer's input register 25 to 35% slower than
#   the flow's (0.365 ns of slew at its far pins at SS, against the limit of 0.32), and the
#   ECO's slew repair had only put repeaters in series ahead of it;
# - setup misses are repaired by sizing and pin swaps only, to ECO_CLOSE_SETUP_MARGIN ps
#   (sign-off read the worst paths 16 to 53 ps worse than this round's estimate after repair);
# - hold is repaired to ECO_HOLD_MARGIN ps where it is under that margin afterwards (sign-off
#   read -5.6 ps on a scan input that this round read at +0.4 ps).
# Only new and resized cells move, and the nets that it changes, whose pins change (pin swaps
# included) or that touch a changed cell are routed again. With nothing to repair it writes
# nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/slew/6_final.odb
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

proc close_worst {corner delay} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
proc close_slack_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco_close %s: setup %.2f ps, hold %.2f ps (%s)" $label \
      [close_worst $corner max] [close_worst $corner min] $corner]
  }
}

# Buffer or inverter of the kit, by its master's name (hold buffers included)
proc close_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return ""
}

# Source of a clock net through buffers and inverters: the first other driver (a clock
# gate) or the port, with the number of inversions on the way
proc close_clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        error "eco_close: clock net [$net getName] has no driver"
      }
      return [list "port:[[lindex $bterms 0] getName]" [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set kind [close_repeater $inst]
    if {$kind eq ""} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      error "eco_close: [$inst getName] on the clock has no input net"
    }
    set net $input
  }
  error "eco_close: clock net [$net getName] is deeper than 64 repeaters"
}

proc close_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc close_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc close_distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}

# What each cell was before the round
remove_fillers
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}
proc close_net_pins {net} {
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
  if {![$net isSpecial]} {
    set before_pins([$net getName]) [close_net_pins $net]
  }
}

global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/slew/6_final.spef
}
close_slack_report before

# Clock sinks over the limit, and the leaf nets that could take them
set slew_limit $::env(ECO_CLOCK_SLEW)
set outliers {}
set leaf_nets {}
array set leaf_pin {}
array set leaf_sta_net {}
foreach clock [all_clocks] {
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![info exists leaf_pin($net)]} {
      set leaf_sta_net($net) [get_nets -of_objects $pin]
      set leaf_pin($net) [get_pins -quiet -of_objects $leaf_sta_net($net) -filter "direction==output"]
    }
    lappend leaf_nets $net
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend outliers [list $iterm $slew $pin]
    }
  }
}
set leaf_nets [lsort -unique $leaf_nets]
puts "eco_close: [llength $outliers] clock sinks over $slew_limit ps of slew at the slow corner,\
  [llength $leaf_nets] leaf nets"

array set leaf_source {}
array set leaf_arrival {}
array set leaf_place {}
array set leaf_sinks {}
foreach net $leaf_nets {
  set driver [close_driver $net]
  if {$driver eq "" || [close_repeater [$driver getInst]] eq "" || [llength $leaf_pin($net)] != 1} {
    continue
  }
  set leaf_source($net) [close_clock_source $net]
  set leaf_arrival($net) [get_property $leaf_pin($net) arrival_max_rise]
  set leaf_place($net) [close_center $driver]
  set sinks 0
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} {
      incr sinks
    }
  }
  set leaf_sinks($net) $sinks
}

set changed_nets {}
set moved_pins {}
foreach outlier $outliers {
  lassign $outlier iterm slew pin
  set net [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

  # A register file's clock pin on its own gate stays there: the gate stands at the pin, and
  # the macro's limit is Liberty's 227 ps, which the electrical check holds.
  set driver [close_driver $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]
      && [string match fakeregfile_* [[[$iterm getInst] getMaster] getName]]} {
    puts [format "eco_close: %s %.1f ps on its own clock gate's net %s, left as it is" $name $slew [$net getName]]
    continue
  }
  if {![info exists leaf_source($net)]} {
    error "eco_close: $name is over the limit on [$net getName], which no buffer drives"
  }
  set place [close_center $iterm]
  set own [close_distance $place $leaf_place($net)]
  set best ""
  set best_distance $own
  foreach other [array names leaf_source] {
    if {$other eq $net || $leaf_source($other) ne $leaf_source($net)} {
      continue
    }
    if {abs($leaf_arrival($other) - $leaf_arrival($net)) > $::env(ECO_CLOCK_SKEW)} {
      continue
    }
    if {$leaf_sinks($other) + 1 > $::env(ECO_CLOCK_FANOUT)} {
      continue
    }
    set distance [close_distance $place $leaf_place($other)]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_close: no leaf net nearer than [$net getName] takes $name ($slew ps)"
  }
  puts [format "eco_close: %s %.1f ps on %s (driver %.1f um away) moves to %s (driver %.1f um away,\
    arrival %+.1f ps)" $name $slew [$net getName] $own [$best getName] $best_distance \
    [expr {$leaf_arrival($best) - $leaf_arrival($net)}]]
  $iterm disconnect
  $iterm connect $best
  incr leaf_sinks($best)
  incr leaf_sinks($net) -1
  lappend changed_nets $net $best
  lappend moved_pins $pin
}

# A net on a path under the setup margin with more than ECO_CLOSE_FANOUT loads: its loads are
# sorted by x and split into equal groups of at most that many, each behind a new buffer at the
# group's centre, so that each wire serves one group.
set split_limit $::env(ECO_CLOSE_FANOUT)
set split_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_CLOSE_SETUP_MARGIN)] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    if {[lsearch -exact $split_nets $sta_net] >= 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction==input"]
    if {[llength $loads] > $split_limit} {
      lappend split_nets $sta_net
    }
  }
}
set split_count 0
foreach sta_net $split_nets {
  set placed {}
  foreach load [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
    lassign [close_center [sta::sta_to_db_pin $load]] x y
    lappend placed [list $x $y $load]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {([llength $placed] + $split_limit - 1) / $split_limit}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  puts "eco_close: [get_full_name $sta_net] has [llength $placed] loads on a path under\
    $::env(ECO_CLOSE_SETUP_MARGIN) ps, split into $groups groups"
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $group {
      lassign $entry x y load
      incr sum_x $x
      incr sum_y $y
      lappend pins $load
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set at [list [expr {double($sum_x) / [llength $group] / $unit}] [expr {double($sum_y) / [llength $group] / $unit}]]
    insert_buffer -buffer_cell $::env(ECO_CLOSE_SPLIT_CELL) -net $sta_net -load_pins $pins -location $at \
      -buffer_name close_split_$split_count -net_name close_split_net_$split_count
    incr split_count
  }
}
if {$split_count > 0} {
  close_slack_report "after $split_count split buffers (their nets estimated)"
}

set setup_worst [expr {min([close_worst slow max], [close_worst fast max])}]
set hold_worst [expr {min([close_worst slow min], [close_worst fast min])}]
if {[llength $changed_nets] == 0 && $split_count == 0 && $setup_worst >= $::env(ECO_CLOSE_SETUP_MARGIN)
    && $hold_worst >= $::env(ECO_HOLD_MARGIN)} {
  puts "eco_close: nothing to repair"
  exit
}
if {[llength $changed_nets] > 0} {
  # The edits above were made outside the resizer, so the estimator's state is rebuilt: every
  # net is estimated, the extraction is read again, and the changed nets alone are estimated
  # again over it (their extracted wires are the old connections').
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/slew/6_final.spef
  }
  foreach net [lsort -unique $changed_nets] {
    est::estimate_parasitic_net $leaf_sta_net($net)
  }
  foreach pin $moved_pins {
    puts [format "eco_close: %s now at %.1f ps (estimated)" [get_full_name $pin] [get_property $pin slew_max]]
  }
  close_slack_report "after the clock sinks (their nets estimated)"
}

set setup_worst [expr {min([close_worst slow max], [close_worst fast max])}]
if {$setup_worst < $::env(ECO_CLOSE_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_CLOSE_SETUP_MARGIN) -sequence "sizeup,swap" \
    -skip_buffer_removal -verbose
}
set hold_worst [expr {min([close_worst slow min], [close_worst fast min])}]
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
}
close_slack_report "after repair (changed nets estimated)"
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  if {[get_property $pin slew_max] > $slew_limit} {
    puts "eco_close: [get_full_name $pin] still at [get_property $pin slew_max] ps (estimated)"
  }
}
if {[info exists ::env(ECO_CLOSE_DRY_RUN)]} {
  puts "eco_close: dry run, nothing written"
  exit
}

# Only resized and new cells move in legalization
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

set reroute $changed_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]
      && $before_place($name) eq [$inst getLocation]} {
    continue
  }
  puts "eco_close: [$inst getName] [expr {[info exists before_master($name)] ? "$before_master($name) to " : "new "}][[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![info exists before_pins([$net getName])]
      || $before_pins([$net getName]) ne [close_net_pins $net])} {
    lappend reroute $net
  }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A connection made again marks the net for the incremental global route.
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_close: [llength $reroute] nets to route again"
global_route -end_incremental

# As in the ECO, the router can stop with DRT-1231 on a pin of a net that this round never
# touched: that net's wires go too and the route runs again, a few times at most.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_close_drc.rpt -droute_end_iter 20 -verbose 1} message]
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
    puts "eco_close: routing again without the wires of [$net getName], for $pin_name"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_close_antennas.log
if {![design_is_routed]} {
  error "eco_close: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
