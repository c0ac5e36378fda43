# Outline, rows, tracks and routing layers

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(FLOW_NETLIST)

set db [ord::get_db]
set block [ord::get_db_block]

# Flops are counted at the size of their scan twin, which replaces them
# before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The die is aspect_ratio times as wide as tall, and the core sits
# core_margin inside it. Solving (a d - 2m)(d - 2m) = area for the die
# height d, then rounding up to an even number of rows, keeps the die width
# on the site grid.
foreach lib [$db getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set die_estimate [expr {(($a + 1) * $m + sqrt(pow(($a + 1) * $m, 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set sized_rows [expr {2 * int(ceil($die_estimate / $row_height / 2))}]
puts [format "outline: the netlist's area sizes the die at %d rows, the frozen outline has %d" $sized_rows $frozen_die_rows]
set die_rows $frozen_die_rows
set die_height [expr {$die_rows * $row_height}]
set die_width [expr {$site_width * round($a * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $m}]
set core_height [expr {$die_height - 2 * $m}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2, utilization %.2f%%" \
  $cell_area $flop_count $macro_area [expr {100 * $utilization}]]

initialize_floorplan -site $row_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "scan_flops %d" $flop_count]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $report

save_stage 1_floorplan
