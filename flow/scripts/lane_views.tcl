# Lane abstract and timing view for one corner (CORNERS holds exactly one)
source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "lane_views: write one corner a session, CORNERS is $::env(CORNERS)"
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name vlc_lane_$view_corner $::env(VIEW_DIR)/vlc_lane_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/vlc_lane.lef
}
