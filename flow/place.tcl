# Detailed placement with repair at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/7_stitch.odb

set block [ord::get_db_block]

# Stitching tied SI pins straight to the scan input ports, so each of
# them gets its port buffer now.
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set unbuffered {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend unbuffered [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $unbuffered] > 0} {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $unbuffered \
      -buffer_name [string map {[ "" ] ""} [$bterm getName]]_buffer -net_name [string map {[ "" ] ""} [$bterm getName]]_buffered]
    # Setup repair would take the buffer out again on a failing path.
    set_dont_touch $buffer
  }
}

estimate_parasitics -placement
repair_design_with_scan
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set report $build_dir/reports/place
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report.setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format short > $report.setup_starts.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} > $report.setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report.hold_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 > $report.hold_paths.txt
report_cell_usage -file $report.cells.txt

# worst paths, one line each
foreach {kind delay corner} {setup max slow hold min fast} {
  set handle [open $report.worst_$kind.txt w]
  set rank 1
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack -corner $corner] {
    puts $handle [format "%2d %9.1f %s -> %s" $rank [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr rank
    if {$rank > 10} {
      break
    }
  }
  close $handle
}
check_setup -verbose > $report.check_setup.txt

set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps at slow" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "place: hold WNS %.1f ps, TNS %.1f ps at fast" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts [format "place: %d cells, %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "place: SLVT %.1f%% of cells" [expr {100.0 * $slvt_cells / $cells}]]

save_stage 8_place
write_def $build_dir/8_place.def

# A trial global route of a copy, for the crowded places
check_routability -allow_congestion -report_file $report.congestion.txt
