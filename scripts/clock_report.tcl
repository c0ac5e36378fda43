# Clock insertion, skew, clock gates and hold-buffer share of a laid-out block

# CLOCK_DB set: measure it into CLOCK_FIGURES and the gate table
# CLOCK_GATES, then judge. Unset: judge a saved CLOCK_FIGURES alone.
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {[info exists ::env(CLOCK_DB)]} {
  set thread_count [ord::thread_count]
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
  source $flow_dir/setup.tcl
  set_thread_count $thread_count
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
  # whether a clock gate stands on the way, and how many cells
  proc clock_source {net} {
    set gated 0
    set depth 0
    while {$net ne "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list [[lindex $bterms 0] getName] $gated $depth]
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
      incr depth
    }
    return [list "" $gated $depth]
  }

  # Sinks of each clock, sorted into flops behind a clock gate, free
  # flops and macros
  set groups {}
  set sink_pin {}
  set sink_depth {}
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
    lassign [clock_source [$iterm getNet]] clock gated depth
    if {![$master isBlock]} {
      set group [expr {$gated ? "gated" : "free"}]
    }
    if {$clock ni {clk mgmt_clk}} {
      fail "[$inst getName] is clocked from '$clock', not clk or mgmt_clk"
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict lappend groups "$clock $group" [list [$inst getName] $pin]
    dict set sink_pin [$inst getName] $pin
    dict set sink_depth [$inst getName] $depth
  }

  # Every sink's arrival is kept for the gate table, and written out where
  # CLOCK_SINKS names a file.
  set arrivals {}
  set sink_lines {}
  set handle [open $figures_file w]
  puts $handle "# clock figures in ps, written by scripts/clock_report.tcl from $::env(CLOCK_DB) ($parasitics parasitics)"
  puts $handle "# Each sink's nominal arrival is the midpoint of its early and late arrival"
  puts $handle "# with OCV. A row gives the range of the nominal arrivals, the latest late"
  puts $handle "# arrival of any sink beside it, and the skew as the spread of the nominal"
  puts $handle "# arrivals, as sign-off takes it."
  puts $handle "# clock group corner sinks nominal_min nominal_max latest_late skew"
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
        foreach sink [dict get $groups "$clock $group"] {
          lassign $sink name pin
          set times [arrival $pin $corner]
          if {$times eq ""} {
            fail "no clock arrival at [get_full_name $pin] at $corner"
          }
          dict set arrivals "$name $corner" $times
          lappend sink_lines "$name $clock $group $corner [format {%.2f %.2f} {*}$times]"
          lassign $times middle late
          lappend middles $middle
          lappend lates $late
        }
        set low [tcl::mathfunc::min {*}$middles]
        set high [tcl::mathfunc::max {*}$middles]
        puts $handle [format "%s %s %s %d %.1f %.1f %.1f %.1f" $clock $group $corner [llength $middles] \
          $low $high [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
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
        puts $handle [format "%s %s %s %d %.1f %.1f %.1f %.1f" $clock $group $corner [llength $middles] \
          $low $high [tcl::mathfunc::max {*}$lates] [expr {$high - $low}]]
      }
    }
  }

  if {[info exists ::env(CLOCK_SINKS)]} {
    set sinks_handle [open $::env(CLOCK_SINKS) w]
    puts $sinks_handle "# clock arrival of each sink in ps, middle and late, written by scripts/clock_report.tcl from $::env(CLOCK_DB)"
    puts $sinks_handle "# sink clock group corner middle late"
    puts $sinks_handle [join $sink_lines \n]
    close $sinks_handle
  }

  # Wire capacitance of a net at SS, its loads' pins, and the pins of the
  # loads that are no buffers, in fF
  proc net_load {net} {
    with_output_to_variable text [list report_net -scene slow -digits 3 [get_full_name $net]]
    set wire 0.0
    set pins 0.0
    set sinks 0.0
    regexp {Wire capacitance: ([-0-9.]+)} $text -> wire
    foreach line [split $text \n] {
      if {[regexp {^\s*\S+ input \((\S+)\) (?:[-0-9.]+-)?([-0-9.]+)} $line -> load_cell capacitance]} {
        set pins [expr {$pins + $capacitance}]
        if {![regexp {^(BUF|HB|INV|CKINV)} $load_cell]} {
          set sinks [expr {$sinks + $capacitance}]
        }
      }
    }
    return [list $wire $pins $sinks]
  }

  proc rows_of {rows key value} {
    lmap row $rows {
      if {[dict get $row $key] ne $value} {
        continue
      }
      set row
    }
  }

  # The rising CLK to GCLK table of a clock gate (cell_rise or
  # rise_transition) from the kit's sequential Liberty of that corner
  set liberty_text {}
  proc gate_table {cell tag kind} {
    global lib_dir liberty_text
    if {![regexp {_(L|R|SL)$} $cell -> flavor]} {
      fail "no threshold voltage in the cell name $cell"
    }
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_*.lib]
    if {[llength $files] != 1} {
      fail "no single sequential Liberty for ${flavor}VT at $tag in $lib_dir"
    }
    set file [lindex $files 0]
    if {![dict exists $liberty_text $file]} {
      set liberty_handle [open $file]
      dict set liberty_text $file [read $liberty_handle]
      close $liberty_handle
    }
    set text [dict get $liberty_text $file]
    set start [string first "cell ($cell)" $text]
    set pin [string first "pin (GCLK)" $text $start]
    set table [string first "$kind (" $text $pin]
    set next_cell [string first "  cell (" $text [expr {$start + 1}]]
    if {$start < 0 || $pin < 0 || $table < 0 || ($next_cell >= 0 && $table > $next_cell)} {
      fail "no $kind table for $cell/GCLK in $file"
    }
    if {![regexp -start $table {index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)} \
          $text -> slews loads values]} {
      fail "unread $kind table for $cell/GCLK in $file"
    }
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
      lappend rows [split [string map {" " ""} $row] ,]
    }
    return [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $loads] ,] $rows]
  }

  # Bilinear in input slew and load, extended along the outer segments
  # beyond the table's range, as the timer does
  proc segment {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last} {incr index} {
      if {$value < [lindex $axis [expr {$index + 1}]]} {
        break
      }
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($value - $low) / double($high - $low)}]]
  }

  proc table_value {table slew load} {
    lassign $table slews loads rows
    lassign [segment $slews $slew] row fraction_slew
    lassign [segment $loads $load] column fraction_load
    set next_row [expr {$row + 1}]
    set next_column [expr {$column + 1}]
    set low [expr {[lindex $rows $row $column] + $fraction_load * \
      ([lindex $rows $row $next_column] - [lindex $rows $row $column])}]
    set high [expr {[lindex $rows $next_row $column] + $fraction_load * \
      ([lindex $rows $next_row $next_column] - [lindex $rows $next_row $column])}]
    return [expr {$low + $fraction_slew * ($high - $low)}]
  }

  # Clock gates: the flops below each one, through how many buffers
  set gate_rows {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    set name [$inst getName]
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock
    set flops {}
    set macros {}
    set levels {}
    set buffers 0
    set nested 0
    set nets [list [get_nets -of_objects [get_pins $name/GCLK]]]
    set todo [list $output_net 0]
    while {[llength $todo] > 0} {
      set todo [lassign $todo net level]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $load_master]} {
          set next [[$load findITerm Y] getNet]
          if {$next ne "NULL"} {
            incr buffers
            lappend todo $next [expr {$level + 1}]
            lappend nets [get_nets -of_objects [get_pins [$load getName]/Y]]
          }
        } elseif {[string match ICG* $load_master]} {
          incr nested
        } elseif {[dict exists $sink_pin [$load getName]]} {
          if {[[$load getMaster] isBlock]} {
            lappend macros [$load getName]
          } else {
            lappend flops [$load getName]
          }
          lappend levels $level
        }
      }
    }
    if {[llength $flops] + [llength $macros] == 0} {
      fail "clock gate $name clocks no flop and no macro"
    }
    if {[llength $flops] > 0 && [llength $macros] > 0} {
      fail "clock gate $name clocks flops and a macro"
    }
    if {$nested > 0} {
      fail "clock gate $name drives $nested further clock gates"
    }

    # loads and slews at SS
    lassign [net_load [lindex $nets 0]] output_wire output_pins
    set wire 0.0
    set flop_pins 0.0
    foreach net $nets {
      lassign [net_load $net] net_wire net_pins net_sinks
      set wire [expr {$wire + $net_wire}]
      set flop_pins [expr {$flop_pins + $net_sinks}]
    }
    set middles {}
    set lates {}
    set xs {}
    set ys {}
    foreach flop [concat $flops $macros] {
      lassign [dict get $arrivals "$flop slow"] middle late
      lappend middles $middle
      lappend lates $late
      set box [[$block findInst $flop] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set input_pin [get_pins $name/CLK]
    set output_pin [get_pins $name/GCLK]
    set input_slew [get_property $input_pin slew_max_rise]
    set output_slew [get_property $output_pin slew_max_rise]
    lassign [arrival $input_pin slow] input_middle input_late
    set output_late [lindex [arrival $output_pin slow] 1]
    set direct [llength [lsearch -all -exact $levels 0]]
    regexp {^(ICGx[0-9p]+(?:DC)?)_} $master -> cell
    regexp {_(L|R|SL)$} $master -> flavor

    # The gate as the leaf driver: its own flops' pins and the wire that
    # reaches them now, on an ICGx4 of the same threshold voltage and on
    # its present cell. Wire resistance is left out, so the slew at the
    # far flops is optimistic. The typical slew is looked up at the SS
    # input slew, which overstates it a little.
    set direct_load [expr {$flop_pins + $wire}]
    set x4 ICGx4_ASAP7_75t_$flavor
    set x4_delay [table_value [gate_table $x4 SS cell_rise] $input_slew $direct_load]
    set x4_slew [table_value [gate_table $x4 SS rise_transition] $input_slew $direct_load]
    set x4_slew_typical [table_value [gate_table $x4 TT rise_transition] $input_slew $direct_load]
    set own_delay [table_value [gate_table $master SS cell_rise] $input_slew $direct_load]
    set own_slew [table_value [gate_table $master SS rise_transition] $input_slew $direct_load]
    set own_slew_typical [table_value [gate_table $master TT rise_transition] $input_slew $direct_load]

    lappend gate_rows [dict create name $name clock $clock master $master cell $cell \
      flops [llength $flops] macros [llength $macros] direct $direct \
      buffered [expr {[llength $flops] + [llength $macros] - $direct}] \
      levels [tcl::mathfunc::max {*}$levels] buffers $buffers \
      load [expr {$output_pins + $output_wire}] slew $output_slew \
      delay [expr {$output_late - $input_late}] input_late $input_late input_middle $input_middle \
      min_insertion [tcl::mathfunc::min {*}$middles] max_insertion [tcl::mathfunc::max {*}$lates] \
      spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
      span $span \
      direct_load $direct_load x4_delay $x4_delay x4_slew $x4_slew x4_slew_typical $x4_slew_typical \
      own_delay $own_delay own_slew $own_slew own_slew_typical $own_slew_typical]
  }

  # gate table, largest gates first
  set gate_rows [lmap pair [lsort -integer -decreasing -index 0 \
    [lmap row $gate_rows {list [dict get $row flops] $row}]] {lindex $pair 1}]
  set gates_file $::env(CLOCK_GATES)
  set gate_handle [open $gates_file w]
  puts $gate_handle "# clock gates of $::env(CLOCK_DB) at SS ($parasitics parasitics), written by scripts/clock_report.tcl"
  puts $gate_handle "# load and slew at the gate output; insertion and spread over its flops (ps, fF, um)"
  puts $gate_handle "# dir_fF onwards: the gate as the leaf driver of its flops over the present wire, from the kit's tables"
  puts $gate_handle "# (x4: ICGx4 of the same threshold voltage, own: the present cell, tt: slew at TT)"
  puts $gate_handle [format "%-6s %-24s %5s %6s %6s %3s %4s %7s %6s %6s %7s %7s %6s %6s %7s %7s %7s %7s %7s %7s %s" \
    clock master flops direct behind lvl bufs load_fF slew delay ins_min ins_max spread span_um \
    dir_fF x4_dly x4_slew x4_tt own_dly own_tt gate]
  foreach row $gate_rows {
    puts $gate_handle [format "%-6s %-24s %5d %6d %6d %3d %4d %7.2f %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %7.2f %7.1f %7.1f %7.1f %7.1f %7.1f %s" \
      {*}[lmap key {clock master flops direct buffered levels buffers load slew delay min_insertion max_insertion
        spread span direct_load x4_delay x4_slew x4_slew_typical own_delay own_slew_typical name} {dict get $row $key}]]
  }
  close $gate_handle

  # Gate summary: by cell, by flop count, flops behind buffers, depth of
  # gated and free leaves, and the gates as leaf drivers
  puts $handle "# clock gates at SS, one line each in [file tail $gates_file]"
  puts $handle "# gate_cell clock cell gates flops direct behind_buffers max_levels max_flops max_load_ff max_slew"
  foreach clock {clk mgmt_clk} {
    set rows [rows_of $gate_rows clock $clock]
    if {[llength $rows] == 0} {
      continue
    }
    set cells [lsort -unique [lmap row $rows {dict get $row cell}]]
    foreach cell $cells {
      set members [rows_of $rows cell $cell]
      puts $handle [format "gate_cell %s %s %d %d %d %d %d %d %.2f %.1f" $clock $cell [llength $members] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row flops}]] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row direct}]] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row buffered}]] \
        [tcl::mathfunc::max {*}[lmap row $members {dict get $row levels}]] \
        [tcl::mathfunc::max {*}[lmap row $members {dict get $row flops}]] \
        [tcl::mathfunc::max {*}[lmap row $members {dict get $row load}]] \
        [tcl::mathfunc::max {*}[lmap row $members {dict get $row slew}]]]
    }
  }

  puts $handle "# gate_flops clock min_flops max_flops gates flops behind_buffers"
  set bins {1 8 9 16 17 24 25 32 33 48 49 64 65 128 129 100000}
  foreach clock {clk mgmt_clk} {
    set rows [rows_of $gate_rows clock $clock]
    foreach {low high} $bins {
      set members [lmap row $rows {
        if {[dict get $row flops] < $low || [dict get $row flops] > $high} {
          continue
        }
        set row
      }]
      if {[llength $members] == 0} {
        continue
      }
      puts $handle [format "gate_flops %s %d %d %d %d %d" $clock $low $high [llength $members] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row flops}]] \
        [tcl::mathop::+ {*}[lmap row $members {dict get $row buffered}]]]
    }
  }

  puts $handle "# gate_share clock gates gated_flops direct behind_buffers behind_pct max_levels worst_spread mean_spread"
  foreach clock {clk mgmt_clk} {
    set rows [rows_of $gate_rows clock $clock]
    if {[llength $rows] == 0} {
      continue
    }
    set flops [tcl::mathop::+ {*}[lmap row $rows {dict get $row flops}]]
    set buffered [tcl::mathop::+ {*}[lmap row $rows {dict get $row buffered}]]
    set spreads [lmap row $rows {dict get $row spread}]
    puts $handle [format "gate_share %s %d %d %d %d %.1f %d %.1f %.1f" $clock [llength $rows] $flops \
      [expr {$flops - $buffered}] $buffered [expr {100.0 * $buffered / $flops}] \
      [tcl::mathfunc::max {*}[lmap row $rows {dict get $row levels}]] \
      [tcl::mathfunc::max {*}$spreads] [mean $spreads]]
  }

  # Depth counts the buffers and gates between the clock port and the
  # flop, the gate included.
  puts $handle "# leaf_depth clock group cells flops mean_insertion_slow"
  foreach clock {clk mgmt_clk} {
    foreach group {free gated} {
      if {![dict exists $groups "$clock $group"]} {
        continue
      }
      set by_depth {}
      foreach sink [dict get $groups "$clock $group"] {
        set name [lindex $sink 0]
        dict lappend by_depth [dict get $sink_depth $name] [lindex [dict get $arrivals "$name slow"] 0]
      }
      foreach depth [lsort -integer [dict keys $by_depth]] {
        set middles [dict get $by_depth $depth]
        puts $handle [format "leaf_depth %s %s %d %d %.1f" $clock $group $depth [llength $middles] [mean $middles]]
      }
    }
  }

  # Gates as leaf drivers, on the present tree above them: each gate's
  # flops arrive at its input's arrival plus the table delay, and are
  # set against the present free flops and macros.
  puts $handle "# gate_direct clock cell gates over_slew_limit max_load_ff max_slew_slow max_slew_typical min_insertion max_insertion skew"
  foreach clock {clk mgmt_clk} {
    set rows [rows_of $gate_rows clock $clock]
    if {[llength $rows] == 0} {
      continue
    }
    set others {}
    foreach group {free macro} {
      if {[dict exists $groups "$clock $group"]} {
        foreach sink [dict get $groups "$clock $group"] {
          lappend others [lindex [dict get $arrivals "[lindex $sink 0] slow"] 0]
        }
      }
    }
    foreach {choice delay_key slew_key typical_key} {ICGx4 x4_delay x4_slew x4_slew_typical
        present own_delay own_slew own_slew_typical} {
      set over 0
      set middles {}
      foreach row $rows {
        if {[dict get $row $typical_key] > $clock_slew_limit} {
          incr over
        }
        lappend middles [expr {[dict get $row input_middle] + [dict get $row $delay_key]}]
      }
      set all [concat $middles $others]
      puts $handle [format "gate_direct %s %s %d %d %.2f %.1f %.1f %.1f %.1f %.1f" $clock $choice \
        [llength $rows] $over [tcl::mathfunc::max {*}[lmap row $rows {dict get $row direct_load}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {dict get $row $slew_key}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {dict get $row $typical_key}]] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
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

  # Hold buffers: the cells that each stage's hold repair listed beside
  # the database, where they still stand, over the standard-cell area
  set hold_dir [file dirname [file normalize $::env(CLOCK_DB)]]
  set listed {}
  foreach list_file [glob -nocomplain $hold_dir/hold_cells_*.txt] {
    set list_handle [open $list_file]
    foreach line [split [read $list_handle] \n] {
      if {$line ne "" && ![string match #* $line]} {
        dict set listed $line 1
      }
    }
    close $list_handle
  }
  if {[dict size $listed] == 0} {
    fail "no list of hold cells in $hold_dir"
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
set gated_sinks [dict create]
set gate_flops [dict create]
set broken {}
set number {[-0-9.]+}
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
  if {[regexp "^gate_share (\\S+) \\d+ (\\d+) \\d+ \\d+ $number \\d+ $number $number\$" $line -> clock flops]} {
    dict set gate_flops $clock $flops
    continue
  }
  if {[regexp "^gate_cell \\S+ ICG\\S+ \\d+ \\d+ \\d+ \\d+ \\d+ \\d+ $number $number\$" $line] ||
      [regexp {^gate_flops \S+ \d+ \d+ \d+ \d+ \d+$} $line] ||
      [regexp "^leaf_depth \\S+ (free|gated) \\d+ \\d+ $number\$" $line] ||
      [regexp "^gate_direct \\S+ (ICGx4|present) \\d+ \\d+( $number){6}\$" $line]} {
    continue
  }
  if {![regexp {^(\S+) (free|gated|macro|flop|all) (slow|fast) (\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line \
        -> clock group corner sinks low high late skew]} {
    fail "unread line '$line' in $figures_file"
  }
  incr judged
  if {$group eq "gated" && $corner eq "slow"} {
    dict set gated_sinks $clock $sinks
  }
  if {$late > $clock_insertion_limit} {
    lappend broken "$clock $group at $corner: insertion $late ps over $clock_insertion_limit ps"
  }
  if {$group in {flop macro all} && $skew > $clock_skew_limit} {
    lappend broken "$clock [expr {$group eq "all" ? "" : "$group "}]at $corner: skew $skew ps over $clock_skew_limit ps"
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
dict for {clock sinks} $gated_sinks {
  if {![dict exists $gate_flops $clock]} {
    fail "no clock-gate figures for $clock in $figures_file"
  }
  if {[dict get $gate_flops $clock] != $sinks} {
    fail "the clock gates of $clock clock [dict get $gate_flops $clock] flops, not the $sinks gated flops"
  }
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
