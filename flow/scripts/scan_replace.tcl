# Scan replacement: every DFFHQN becomes an SDFH of the same drive and flavour
#
# SI takes the D net until the chains are stitched after global placement, so the
# flop behaves the same whatever scan_en does. Flops with an asynchronous reset
# (reset synchronizers only) stay as they are, since ASAP7 has no such scan flop.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_replace: SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SI] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr replaced
}

# Nothing else may be left without a scan twin
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "scan_replace: $plain flops have no scan twin"
}
puts "scan_replace: $replaced flops replaced"
