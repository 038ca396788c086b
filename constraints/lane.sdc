# vlc_lane constraints, modes func and shift (units ps and fF)

# Mode
# Without SIGNOFF_MODE the flow times the func clocks with scan_en left free, so that
# shift paths get hold repair too. Sign-off names the mode and holds scan_en by case analysis.
if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "lane.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macros have only a typical view, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Abstract views are written without the driving cell, which would otherwise be
# counted into every arc of the timing model.
if {![info exists ::env(LANE_VIEWS)] || !$::env(LANE_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Test pins
# scan_en selects the scan path in every flop and opens every clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Port budgets
# Every pin is registered at the top, at most about 200 um of wire from the pin.
# Register to pin costs about 90 ps of clock to output and 185 ps of buffered wire at
# the slow corner, 290 ps with derates, plus 50 ps of skew against the lane's mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {$mode eq "shift"} {
  set budget [expr {0.4 * $clk_period}]
} else {
  set budget 350
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
