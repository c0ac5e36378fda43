# Global route, repair on routed estimates, incremental route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $build_dir/10_shift.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Capacity kept back on each layer for what the detailed router needs
# beyond the global router's count
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Any overflow stops the stage.
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/grt.congestion.rpt

estimate_parasitics -global_routing
report_stage_figures grt_before_repair

# repair
global_route -start_incremental
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_hold grt -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt.congestion_incremental.rpt
check_placement

estimate_parasitics -global_routing
report_stage_figures grt

save_stage 11_grt
