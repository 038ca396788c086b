# After the tree: register files onto the tree, chains again by leaf, port budgets again from
# the mean clock arrival, then repair
#
# A register file's clock pins load 25 fF each, which on a shared leaf made the macro 80 ps
# later than the flops that write it and cost hold buffers on every input. Each register
# file gets a clock buffer of its own instead, driven from the net above the leaf nearest
# to its pins, so that it is clocked at about the leaves' time.
# The port delays count from the registers' mean clock arrival, which only exists once
# the tree is built, so the stock repair inside the clock tree step is skipped.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc vlc_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Nets from a clock net up to its root, through buffers, inverters and clock gates
proc vlc_clock_ancestry {net} {
  set names {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend names [$net getName]
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input {A CLK} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return $names
}

# Leaf buffers of the tree: buffers whose output feeds register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[vlc_is_register_clock $iterm]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $driver $x $y [vlc_clock_ancestry $net]]
}

if {[info exists ::vlc_macro_clock_pins] && [llength $::vlc_macro_clock_pins] > 0} {
  if {[llength $leaves] == 0} {
    error "post_cts: no leaf buffer of the register tree found"
  }
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

  set pins_by_macro [dict create]
  set net_by_macro [dict create]
  foreach entry $::vlc_macro_clock_pins {
    lassign $entry inst_name pin_name old_net
    dict lappend pins_by_macro $inst_name $pin_name
    dict set net_by_macro $inst_name $old_net
  }

  # Clock pins by macro, with the clock net they left
  dict for {inst_name pin_names} $pins_by_macro {
    set old_net [dict get $net_by_macro $inst_name]
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm [lindex $pin_names 0]]
    lassign [$pin getAvgXY] found px py
    if {!$found} {
      lassign [$inst getLocation] px py
    }

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf driver x y ancestry
      if {$old_net ni $ancestry} {
        continue
      }
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "post_cts: no leaf of $old_net found for $inst_name"
    }
    set parent [[$best findITerm A] getNet]

    # New leaf buffer beside the pins, legalized by the placement below
    set name "clkbuf_regfile_[string map {/ _} $inst_name]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s clocked by %s from %s, %.1f um from the nearest leaf" $inst_name $name \
      [$parent getName] [expr {$best_distance / double($dbu)}]]
  }
  global_connect
}

# Chains again, leaf by leaf
source [file join [file dirname [info script]] scan_stitch.tcl]
vlc_scan_stitch leaf

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
