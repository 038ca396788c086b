# SS-corner timing of the synthesized vlc_slot, ideal clock
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib [lsort [glob $build/lib/*.lib]] {
  read_liberty $lib
}
read_verilog $build/vlc_slot.v
link_design vlc_slot

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]

# Operands come from the lane's operand register, results go straight to registers
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 60 -clock clk $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 4 [all_outputs]

# Data pins of the registers that end a stage
proc stage_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] == 0} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no registers match $pattern"
  }
  return $pins
}

set stages {EX1 ex1_* EX2 ex2_* EX3 ex3_* EX4 {result* flags* valid_out*}}
foreach {stage pattern} $stages {
  set pins {}
  foreach item $pattern {
    set pins [concat $pins [stage_pins $item]]
  }
  set stage_pins($stage) $pins
}

puts "Worst path of each stage"
foreach {stage pattern} $stages {
  puts "\n$stage"
  report_checks -path_delay max -to $stage_pins($stage) -format full -digits 1
}

puts [format "%-6s %10s" stage "slack (ps)"]
set failing 0
foreach {stage pattern} $stages {
  set worst 1e9
  foreach pin $stage_pins($stage) {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts [format "%-6s %10.1f" $stage $worst]
  if {$worst < 0} {
    set failing 1
  }
}
report_tns
report_wns
if {$failing} {
  puts "FAIL: negative slack"
  exit 1
}
