# Spare groups for metal-only changes, placed and fixed before global placement

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/5_scan.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set scan_enable [[$block findBTerm scan_en] getNet]

# Cells of a group, flops with their hold inverters on the first row
set flop_cells {}
foreach k {0 1} {
  lappend flop_cells [list flop_$k $spare_flop] [list hold_$k $spare_hold]
}
set other_cells {}
foreach {kind master tie} $spare_logic {
  foreach k {0 1} {
    lappend other_cells [list ${kind}_$k $master]
  }
}
lappend other_cells [list tiehi $spare_tie_high] [list tielo $spare_tie_low]

proc cell_width {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}

set row_cells {}
set row_widths {}
for {set r 0} {$r < $spare_rows} {incr r} {
  lappend row_cells {}
  lappend row_widths 0
}
foreach cell $flop_cells {
  lset row_cells 0 [concat [lindex $row_cells 0] [list $cell]]
  lset row_widths 0 [expr {[lindex $row_widths 0] + [cell_width [lindex $cell 1]]}]
}
foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[cell_width [lindex $a 1]] - [cell_width [lindex $b 1]]}}}} $other_cells] {
  set shortest 0
  for {set r 1} {$r < $spare_rows} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
      set shortest $r
    }
  }
  lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [cell_width [lindex $cell 1]]}]
}
puts "spares: group rows [lmap width $row_widths {format %.3f [microns $width]}] um"

# Rows by height, and what already stands in them (taps)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Channel mouths stay clear: the part of each channel blockage beyond the
# macros that flank it. The rows inside the south channels stay open.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set mouths {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0} {
    continue
  }
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
  set flank_low $uy
  set flank_high $ly
  foreach macro $macro_boxes {
    lassign $macro mlx mly mux muy
    if {(abs($mux - $lx) <= [dbu 1] || abs($mlx - $ux) <= [dbu 1]) && $mly < $uy && $muy > $ly} {
      set flank_low [expr {min($flank_low, $mly)}]
      set flank_high [expr {max($flank_high, $muy)}]
    }
  }
  if {$flank_low >= $flank_high} {
    lappend mouths [list $lx $ly $ux $uy]
    continue
  }
  if {$flank_low - $ly >= $row_height} {
    lappend mouths [list $lx $ly $ux $flank_low]
  }
  if {$uy - $flank_high >= $row_height} {
    lappend mouths [list $lx $flank_high $ux $uy]
  }
}
puts "spares: [llength $mouths] channel mouths kept clear"

proc in_mouth {lx ly ux uy} {
  foreach mouth $::mouths {
    lassign $mouth mlx mly mux muy
    if {$lx < $mux && $mlx < $ux && $ly < $muy && $mly < $uy} {
      return 1
    }
  }
  return 0
}

