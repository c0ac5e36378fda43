# Port buffers and timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/5_spares.odb

buffer_ports -inputs -outputs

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
