# Clock insertion, skew and hold-buffer share of a laid-out block

# CLOCK_DB set: measure it into CLOCK_FIGURES, then judge. Unset: judge a
# saved CLOCK_FIGURES alone.
set figures_file $::env(CLOCK_FIGURES)
source $::env(CLOCK_LIMITS)

proc fail {message} {
  puts "clock report: FAIL: $message"
  exit 1
}

# Arrival of a rising edge at a clock pin, midway between early and late,
# and the late one, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list [expr {($early + $late) / 2.0}] $late]
    }
  }
  return {}
}

if {[info exists ::env(CLOCK_DB)]} {
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
  source $flow_dir/setup.tcl
  set ::clock_tree_built 1
  load_stage $::env(CLOCK_DB)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # Extracted parasitics once the block is routed, else estimates
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    source $flow_dir/routed.tcl
    extract_for_timing clock_report
    set parasitics extracted
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics estimated
  }

  # The port that a clock net comes from, through buffers and gates,
  # and whether a clock gate stands on the way
  proc clock_source {net} {
    set gated 0
    while {$net ne "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list [[lindex $bterms 0] getName] $gated]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    return [list "" $gated]
  }

  # Sinks of each clock, sorted into flops behind a clock gate, free
  # flops and macros
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
      set group macro
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        continue
      }
    } else {
      continue
    }
    if {[$inst getName] eq "scan_lockup"} {
      continue
    }
    lassign [clock_source [$iterm getNet]] clock gated
    if {![$master isBlock]} {
      set group [expr {$gated ? "gated" : "free"}]
    }
    if {$clock ni {clk mgmt_clk}} {
      fail "[$inst getName] is clocked from '$clock', not clk or mgmt_clk"
    }
    dict lappend groups "$clock $group" [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }

  set handle [open $figures_file w]
  puts $handle "# clock figures in ps, written by scripts/clock_report.tcl from $::env(CLOCK_DB) ($parasitics parasitics)"
  puts $handle "# clock group corner sinks min_insertion max_insertion skew"
  foreach corner {slow fast} {
    foreach clock {clk mgmt_clk} {
      set all {}
      set all_late {}
      set registers {}
      set registers_late {}
      foreach group {free gated macro} {
        if {![dict exists $groups "$clock $group"]} {
          continue
        }
        set middles {}
        set lates {}
        foreach pin [dict get $groups "$clock $group"] {
          set times [arrival $pin $corner]
          if {$times eq ""} {
            fail "no clock arrival at [get_full_name $pin] at $corner"
          }
          lassign $times middle late
          lappend middles $middle
          lappend lates $late
        }
        set low [tcl::mathfunc::min {*}$middles]
        set high [tcl::mathfunc::max {*}$middles]
        puts $handle [format "%s %s %s %d %.1f %.1f %.1f" $clock $group $corner [llength $middles] \
          $low [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
        lappend all {*}$middles
        lappend all_late {*}$lates
        if {$group ne "macro"} {
          lappend registers {*}$middles
          lappend registers_late {*}$lates
        }
      }
      foreach {group middles lates} [list flop $registers $registers_late all $all $all_late] {
        if {[llength $middles] == 0} {
          continue
        }
        set low [tcl::mathfunc::min {*}$middles]
        set high [tcl::mathfunc::max {*}$middles]
        puts $handle [format "%s %s %s %d %.1f %.1f %.1f" $clock $group $corner [llength $middles] \
          $low [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
      }
    }
  }

  # A hold buffer counts for the macros when its chain of hold buffers ends
  # on a macro pin, and for the flops otherwise.
  proc feeds_macro {start listed} {
    set seen [dict create [$start getName] 1]
    set todo [list $start]
    while {[llength $todo] > 0} {
      set todo [lassign $todo inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] getType] eq "BLOCK"} {
            return 1
          }
          set name [$load_inst getName]
          if {[dict exists $listed $name] && ![dict exists $seen $name]} {
            dict set seen $name 1
            lappend todo $load_inst
          }
        }
      }
    }
    return 0
  }

  # Hold buffers: the cells that each stage's hold repair listed, where
  # they still stand, over the standard-cell area
  set listed {}
  foreach list_file [glob -nocomplain $build_dir/hold_cells_*.txt] {
    set list_handle [open $list_file]
    foreach line [split [read $list_handle] \n] {
      if {$line ne "" && ![string match #* $line]} {
        dict set listed $line 1
      }
    }
    close $list_handle
  }
  if {[dict size $listed] == 0} {
    fail "no list of hold cells in $build_dir"
  }
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set kind_area [dict create macro 0.0 flop 0.0]
  set kind_cells [dict create macro 0 flop 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $listed [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
      set kind [expr {[feeds_macro $inst $listed] ? "macro" : "flop"}]
      dict set kind_area $kind [expr {[dict get $kind_area $kind] + $area}]
      dict incr kind_cells $kind
    }
  }
  puts $handle [format "hold_cells %d" $hold_cells]
  puts $handle [format "hold_area_um2 %.1f" $hold_area]
  puts $handle [format "cell_area_um2 %.1f" $cell_area]
  puts $handle [format "hold_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
  foreach kind {macro flop} {
    puts $handle [format "hold_%s_cells %d" $kind [dict get $kind_cells $kind]]
    puts $handle [format "hold_%s_share_pct %.2f" $kind [expr {100 * [dict get $kind_area $kind] / $cell_area}]]
  }
  close $handle
}

# judge
if {![file exists $figures_file]} {
  fail "no figures in $figures_file"
}
set handle [open $figures_file]
set lines [split [read $handle] \n]
close $handle
set judged 0
set share ""
set split [dict create]
set broken {}
foreach line $lines {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp {^hold_share_pct ([0-9.]+)$} $line -> share]} {
    continue
  }
  if {[regexp {^(hold_(macro|flop))_(cells|share_pct) [0-9.]+$} $line -> kind]} {
    dict set split $kind 1
    continue
  }
  if {[regexp {^(hold_cells|hold_area_um2|cell_area_um2) [0-9.]+$} $line]} {
    continue
  }
  if {![regexp {^(\S+) (free|gated|macro|flop|all) (slow|fast) (\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line \
        -> clock group corner sinks low high skew]} {
    fail "unread line '$line' in $figures_file"
  }
  incr judged
  if {$high > $clock_insertion_limit} {
    lappend broken "$clock $group at $corner: insertion $high ps over $clock_insertion_limit ps"
  }
  if {$group eq "all" && $skew > $clock_skew_limit} {
    lappend broken "$clock at $corner: skew $skew ps over $clock_skew_limit ps"
  }
}
if {$judged == 0} {
  fail "no clock figures in $figures_file"
}
if {$share eq ""} {
  fail "no hold-buffer share in $figures_file"
}
if {[dict size $split] != 2} {
  fail "no hold-buffer share for macro pins and for flops apart in $figures_file"
}
if {$share >= $hold_share_limit} {
  lappend broken "hold buffers take $share% of the cell area, not under $hold_share_limit%"
}
foreach line $lines {
  if {$line ne "" && ![string match #* $line]} {
    puts "clock report: $line"
  }
}
foreach message $broken {
  puts "clock report: FAIL: $message"
}
if {[llength $broken] > 0} {
  exit 1
}
puts "clock report: pass ($judged groups judged, hold buffers $share% of the cell area)"
exit 0
