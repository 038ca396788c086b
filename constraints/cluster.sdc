# vlc_cluster constraints, modes func and shift (units ps and fF)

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
  error "cluster.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macros have only a typical view, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
# In the flow only, the lanes' early delays are cut by a further 10%. Flat timing read a
# lane's output register into the top 12.5 ps earlier at FF than the lane's view did, so
# hold repair at the top keeps that much more margin on paths from the lanes.
if {$mode eq "flow"} {
  set_timing_derate -early -cell_delay 0.85 [get_lib_cells */vlc_lane]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Test pins
# scan_mode makes the reset synchronizers pass the reset pins straight through, so that
# the tester holds the resets during shift. It is 0 outside shift.
# scan_en selects the scan path in every flop and opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Port groups
set seq_in [get_ports {seq_valid seq_op[*]}]
set seq_out [get_ports {seq_ready cmp_valid cmp_data[*]}]
set lsu_in [get_ports {ld_valid ld_tag[*] ld_data[*] st_ready}]
set lsu_out [get_ports {ld_ready ld_credit st_valid st_data[*] st_enable[*]}]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Chain 19 holds the pclk registers, the other chains the clk registers.
set test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set test_apb_in [get_ports {scan_in[19]}]
set test_apb_out [get_ports {scan_out[19]}]

# Port budgets
if {$mode eq "shift"} {
  set seq_budget [expr {0.4 * $clk_period}]
  set lsu_budget [expr {0.4 * $clk_period}]
  set apb_budget [expr {0.4 * $pclk_period}]
} else {
  set seq_budget 450
  set lsu_budget 580
  set apb_budget 4000
}
set test_budget [expr {0.4 * $clk_period}]
set test_apb_budget [expr {0.4 * $pclk_period}]

source /opt/signoff/sdc.tcl
# Flat timing of the whole hierarchy passes the top's own reference registers, which here
# are found among the top's registers alone because the lanes are blocks.
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin [dict get $::port_reference clk]]
  set outside_apb [list -clock pclk -reference_pin [dict get $::port_reference pclk]]
} else {
  set outside [at_mean_arrival clk]
  set outside_apb [at_mean_arrival pclk]
}

set_input_delay {*}$outside -max $seq_budget $seq_in
set_input_delay {*}$outside -min 0 $seq_in
set_output_delay {*}$outside -max $seq_budget $seq_out
set_output_delay {*}$outside -min 0 $seq_out

set_input_delay {*}$outside -max $lsu_budget $lsu_in
set_input_delay {*}$outside -min 0 $lsu_in
set_output_delay {*}$outside -max $lsu_budget $lsu_out
set_output_delay {*}$outside -min 0 $lsu_out

set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
# scan_en switches only between shifts, and sign-off holds it constant in each mode. The
# flow's own mode leaves it free for the hold repair of shift paths, and gives it no setup
# budget, so that repair does not chase its 5,000 loads at the functional period.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0 $test_out

set_input_delay {*}$outside_apb -max $apb_budget $apb_in
set_input_delay {*}$outside_apb -min 0 $apb_in
set_output_delay {*}$outside_apb -max $apb_budget $apb_out
set_output_delay {*}$outside_apb -min 0 $apb_out

set_input_delay {*}$outside_apb -max $test_apb_budget $test_apb_in
set_input_delay {*}$outside_apb -min 0 $test_apb_in
set_output_delay {*}$outside_apb -max $test_apb_budget $test_apb_out
set_output_delay {*}$outside_apb -min 0 $test_apb_out

# Resets
# rst_n and presetn are asserted asynchronously and released through a reset
# synchronizer in their own domain, so they carry no clock. We bound their wire to the
# synchronizers to half a clk period and leave out the hold check. In shift the
# synchronizers pass the pins straight to every register, so the bound there is the
# test budget.
if {$mode eq "shift"} {
  set reset_budget $test_budget
} else {
  set reset_budget 550
}
set_max_delay -ignore_clock_latency $reset_budget -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer
# or carries data that a request and acknowledge handshake holds steady, so we bound
# each path to one clk period to keep the bits of a word together, and drop the hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
