# Routed hold repair in the shift mode, and the final database and DEF
#
# In the shift mode both clock pins carry the tester clock, so the register
# port's request registers (management tree) and their copies in the core
# (core tree) form ordinary paths with a hold check, which the functional
# constraints leave out. Hold there is repaired on placement estimates in
# stage 10_shift; routing moved it by up to 9 ps (run 19: -4.4 ps at FF on
# four request address bits), so it is repaired once more on the routed,
# extracted database (margin: shift_eco_hold_margin in the settings).
#
# The ends that miss are the request registers' D pins in the core. With
# scan_en at 1 those D pins are not selected, but the capture cycle takes
# them from the same tester clock on both trees, and no other mode times
# that path, so the shift mode keeps the check. Only the ends that miss the
# margin are repaired: padding every end near it spent 1,816 buffers, most
# of them on scan-in pins that already met the margin (runs 20 and 23).

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
source $::env(FLOW_HOOKS)/eco_shift.tcl
set ::clock_tree_built 1
load_stage $build_dir/13_eco.odb 0
read_constraints $::env(FLOW_SDC_SHIFT)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# As in stage 10_shift: with scan_en held at 1 the timer passes no rising
# edge through a clock gate, so the case analysis is lifted for the repair.
unset_case_analysis [get_ports scan_en]
extract_for_timing 14_eco_shift_before
report_stage_figures eco_shift_before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
eco_repair_missed $platform/rcx_patterns.rules $shift_eco_hold_margin $build_dir/reports/eco_shift.route_drc.rpt

set handle [open $build_dir/hold_cells_eco_shift.txt w]
puts $handle "# cells added by hold repair at stage eco_shift, written by the flow"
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
puts "eco_shift: $added cells added, $hold_added of them by hold repair"
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/eco_shift.antenna.txt
drt::check_drc -output_file $build_dir/reports/eco_shift.drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/mansoura_ae.odb
write_def $build_dir/mansoura_ae.def
write_verilog $build_dir/mansoura_ae.v

extract_for_timing mansoura_ae
report_stage_figures eco_shift
report_route_figures eco_shift $build_dir/reports/eco_shift.drc.rpt
