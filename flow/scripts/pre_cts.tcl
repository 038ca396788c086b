# Before the clock tree: clock wire estimate, and register files off the tree
#
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
# The tree builder would give the register files and the lanes a macro tree of their own,
# clocked well apart from the flops that talk to them, so their clock pins leave the clock
# net here and join the register tree after it is built (post_cts.tcl).

set_wire_rc -clock -layer M5

set ::vlc_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set clock_pins [expr {[string match fakeregfile_* [$master getName]] ? {rclk wclk} : {clk}}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $clock_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin has no clock net"
    }
    lappend ::vlc_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::vlc_macro_clock_pins] macro clock pins held off the tree"
