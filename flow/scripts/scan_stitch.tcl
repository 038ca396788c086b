# Scan stitching by location or by clock leaf
#
# SCAN_CHAINS pairs a clock with a chain number, for example "clk 0 clk 1 pclk 19".
# The flops of each clock are put in order and cut into that clock's chains. SDFH has only
# QN, so every chain inverts at each stage. After global placement the order is a
# serpentine over 10 um bands. Once the tree is built the chains are stitched again leaf by
# leaf, so that neighbours in a chain share a clock buffer and the shift paths need few
# hold buffers.

# Serpentine key of a point: band, then x running east in even bands and west in odd ones
proc ::vlc_serpentine {x y band} {
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc ::vlc_scan_order {flops order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$order eq "leaf"} {
      # Leaves in a serpentine over 20 um bands, flops in each leaf over 5 um bands
      set leaf [[$inst findITerm CLK] getNet]
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set leaf_key [list 0 0]
      } else {
        lassign [$driver getLocation] lx ly
        set leaf_key [::vlc_serpentine $lx $ly [expr {20 * $dbu}]]
      }
      lappend keyed [list {*}$leaf_key [$leaf getId] {*}[::vlc_serpentine $x $y [expr {5 * $dbu}]] $inst]
    } else {
      lappend keyed [list {*}[::vlc_serpentine $x $y [expr {10 * $dbu}]] $inst]
    }
  }
  set width [llength [lindex $keyed 0]]
  for {set index [expr {$width - 2}]} {$index >= 0} {incr index -1} {
    set keyed [lsort -integer -index $index $keyed]
  }
  return [lmap entry $keyed {lindex $entry end}]
}

# A buffer between a port and the chain, beside the port, so that no port meets a flop directly
proc ::vlc_port_buffer {bterm name input {output ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_out"]
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pins [$bterm getBPins]
  if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  } else {
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [$core yMin]
  }
  $buffer setPlacementStatus PLACED
  return $output
}

proc ::vlc_scan_stitch {order} {
  set block [ord::get_db_block]
  set chains_by_clock [dict create]
  foreach {clock chain} $::env(SCAN_CHAINS) {
    dict lappend chains_by_clock $clock $chain
  }

  dict for {clock chains} $chains_by_clock {
    # Scan flops of this clock, gated branches included
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] == 0} {
      error "scan_stitch: no scan flops on clock $clock"
    }
    set flops [::vlc_scan_order $flops $order]
    set length [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]

    set first 0
    foreach chain $chains {
      set members [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length

      # A synchronizer's first stage must not end a chain, so it swaps with its neighbour.
      if {[string match *first* [[lindex $members end] getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: chain $chain has no scan_in or scan_out port"
      }

      # Start behind the port's input buffer, with a new one if the flow has put none there
      set port_net [$scan_in getNet]
      set previous ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set previous [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$previous eq ""} {
        set previous [::vlc_port_buffer $scan_in "scan_in_buffer$chain" $port_net]
      }

      foreach inst $members {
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
        set buffered [odb::dbNet_create $block "scan_out_buffered$chain"]
        $scan_out connect $buffered
        ::vlc_port_buffer $scan_out "scan_out_buffer$chain" $previous $buffered
      }
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
      puts "scan_stitch: chain $chain on $clock has [llength $members] flops ($order order)"
    }
  }

  # Buffers that served only the old chain order drive nothing now
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      # The tree's dummy loads drive nothing by design.
      if {[[$input getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
  puts "scan_stitch: $count unloaded buffers removed"
}