# Cells of one group row from x on, stepping over what stands in the row.
# Returns the cells' x positions, or nothing if the row segment ends first.
proc lay_row {y x cells} {
  global rows_at taken site_width
  set segment ""
  foreach candidate [dict get $rows_at $y] {
    lassign $candidate lo hi
    if {$x >= $lo && $x < $hi} {
      set segment $candidate
    }
  }
  if {$segment eq ""} {
    return {}
  }
  lassign $segment lo hi
  set x [expr {$lo + $site_width * int(ceil(double($x - $lo) / $site_width))}]
  set occupied [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set placed {}
  foreach cell $cells {
    set width [cell_width [lindex $cell 1]]
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $occupied {
        lassign $interval a b
        if {$x < $b && $a < $x + $width} {
          set x [expr {$lo + $site_width * int(ceil(double($b - $lo) / $site_width))}]
          set moved 1
        }
      }
    }
    if {$x + $width > $hi || [in_mouth $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
      return {}
    }
    lappend placed $x
    set x [expr {$x + $width}]
  }
  return $placed
}

# Nearest legal spot to a point: base rows by distance, then starts along x
proc find_spot {tx ty limit} {
  global row_ys row_cells row_widths row_height spare_rows site_width
  set widest [tcl::mathfunc::max {*}$row_widths]
  set candidates {}
  foreach y $row_ys {
    set centre [expr {$y + $spare_rows * $row_height / 2}]
    if {abs($centre - $ty) <= $limit} {
      lappend candidates [list [expr {abs($centre - $ty)}] $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set base [lindex $candidate 1]
    set index [lsearch -exact -integer $row_ys $base]
    if {$index + $spare_rows > [llength $row_ys]
        || [lindex $row_ys [expr {$index + $spare_rows - 1}]] != $base + ($spare_rows - 1) * $row_height} {
      continue
    }
    for {set step 0} {$step * $site_width <= $limit} {incr step} {
      foreach sign {1 -1} {
        set start [expr {$tx - $widest / 2 + $sign * $step * $site_width}]
        set spot {}
        for {set r 0} {$r < $spare_rows} {incr r} {
          set xs [lay_row [expr {$base + $r * $row_height}] $start [lindex $row_cells $r]]
          if {[llength $xs] == 0} {
            break
          }
          lappend spot $xs
        }
        if {[llength $spot] == $spare_rows} {
          return [list $base $spot]
        }
      }
    }
  }
  return {}
}

# The register port's management strip: west of the north macro row, at its height
set strip_ux [$core xMax]
set strip_ly [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set strip_ux [expr {min($strip_ux, [$box xMin] - [dbu $macro_halo])}]
    set strip_ly [expr {min($strip_ly, [$box yMin] - [dbu $macro_halo])}]
  }
}

# One group: cells made, placed, fixed, tied and clocked. Cell centres
# are kept in buckets of the reach for the reach search.
set groups {}
set spare_centres {}
set bucket_size [dbu $spare_reach]
proc bucket {x y} {
  return "[expr {$x / $::bucket_size}],[expr {$y / $::bucket_size}]"
}
proc make_group {spot} {
  global block db groups spare_centres row_cells row_height spare_rows spare_logic
  global vdd vss scan_enable rows_at taken strip_ux strip_ly core
  lassign $spot base xs
  set group [format g%02d [dict size $groups]]
  set insts {}
  for {set r 0} {$r < $spare_rows} {incr r} {
    set y [expr {$base + $r * $row_height}]
    set orient ""
    foreach segment [dict get $rows_at $y] {
      lassign $segment lo hi row_orient
      if {[lindex $xs $r 0] >= $lo && [lindex $xs $r 0] < $hi} {
        set orient $row_orient
      }
    }
    foreach cell [lindex $row_cells $r] x [lindex $xs $r] {
      lassign $cell name master
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      dict set insts $name $inst
      set box [$inst getBBox]
      dict lappend taken $y [list [$box xMin] [$box xMax]]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {$y + $row_height / 2}]
      dict lappend spare_centres [bucket $cx $cy] [list $cx $cy]
    }
  }

  # ties
  foreach tie {tiehi tielo} pin {H L} {
    set net [odb::dbNet_create $block spare_${group}_[dict get {tiehi high tielo low} $tie]]
    [[dict get $insts $tie] findITerm $pin] connect $net
    dict set tie_net $tie $net
  }
  foreach {kind master tie} $spare_logic {
    foreach k {0 1} {
      set inst [dict get $insts ${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $tie_net [expr {$tie eq "high" ? "tiehi" : "tielo"}]]
        }
      }
      $inst setDoNotTouch 1
    }
  }
  foreach name {tiehi tielo} {
    [dict get $insts $name] setDoNotTouch 1
    [dict get $tie_net $name] setDoNotTouch 1
  }

  # Flops hold through their own inverter; in the management strip the first one takes mgmt_clk
  set flop [dict get $insts flop_0]
  set box [$flop getBBox]
  set in_strip [expr {[$box xMax] <= $strip_ux && [$box yMin] >= $strip_ly}]
  set clocks {}
  foreach k {0 1} {
    set flop [dict get $insts flop_$k]
    set hold [dict get $insts hold_$k]
    set clock [expr {$k == 0 && $in_strip ? "mgmt_clk" : "clk"}]
    set output [odb::dbNet_create $block spare_${group}_flop_${k}_q]
    set input [odb::dbNet_create $block spare_${group}_flop_${k}_d]
    [$flop findITerm QN] connect $output
    [$hold findITerm A] connect $output
    [$hold findITerm Y] connect $input
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect $input
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    $hold setDoNotTouch 1
    lappend clocks $clock
  }
  dict set groups $group [list $insts $clocks]
}

