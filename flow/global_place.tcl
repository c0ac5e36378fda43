# Port buffers and timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/5_scan.odb

buffer_ports -inputs -outputs

# Payload stages by region
# The first stage sits in a strip by the west pins and the second in one by
# the east pins, so that the 528-bit bus crosses the die once, between the
# stages, instead of running back and forth through flops spread along it.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc pin_span {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  return [list $low $high]
}
foreach {name ports flops x_low x_high} [list \
    payload_in pay_in_* u_payload.stage_* [$core xMin] [expr {[$core xMin] + [dbu $payload_strip_width]}] \
    payload_out pay_out_* u_payload.pay_out_* [expr {[$core xMax] - [dbu $payload_strip_width]}] [$core xMax]] {
  lassign [pin_span $ports] y_low y_high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [expr {max($y_low, [$core yMin])}] $x_high [expr {min($y_high, [$core yMax])}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $flops [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "place: %d flops of %s in %.1f to %.1f by %.1f to %.1f um" $count $name \
    [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high]]
}

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $seed

# The channel blockages only steer global placement. Later cells, the
# hold buffers first, may use the room that they kept.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 6_gplace
