# Scan stitching by location, after global placement
#
# SCAN_CHAINS pairs a clock with a chain number, for example "clk 0 clk 1 pclk 19".
# The flops of each clock are ordered in a serpentine over 10 um bands and cut into that
# clock's chains. SDFH has only QN, so every chain inverts at each stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

set chains_by_clock [dict create]
foreach {clock chain} $::env(SCAN_CHAINS) {
  dict lappend chains_by_clock $clock $chain
}

dict for {clock chains} $chains_by_clock {
  # Scan flops of this clock, gated branches included
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$count == 0} {
    error "scan_stitch: no scan flops on clock $clock"
  }

  set first 0
  foreach chain $chains {
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # A synchronizer's first stage must not end a chain, so it swaps with its neighbour.
    set last [lindex $members end 2]
    if {[string match *first* [$last getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: chain $chain has no scan_in or scan_out port"
    }

    # Start behind the port's input buffer, if the flow has put one there
    set previous [$scan_in getNet]
    foreach iterm [$previous getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set previous [[[$iterm getInst] findITerm Y] getNet]
      }
    }

    foreach member $members {
      set inst [lindex $member 2]
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }

    # The output port loses its tie-off, directly or behind its port buffer
    set port_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie_net $port_net
      $scan_out disconnect
      $scan_out connect $previous
    }
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    puts "scan_stitch: chain $chain on $clock has [llength $members] flops"
  }
}
