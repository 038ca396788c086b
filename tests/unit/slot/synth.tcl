# Quick ASAP7 synthesis of vlc_slot for the SS timing check
set build $::env(BUILD)
set libs [lsort [glob $build/lib/*.lib]]
set liberty_args {}
foreach lib $libs {
  yosys read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}

yosys read_slang {*}$::env(RTL) --top vlc_slot
yosys synth -top vlc_slot -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys opt_clean -purge

# Name every flop after the register it holds, so that timing can be split by stage
yosys rename -wire -suffix _reg t:*DFF*

# Full adders onto the kit's adder cells, as the flow does
yosys extract_fa
yosys techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_adders_L.v
yosys techmap
yosys opt -fast -purge

yosys dfflibmap {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
yosys opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# ABC_MODE speed uses the flow's delay script, anything else ABC's default script at 1111 ps
if {$::env(ABC_MODE) == "speed"} {
  set abc_script [list -script $::env(FLOW_HOME)/scripts/abc_speed.script]
} else {
  set abc_script [list -D 1111]
}
yosys abc {*}$abc_script -constr $constraints {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

yosys setundef -zero
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys opt_clean -purge
yosys tee -o $build/synth_stat.txt stat {*}$liberty_args
yosys write_verilog -noattr -noexpr $build/vlc_slot.v
