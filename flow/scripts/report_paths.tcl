# Worst setup paths of a level at each corner, with their logic depth
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Propagated clocks once the tree is built, extracted parasitics on the final database
set stage [file rootname [file tail $::env(CHECK_ODB)]]
if {[regexp {^[456]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set spef [file join [file dirname $::env(CHECK_ODB)] 6_final.spef]
if {$stage eq "6_final" && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# WNS and TNS over endpoints, one corner at a time
foreach corner $::env(CORNERS) {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr failing
  }
  puts [format "corner %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" $corner $wns $tns $failing]
}

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]
puts [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  # The launching register is not a logic level, nor is the capturing one
  set levels [expr {max(0, [llength $cells] - 2)}]
  puts [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1
