# Lanes on the top's tree, after the tree is built (sourced by post_cts.tcl)
#
# The lanes' pins hang on a trunk buffer of their own, tapped from the top's tree near the
# lanes' middle, so that they add one load to the tree. Each pin then has a buffer beside
# it, and buffers are added ahead of it, one a round, until the pin's arrival plus the
# lane's insertion delay (from its slow view) reaches the top's mean register arrival.
# Where the lanes are late even so, the rest of the top's tree goes behind buffers at the tap.
proc vlc_mean_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc vlc_buffer_ahead {head_name name x y} {
  set block [ord::get_db_block]
  set input [[$block findInst $head_name] findITerm A]
  set buffer [odb::dbInst_create $block $::vlc_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}

# Register-file clock gates of the top: a buffer of their own beside their feed
#
# post_cts.tcl puts each gate at its macro's pin and feeds it from the tree, which in a
# lane is a few um away. The top's register files stand at the core's edge, 54 to 103 um
# from the buffer that feeds their gates, and that wire on the feed net made every leaf
# below it later (the load buffer's port registers 78 ps after the mean at SS, against
# 50 ps in release 1.0). The gates stay at the pins; a clock buffer of their own, beside
# the feed, drives the long wire, so the feed net sees one input pin more.
if {[info exists ::vlc_gate_clock_pins]} {
  set gates_by_macro [dict create]
  foreach entry $::vlc_gate_clock_pins {
    lassign $entry gate_name old_net inst_name pin_name
    dict lappend gates_by_macro $inst_name $gate_name
  }
  dict for {inst_name gate_names} $gates_by_macro {
    set feed_net [[[$block findInst [lindex $gate_names 0]] findITerm CLK] getNet]
    set feed [vlc_driver $feed_net]
    if {$feed eq ""} {
      error "post_cts: clock gates of $inst_name have no feed"
    }
    set name "clkbuf_gate_[string map {/ _} $inst_name]"
    set buffer [odb::dbInst_create $block $::vlc_buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    foreach gate_name $gate_names {
      set clock [[$block findInst $gate_name] findITerm CLK]
      if {[$clock getNet] ne $feed_net} {
        error "post_cts: the clock gates of $inst_name have different feeds"
      }
      $clock disconnect
      $clock connect $net
    }
    lassign [[$feed getInst] getLocation] fx fy
    lassign [[$block findInst [lindex $gate_names 0]] getLocation] gx gy
    $buffer setLocation $fx $fy
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s beside %s feeds the clock gates of %s, %.1f um away" $name \
      [[$feed getInst] getName] $inst_name [expr {(abs($gx - $fx) + abs($gy - $fy)) / double($dbu)}]]
  }
}

set mean [vlc_mean_arrival]

# Insertion delay of the lane's tree
set master [[[$block findInst [lindex $blocks 0]] getMaster] getName]
set insertion ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match "*${master}_slow.lib" $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion
  }
}
if {$insertion eq ""} {
  error "post_cts: no insertion delay for $master in SLOW_LIB_FILES"
}

# Trunk tap near the lanes' middle, two buffers and some wire ahead of the target
set cx 0
set cy 0
foreach inst_name $blocks {
  set inst [$block findInst $inst_name]
  lassign [vlc_pin_location $inst [lindex [dict get $pins_by_macro $inst_name] 0]] px py
  set cx [expr {$cx + $px / [llength $blocks]}]
  set cy [expr {$cy + $py / [llength $blocks]}]
}
set old_net [dict get $net_by_macro [lindex $blocks 0]]
set target [expr {$mean - $insertion - 80.0}]
set tap [$block findNet $old_net]
set best_cost ""
foreach entry $tree {
  lassign $entry driver x y ancestry sinks net
  if {$old_net ni $ancestry} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
  if {$arrival > $target} {
    continue
  }
  set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($dbu)}]
  set cost [expr {$target - $arrival + 0.3 * $distance}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set tap $net
    set best_cost $cost
  }
}
set trunk [odb::dbInst_create $block $::vlc_buffer_master clkbuf_lanes]
set trunk_net [odb::dbNet_create $block clkbuf_lanes_clk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $tap
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {int($cx)}] [expr {int($cy)}]
$trunk setPlacementStatus PLACED
puts "post_cts: lane trunk tapped at [$tap getName]"

set chains [dict create]
foreach inst_name $blocks {
  set inst [$block findInst $inst_name]
  set pin_names [dict get $pins_by_macro $inst_name]
  lassign [vlc_pin_location $inst [lindex $pin_names 0]] px py
  set name [vlc_macro_buffer $inst $pin_names $trunk_net $px $py]
  dict set chains $inst_name [list $name $px $py 0]
}

# Top's tree behind the tap while the latest lane is late, one buffer a round
lassign [[[vlc_driver $tap] getInst] getLocation] tap_x tap_y
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [vlc_mean_arrival]
  set latest 0
  dict for {inst_name chain} $chains {
    set arrival [get_property [get_pins $inst_name/[lindex [dict get $pins_by_macro $inst_name] 0]] arrival_max_rise]
    set latest [expr {max($latest, $arrival + $insertion)}]
  }
  if {$latest < $mean + 20.0} {
    break
  }
  set buffer [odb::dbInst_create $block $::vlc_buffer_master clkbuf_top_delay$round]
  set net [odb::dbNet_create $block clkbuf_top_delay${round}_clk]
  $net setSigType CLOCK
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: top's tree one buffer later, the latest lane %.0f ps against a mean of %.0f ps" $latest $mean]
}

for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set mean [vlc_mean_arrival]
  set added 0
  dict for {inst_name chain} $chains {
    lassign $chain name px py count
    set arrival [get_property [get_pins $inst_name/[lindex [dict get $pins_by_macro $inst_name] 0]] arrival_max_rise]
    if {$arrival + $insertion + 20.0 > $mean} {
      continue
    }
    set delay_name "clkbuf_macro_${inst_name}_delay$count"
    vlc_buffer_ahead [lindex [dict get $chains $inst_name] 0] $delay_name $px $py
    dict set chains $inst_name [list $delay_name $px $py [expr {$count + 1}]]
    incr added
  }
  if {$added == 0} {
    break
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set mean [vlc_mean_arrival]
dict for {inst_name chain} $chains {
  lassign $chain name px py count
  set arrival [get_property [get_pins $inst_name/[lindex [dict get $pins_by_macro $inst_name] 0]] arrival_max_rise]
  puts [format "post_cts: %s clock pin at %.0f ps behind %d buffers, %.0f ps with its insertion; top registers' mean %.0f ps" \
    $inst_name $arrival [expr {$count + 2}] [expr {$arrival + $insertion}] $mean]
}

# Port budgets again with the lanes on the tree
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
