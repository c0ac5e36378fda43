# Last repair on extracted parasitics, and the final database and DEF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
source $::env(FLOW_HOOKS)/eco.tcl
set ::clock_tree_built 1
load_stage $build_dir/12_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

extract_for_timing 13_eco_before
report_stage_figures eco_before

# The repair reroutes what it touches, and with nothing to mend it
# changes nothing.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
# Lifted for the slew of the scan_en tree, as in repair_design_with_scan
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold [expr {10 + $port_reference_allowance}] [get_clocks mgmt_clk]
eco_repair $platform/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $build_dir/reports/eco.route_drc.rpt
# back to the constraints' 10 ps
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]
set_case_analysis 0 [get_ports scan_en]

# The routed repair keeps no list of its own, so its hold cells are
# known by the name that hold repair gives them.
set handle [open $build_dir/hold_cells_eco.txt w]
puts $handle "# cells added by hold repair at stage eco, written by the flow"
set added 0
set hold_added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  if {[string match hold* [$inst getName]]} {
    puts $handle [$inst getName]
    incr hold_added
  }
}
close $handle
puts "eco: $added cells added, $hold_added of them by hold repair"
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/eco.antenna.txt
drt::check_drc -output_file $build_dir/reports/eco.drc.rpt

# The database is written ahead of extraction, which drops the router's
# patches. The shift mode's routed repair follows in a stage of its own.
write_db $build_dir/13_eco.odb

extract_for_timing 13_eco
report_stage_figures eco
report_route_figures eco $build_dir/reports/eco.drc.rpt
