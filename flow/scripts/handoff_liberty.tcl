# Cluster timing model for one corner (CORNERS holds exactly one), mode func
source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "handoff_liberty: write one corner a session, CORNERS is $::env(CORNERS)"
}
set model_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc. The cluster's
# SDC always sets one, so the model reads a copy of it with those lines taken out.
set channel [open $::env(PROJECT_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff_liberty: no set_driving_cell in $::env(PROJECT_SDC)"
}
set sdc $::env(RESULTS_DIR)/[file rootname [file tail $::env(PROJECT_SDC)]]_without_driver.sdc
set channel [open $sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "handoff_liberty: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $sdc"

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]
# Time the design in full before writing the model. Without that update, the lane's
# clock-to-output arcs came out 7 ps short at FF.
report_clock_min_period
write_timing_model -scene $model_corner -library_name $::env(DESIGN_NAME)_$model_corner $::env(HANDOFF_LIB)
