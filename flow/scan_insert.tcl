# Scan flops in place of the plain ones

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/4_pdn.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# The master cannot be swapped in place, since SDFH has two more pins than
# DFFHQN, so each flop is made anew under its old name. SI is tied to the
# flop's own D until the chains are stitched after global placement, which
# keeps the flop's function in both modes and adds no net of thousands of
# loads to disturb the placement.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm VDD] connect $vdd
  [$scan_inst findITerm VSS] connect $vss
  dict incr swapped "$master -> [$scan_master getName]"
}

set total 0
dict for {swap count} $swapped {
  puts [format "scan: %6d %s" $count $swap]
  incr total $count
}
puts "scan: $total flops replaced"
dict for {master count} $kept {
  puts [format "scan: %6d %s left as it is" $count $master]
}

save_stage 5_scan
