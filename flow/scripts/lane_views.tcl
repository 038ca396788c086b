# Lane abstract and timing view for one corner (CORNERS holds exactly one)
source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "lane_views: write one corner a session, CORNERS is $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Parasitics and clocks of the stage the view comes from
if {$::env(VIEW_SOURCE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$::env(VIEW_SOURCE) eq "4_cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(VIEW_SOURCE) eq "3_place"} {
  read_sdc $::env(PROJECT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  error "lane_views: no parasitics for $::env(VIEW_SOURCE)"
}

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -scene $view_corner -library_name vlc_lane_$view_corner $::env(VIEW_DIR)/vlc_lane_$view_corner.lib
# The abstract's obstructions cover the whole outline on every layer, so that the views
# from the tree stage and from the routed lane give the cluster the same abstract.
if {$view_corner eq "slow"} {
  set lef $::env(VIEW_DIR)/vlc_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set start [string first "  OBS" $text]
  if {$start < 0} {
    error "lane_views: no obstructions in $lef"
  }
  set obstructions [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $start end] $outline]
  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel
}