# Groups at the grid nodes
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set lines [expr {max(1, round($core_height / $spare_pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lines}]
set skipped 0
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set tx [expr {[$core xMin] + [dbu [expr {($i + 0.5) * $pitch_x}]]}]
    set ty [expr {[$core yMin] + [dbu [expr {($j + 0.5) * $pitch_y}]]}]
    set spot [find_spot $tx $ty [dbu $spare_shift_limit]]
    if {[llength $spot] == 0} {
      incr skipped
      continue
    }
    make_group $spot
  }
}
puts [format "spares: %d groups on a %d by %d grid of %.2f by %.2f um, %d nodes without rows near them" \
  [dict size $groups] $columns $lines $pitch_x $pitch_y $skipped]

# Reach: row points, every other row and every micron, against the nearest
# spare cell. The margin covers the sampling steps.
set radius [dbu [expr {$spare_reach - 0.8}]]
set points {}
foreach y [lsort -integer [dict keys $rows_at]] {
  if {([lsearch -exact -integer $row_ys $y] % 2) != 0} {
    continue
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment lo hi
    for {set x [expr {$lo + [dbu 0.5]}]} {$x < $hi} {incr x [dbu 1.0]} {
      lappend points [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

proc uncovered {points} {
  global spare_centres radius
  set open {}
  foreach point $points {
    lassign $point x y
    set bx [expr {$x / $::bucket_size}]
    set by [expr {$y / $::bucket_size}]
    set covered 0
    foreach key [list $bx,$by [expr {$bx - 1}],$by [expr {$bx + 1}],$by $bx,[expr {$by - 1}] $bx,[expr {$by + 1}] \
        [expr {$bx - 1}],[expr {$by - 1}] [expr {$bx + 1}],[expr {$by - 1}] [expr {$bx - 1}],[expr {$by + 1}] \
        [expr {$bx + 1}],[expr {$by + 1}]] {
      if {![dict exists $spare_centres $key]} {
        continue
      }
      foreach centre [dict get $spare_centres $key] {
        lassign $centre cx cy
        if {hypot($cx - $x, $cy - $y) <= $radius} {
          set covered 1
          break
        }
      }
      if {$covered} {
        break
      }
    }
    if {!$covered} {
      lappend open $point
    }
  }
  return $open
}

# More groups where the grid leaves rows out of reach, each where it
# covers the most open points
set open [uncovered $points]
puts "spares: [llength $points] row points, [llength $open] out of reach of the grid's groups"
set added 0
set unreachable {}
while {[llength $open] > 0} {
  set best ""
  set best_count -1
  set every [expr {max(1, [llength $open] / 300)}]
  set candidates {}
  for {set k 0} {$k < [llength $open]} {incr k $every} {
    lappend candidates [lindex $open $k]
  }
  foreach point $candidates {
    lassign $point x y
    set count 0
    foreach other $open {
      lassign $other ox oy
      if {hypot($ox - $x, $oy - $y) <= $radius / 2} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }
  set spot [find_spot {*}$best [dbu $spare_shift_limit]]
  if {[llength $spot] == 0} {
    set spot [find_spot {*}$best [expr {$radius / 2}]]
  }
  if {[llength $spot] == 0} {
    lappend unreachable $best
    set open [lsearch -all -inline -not -exact $open $best]
    continue
  }
  make_group $spot
  incr added
  set open [uncovered $open]
}
puts "spares: $added groups added for reach"
foreach point $unreachable {
  puts [format "WARNING: no spare group can reach the row point at (%.2f, %.2f)" \
    [microns [lindex $point 0]] [microns [lindex $point 1]]]
}

# Spare list: name, cell, place, group and clock
set handle [open $build_dir/spares.txt w]
puts $handle "# name cell x_um y_um group clock"
puts $handle "# generated by the flow's spare stage (flow/spares.tcl)"
set area 0
set cells 0
set management 0
dict for {group entry} $groups {
  lassign $entry insts clocks
  dict for {name inst} $insts {
    incr cells
    set clock -
    if {[regexp {^flop_(\d)$} $name -> k]} {
      set clock [lindex $clocks $k]
    }
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] $group $clock]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[lindex $clocks 0] eq "mgmt_clk"} {
    incr management
  }
}
close $handle
puts [format "spares: %d groups, %d of them in the management strip, %d cells, %.1f um2" \
  [dict size $groups] $management $cells $area]

save_stage 5_spares
