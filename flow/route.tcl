# Detailed route, antenna check, fill

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_stage $build_dir/11_grt.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

detailed_route -output_drc $build_dir/reports/route.drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
  -verbose 1

# The kit has no antenna rules, so this only shows that none are broken.
check_antennas -report_file $build_dir/reports/route.antenna.txt

# Fill after routing keeps the fill cells off the router's way. Only
# plain fillers are used, since decap cells added now can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement

extract_for_timing 12_route
report_stage_figures route
report_route_figures route $build_dir/reports/route.drc.rpt

save_stage 12_route
write_def $build_dir/12_route.def
