# Gate on the globally placed design: constraints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/7_stitch.odb

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
foreach query $unmatched_queries {
  lappend failures "constraint query matches nothing: $query"
}

# unconstrained endpoints
set report $build_dir/reports/ci_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
  lappend failures "$count unconstrained endpoints, listed in $report"
}

# macros: placed, fixed, R0 or MY, on the grid, inside the core, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 18} {
  lappend failures "[llength $macros] macros, not 18"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[llength [[$block findNet $net] getBTerms]] == 0} {
    lappend failures "$net has no block pin"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] faults in the globally placed design"
}
puts "ci checks: constraints, endpoints, [llength $macros] macros and supply pins pass"

write_def $build_dir/7_stitch.def
