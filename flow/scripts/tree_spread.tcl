# Spread of the register tree after the tree stage (an own estimate, not sign-off)
#
# Run in a tree stage's work folder: ORFS 'run RUN_SCRIPT=<this>' with WORK_HOME set to it, on
# its 4_1_cts.odb and 4_cts.sdc. At the slow corner with placement parasitics it prints the
# registers' mean clock arrival, the registers on paths from or to the data ports and the
# ten furthest of them from that mean (sign-off's port-skew bar is 55.6 ps), the worst setup
# and hold slack, and each register file's clock arrival. Run record gating-1's tree-stage
# trials come from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc arr {pin} { return [get_property $pin arrival_max_rise] }
set regs {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set m [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$m isBlock] || [string match ICG* [$m getName]]} continue
  dict set regs [get_full_name [$pin instance]] [arr $pin]
}
set vals [dict values $regs]
set n [llength $vals]
set mean [expr {[tcl::mathop::+ {*}$vals]/$n}]
set mn [tcl::mathfunc::min {*}$vals]; set mx [tcl::mathfunc::max {*}$vals]
puts [format "spread: %d regs mean %.1f min %.1f max %.1f" $n $mean $mn $mx]
set port_cells {}
foreach p [find_timing_paths -from [get_ports {st_data* ld_data* seq_op* apb_pwdata* apb_paddr* ld_tag* st_enable* st_ready seq_valid ld_valid ld_credit apb_pwrite apb_psel apb_penable}] -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] { dict set port_cells [get_full_name [[get_property $p endpoint] instance]] 1 }
foreach p [find_timing_paths -to [get_ports {cmp_data* apb_prdata* st_valid seq_ready ld_ready cmp_valid apb_pslverr apb_pready}] -group_path_count 20000 -endpoint_path_count 1] { dict set port_cells [get_full_name [[get_property $p startpoint] instance]] 1 }
set worst 0; set wname ""; set over 0; set np 0
foreach name [dict keys $port_cells] {
  if {![dict exists $regs $name]} continue
  incr np
  set d [expr {abs([dict get $regs $name] - $mean)}]
  lappend devs [list $d $name [expr {[dict get $regs $name] - $mean}]]
  if {$d > 55.6} {incr over}
  if {$d > $worst} {set worst $d; set wname $name}
}
foreach x [lrange [lsort -real -index 0 -decreasing $devs] 0 9] {puts "spread: dev $x"}
puts [format "spread: %d port registers, worst %.1f ps from the mean (%s), %d over 55.6" $np $worst $wname $over]
report_worst_slack -max
report_worst_slack -min
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach p {rclk wclk} {
    set pin [get_pins [$inst getName]/$p]
    puts [format "spread: macro %s/%s %.1f ps (mean %.1f)" [$inst getName] $p [get_property $pin arrival_max_rise] $mean]
  }
}
