# Clock trees, macro clock pins on the register tree, repair after the tree

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/8_place.odb

set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked
# well before the flops. Each macro's clock gate is taken off the clock
# net here and hung on a leaf net of the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "cts: [$inst getName]/clk is not driven by a clock gate"
  }
  set iterm [$gate findITerm CLK]
  lappend macro_clock_pins [list $iterm $pin]
  $iterm disconnect
  $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
}

# Clock wires are estimated on M5, where the tree is routed, and not at
# the platform's 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_tree_skew -no_gate_clones

# Leaf nets: the nets that a tree buffer drives into flop clock pins,
# with no clock gate between them and the port.
proc clock_port {net} {
  set block [ord::get_db_block]
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "" || ![string match {BUF*} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
}

# Leaf nets that feed clock gates arrive a gate's delay ahead of the
# flops. A macro's own gate hangs on the nearest of them, placed beside the
# macro's clock pin, so that the macro sits a gate's delay behind the leaf
# net as the gated flops do, and the 25 fF pin and its wire load nothing else.
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $gate_nets [$net getName]] || [clock_port $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set gate_nets [$net getName] [list $net $x $y]
    }
  }
}
puts "cts: [dict size $gate_nets] leaf nets of clk feed clock gates"

foreach item $macro_clock_pins {
  lassign $item iterm pin
  set gate [$iterm getInst]
  set macro [$pin getInst]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  set gate_height [[$gate getMaster] getHeight]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2 && [$box yMax] > [[$block getCoreArea] yMax] - [dbu 1]} {
    set y [expr {[$box yMin] - [dbu [expr {$macro_halo + 0.5}]] - $gate_height}]
  } else {
    set y [expr {[$box yMax] + [dbu [expr {$macro_halo + 0.5}]]}]
  }
  set x $pin_x
  set best ""
  set best_distance 0
  dict for {name entry} $gate_nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm connect [lindex [dict get $gate_nets $best] 0]
  [$pin getNet] setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/clk through %s on %s, driver %.1f um from the gate" [$macro getName] \
    [$gate getName] $best [microns $best_distance]]
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build_dir/reports/cts.skew_slow.txt
report_clock_skew -hold -corner fast > $build_dir/reports/cts.skew_fast.txt

# repair
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_hold cts -hold_margin $hold_margin
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_figures cts

save_stage 9_cts
