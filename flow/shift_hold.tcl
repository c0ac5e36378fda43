# Hold repair in the shift mode, where both clocks are one tester clock

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $build_dir/9_cts.odb 0
read_constraints $::env(FLOW_SDC_SHIFT)
set_propagated_clock [all_clocks]

# With scan_en held at 1 the timer passes no rising edge through a clock
# gate, and the flops behind it would go unrepaired. The case analysis is
# lifted here, which times the D and SI paths together, as the kit's
# Liberty gives their arcs no condition anyway.
unset_case_analysis [get_ports scan_en]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage_figures shift_before
repair_hold shift -hold_margin $hold_margin
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_figures shift

save_stage 10_shift
