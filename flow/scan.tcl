source flow/settings.tcl
read_libraries
read_db $build_dir/floorplan.odb
read_sdc $constraints

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and threshold.
# A flop with an asynchronous reset has no scan twin and stays off the
# chains. Scan inputs are left open until the chains are stitched after the
# first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"

# CLOCK GATES
# Gates inferred by synthesis have their test enable tied low. test_mode
# opens them, as it opens the root gates, so that every flop shifts.
set test_mode [$block findNet test_mode]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $test_mode} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $test_enable disconnect
    $test_enable connect $test_mode
    incr opened
  }
}
puts "SCAN connected $opened inferred clock gates to test_mode"

source_hook scan
write_stage scan
