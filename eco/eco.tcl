# Release 1.1 ECO on the release 1.0 final database: the 48 upper counter
# flops, their three clock gates and the logic of eco/counter_logic.v are
# added, every 1.0 cell stays where it is, and only the touched nets are
# routed again.

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/setup.tcl
source $eco_dir/../flow/routed.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START_DB)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc route_violations {report} {
  set count 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# start state
# Start cells go by name, since a new instance may take the handle of a
# removed filler.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: start database with [dict size $start_status] instances"
report_stage_figures eco_start

# ECO logic netlist
# The netlist of synthesis is plain: port declarations and cells with named
# pins, no assignments.
set handle [open $::env(ECO_LOGIC)]
set text [read $handle]
close $handle
if {[regexp {\massign\M} $text]} {
  error "eco: the logic netlist has assignments, which this script does not take"
}
set logic_ports {}
foreach {- direction width name} [regexp -all -inline {\m(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $text] {
  dict set logic_ports $name [list $direction [expr {$width eq "" ? 1 : $width + 1}]]
}
set logic_cells {}
foreach {- master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend logic_cells [list $name $master $connections]
}
puts "eco: logic netlist with [dict size $logic_ports] ports and [llength $logic_cells] cells"

# Port bits of the logic netlist and the 1.0 nets and pins they meet. An
# input bit names the net it reads, an output bit the pins that it drives,
# which are cut from their 1.0 nets.
set port_net {}
set port_loads {}
set cut_nets {}

proc bind_input {bit net} {
  dict set ::port_net $bit $net
}

proc bind_output {bit args} {
  foreach iterm $args {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::cut_nets [$old getName] $old
      $iterm disconnect
    }
  }
  dict set ::port_loads $bit $args
}

# A signal with a buffer tree is taken from the buffered copy whose driver
# stands nearest the new logic.
proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# The new logic stands in the free stretch of the corridor east of the
# counters, around this point.
set logic_x [dbu 147.0]
set logic_y [dbu 102.0]
set reset_flop [find_inst {u_core_reset_sync.stage2$_DFF_P_}]
set reset_net [nearest_copy [pin_net $reset_flop QN] $logic_x $logic_y]
puts "eco: the reset comes from [$reset_net getName]"
bind_input rst $reset_net

# Register outputs that drive buffer trees are taken from the copy nearest
# the new logic, so that no new branch has to leave the crowded west end.
proc register_output {name} {
  return [nearest_copy [pin_net [find_inst $name] QN] $::logic_x $::logic_y]
}

bind_input finish [pin_net [find_inst u_reg_port.u_rdata_gate.u_icg] ENA]
bind_input we_n [register_output {u_reg_port.we$_DFF_P_}]
for {set bit 0} {$bit < 16} {incr bit} {
  bind_input addr_n\[$bit\] [register_output "u_reg_port.addr\[$bit\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 32} {incr bit} {
  bind_input wdata_n\[$bit\] [register_output "u_reg_port.wdata\[$bit\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  bind_input state_n\[$bit\] [register_output "u_reg_port.state\[$bit\]\$_DFFE_PP_"]
}

# read data bits 0, 8 and 31:16
set rdata_bits {0 8 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
set index 0
foreach bit $rdata_bits {
  set flop [find_inst "u_reg_port.core_rdata\[$bit\]\$_DFF_P_"]
  set d [$flop findITerm D]
  bind_input old_rdata_d\[$index\] [$d getNet]
  bind_output rdata_d\[$index\] $d
  incr index
}

# counters: the 1.0 lower halves, and the new upper halves with their gates
#
# The new gates hang on the leaf net that clocks the three 1.0 counter
# gates and nothing else (clknet_leaf_104_clk: three ICGx6p67DC clock pins,
# about 11 fF at SS). Three more clock pins of that cell (5.7 fF each) about
# doubled the net's load, so its leaf buffer and, through the slower edge,
# the 1.0 gates came 8 to 10 ps later (run 11). ICGx5 has 2.1 fF on its
# clock pin, the least of the kit's gates that synthesis may use (ICGx1 to
# ICGx3 are dont_use), and drives 16 flops with a slew and delay near those
# of the 1.0 gates.
set upper_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set new_cells {}
set new_flops {}
set new_gates {}
for {set counter 0} {$counter < 3} {incr counter} {
  set gate [find_inst "u_reg_port.g_counter\[$counter\].u_gate.u_icg"]
  set ena [$gate findITerm ENA]
  bind_input old_lower_enable\[$counter\] [$ena getNet]
  bind_output lower_enable\[$counter\] $ena

  set upper_gate [odb::dbInst_create $block $upper_gate_master \
    [escaped "u_reg_port.g_counter\[$counter\].u_upper_gate.u_icg"]]
  [$upper_gate findITerm CLK] connect [pin_net $gate CLK]
  [$upper_gate findITerm SE] connect [pin_net $gate SE]
  set upper_clock [odb::dbNet_create $block "eco_upper_clk_$counter"]
  [$upper_gate findITerm GCLK] connect $upper_clock
  bind_output upper_enable\[$counter\] [$upper_gate findITerm ENA]
  lappend new_cells $upper_gate
  lappend new_gates [list $upper_gate $gate]

  for {set bit 0} {$bit < 16} {incr bit} {
    set port_bit [expr {16 * $counter + $bit}]
    set lower [find_inst "u_reg_port.g_counter\[$counter\].value\[$bit\]\$_DFF_P_"]
    bind_input value_n\[$port_bit\] [pin_net $lower QN]
    set d [$lower findITerm D]
    bind_input old_lower_d\[$port_bit\] [$d getNet]
    bind_output lower_d\[$port_bit\] $d

    set upper [odb::dbInst_create $block [$lower getMaster] \
      [escaped "u_reg_port.g_counter\[$counter\].upper\[$bit\]\$_DFF_P_"]]
    [$upper findITerm CLK] connect $upper_clock
    [$upper findITerm SE] connect [pin_net $lower SE]
    set qn [odb::dbNet_create $block "eco_upper_qn_$port_bit"]
    [$upper findITerm QN] connect $qn
    bind_input upper_n\[$port_bit\] $qn
    bind_output upper_d\[$port_bit\] [$upper findITerm D]
    lappend new_cells $upper
    lappend new_flops [list $upper $lower]
  }
}

# every port bit is bound once
dict for {name port} $logic_ports {
  lassign $port direction width
  for {set bit 0} {$bit < $width} {incr bit} {
    set key [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    if {$direction eq "input" && ![dict exists $port_net $key]} {
      error "eco: input $key of the logic netlist is not bound"
    }
    if {$direction eq "output" && ![dict exists $port_loads $key]} {
      error "eco: output $key of the logic netlist is not bound"
    }
  }
}

# logic cells, on nets of their own; an output port's net is new and
# reaches the pins cut above
set logic_net {}
set logic_cells_by_inst {}
proc logic_net_of {name} {
  if {[dict exists $::port_net $name]} {
    return [dict get $::port_net $name]
  }
  if {![dict exists $::logic_net $name]} {
    set net [odb::dbNet_create $::block "eco_[string map {[ _ ] {}} [string trim $name _]]"]
    dict set ::logic_net $name $net
    if {[dict exists $::port_loads $name]} {
      foreach iterm [dict get $::port_loads $name] {
        $iterm connect $net
      }
    }
  }
  return [dict get $::logic_net $name]
}

foreach cell $logic_cells {
  lassign $cell name master connections
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master "eco_logic_[string trim $name _]"]
  dict set logic_cells_by_inst $inst 1
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [logic_net_of $net]
  }
  lappend new_cells $inst
}
dict for {name loads} $port_loads {
  if {![dict exists $logic_net $name]} {
    error "eco: output $name of the logic netlist has no driver"
  }
}
global_connect

# First places: each new cell at the mean of the 1.0 cells that it meets,
# and then of all its neighbours, so that chains of new cells follow.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst} {
        lappend found $owner
      }
    }
  }
  return $found
}

set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      if {[dict exists $start_status [$other getName]] || [dict exists $placed $other]} {
        lassign [center $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] meets no placed cell"
  }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] flops and [llength $new_gates] clock gates among them"

set boxed $new_cells

# The new cells go to the free stretch of the corridor east of the
# counters. Mean places alone spread that logic from the west edge to the counters,
# where the router, to reach it, tore up the header input nets and could
# not put them back. The cells keep the order of their mean places in x
# and in y, spread evenly over the box, so that cells that meet stay near
# each other and no spot gets crowded.
set box [list [expr {$logic_x - [dbu 10.0]}] [expr {$logic_y - [dbu 15.0]}] \
  [expr {$logic_x + [dbu 10.0]}] [expr {$logic_y + [dbu 15.0]}]]
lassign $box box_x0 box_y0 box_x1 box_y1
set by_x {}
set by_y {}
foreach inst $boxed {
  lassign [center $inst] x y
  lappend by_x [list $inst $x]
  lappend by_y [list $inst $y]
}
set count [llength $boxed]
set rank 0
foreach entry [lsort -integer -index 1 $by_x] {
  dict set place_x [lindex $entry 0] [expr {$box_x0 + $rank * ($box_x1 - $box_x0) / max(1, $count - 1)}]
  incr rank
}
set rank 0
foreach entry [lsort -integer -index 1 $by_y] {
  dict set place_y [lindex $entry 0] [expr {$box_y0 + $rank * ($box_y1 - $box_y0) / max(1, $count - 1)}]
  incr rank
}
foreach inst $boxed {
  $inst setLocation [dict get $place_x $inst] [dict get $place_y $inst]
}

# Each new gate stands on the row of its 1.0 gate, just east of the leaf
# buffer that drives both, so that the 1.0 leaf net grows by three short
# branches only. In the box, 10 to 20 um away, the branches moved the 1.0
# counter flops' clock by 13.6 ps at SS, and on the 1.0 gates' own places
# (legalized beside them) the branches carried 1.3 fF of wire, about a
# quarter of the load added to the net (run 12 record).
foreach pair $new_gates {
  lassign $pair upper_gate gate
  set leaf [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y
  $upper_gate setLocation [[$leaf getBBox] xMax] $gate_y
}

remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
set spread {}
foreach inst $new_cells {
  lassign [center $inst] x y
  lappend spread [expr {[microns $x]}] [expr {[microns $y]}]
}
set xs [lmap {x y} $spread {set x}]
set ys [lmap {x y} $spread {set y}]
puts [format "eco: new cells placed in x %.1f to %.1f um, y %.1f to %.1f um" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
write_db $build_dir/eco_placed.odb

# Scan: each new flop joins the shortest of the 12 core-domain chains that
# come nearest it, ahead of that chain's nearest flop. Chain 0 carries the management flops and the lockup
# latch, and a synchronizer's stages stay together, so neither is split.
set chains {}
set handle [open $::env(ECO_START_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain order name inverted
  dict lappend chains $chain [list $name $inverted]
}
close $handle

proc chain_candidates {chains} {
  set candidates {}
  dict for {chain elements} $chains {
    if {$chain == 0} {
      continue
    }
    for {set position 1} {$position < [llength $elements]} {incr position} {
      set previous [lindex $elements [expr {$position - 1}] 0]
      if {[string match *stage1* $previous]} {
        continue
      }
      lappend candidates [list $chain [lindex $elements $position 0]]
    }
  }
  return $candidates
}

set candidates {}
foreach candidate [chain_candidates $chains] {
  lassign $candidate chain name
  lassign [center [find_inst $name]] x y
  lappend candidates [list $chain $name $x $y]
}

foreach pair $new_flops {
  lassign $pair upper lower
  lassign [center $upper] x y
  set nearest {}
  foreach candidate $candidates {
    lassign $candidate chain name cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {![dict exists $nearest $chain] || $distance < [lindex [dict get $nearest $chain] 0]} {
      dict set nearest $chain [list $distance $name]
    }
  }
  set near {}
  dict for {chain entry} $nearest {
    lappend near [list [lindex $entry 0] $chain [lindex $entry 1]]
  }
  set near [lrange [lsort -real -index 0 $near] 0 11]
  set best ""
  foreach entry $near {
    lassign $entry distance chain name
    set length [llength [dict get $chains $chain]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $chain $name]
    }
  }
  lassign $best length chain name

  # the new flop takes the net of the chosen flop's SI, and feeds it
  set receiver [find_inst $name]
  set si [$receiver findITerm SI]
  set source [$si getNet]
  dict set cut_nets [$source getName] $source
  $si disconnect
  [$upper findITerm SI] connect $source
  $si connect [pin_net $upper QN]

  # The new flop holds what the chosen flop held, and every flop from the
  # chosen one on now sits behind one more inversion.
  set elements [dict get $chains $chain]
  set position [lsearch -exact -index 0 $elements $name]
  set inverted [lindex $elements $position 1]
  set tail {}
  foreach element [lrange $elements $position end] {
    lassign $element element_name element_inverted
    lappend tail [list $element_name [expr {1 - $element_inverted}]]
  }
  set upper_name [string map {\\ {}} [$upper getName]]
  dict set chains $chain [concat [lrange $elements 0 [expr {$position - 1}]] \
    [list [list $upper_name $inverted]] $tail]
  set candidates [lsearch -all -inline -not -exact -index 1 $candidates $name]
  lappend candidates [list $chain $upper_name {*}[center $upper]]
}

set handle [open $build_dir/scan_chains.txt w]
puts $handle "# chain order instance inverted"
puts $handle "# generated by the release 1.1 ECO from the 1.0 chain list; inverted is 1 where the element holds the complement of the bit shifted in"
set lengths {}
dict for {chain elements} [lsort -integer -stride 2 -index 0 $chains] {
  set order 0
  foreach element $elements {
    puts $handle "$chain $order [lindex $element 0] [lindex $element 1]"
    incr order
  }
  lappend lengths [llength $elements]
}
close $handle
puts "eco: scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] elements"

# Repair before the route, on placement estimates. Every 1.0 cell is
# dont_touch and locked, so repair sizes and buffers only the new cells and
# the nets that they meet. The router's own repair of a routed layout
# routes each round through an incremental global route, which here broke
# the header input nets, so it took back its rounds and left the new long
# nets on x1 drivers, 281 ps short.
set start_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    lappend start_names $name
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells $start_names]
# The new gates keep their cell, which was chosen for its clock pin's load
# on the 1.0 leaf net.
set upper_gate_names [lmap pair $new_gates {[lindex $pair 0] getName}]
set_dont_touch [get_cells $upper_gate_names]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_design_with_scan
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_hold eco_1_1 -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
unset_dont_touch [get_cells $start_names]
unset_dont_touch [get_cells $upper_gate_names]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
estimate_parasitics -placement
report_stage_figures eco_repaired

# Nets of the repair cells are routed too, and since a buffer takes loads
# off the net that it splits, those nets lose their wires.
# Repair may also have rebuilt some of the new cells, so the list is taken
# anew.
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set cut_nets [$net getName] $net
      }
    }
  }
}
# Nets of removed cells may be gone too.
set live_cuts {}
dict for {name net} $cut_nets {
  set found [$block findNet $name]
  if {$found ne "NULL"} {
    dict set live_cuts $name $found
  }
}
set cut_nets $live_cuts

# Routing of the touched nets. A net that lost a pin loses its wires, since
# they still reach that pin; a net that only gained pins keeps them, and the
# router adds the branches.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $cut_nets {
  dict set touched $name $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed nets that lost a pin removed"
write_db $build_dir/eco_unrouted.odb

# Held nets. Once the router had no violation left, it tore up the wires of
# every net with a port, 1,900 of them, and laid them again, or left them
# open (run 11 and its trials). That also moved the wire from the clk port
# to the tree's root buffer, and with it the clock of every 1.0 sink. For
# the route, the wires of the 1.0 nets with a port are made special wiring
# of the same shapes, which the router keeps clear of and never moves, and
# they get their own wires back after it. Such a net is held only where
# none of its shapes on M1 to M3 comes within 0.1 um of a new cell, whose
# pins the router must be able to reach. The clock nets are not held: held
# so, they lose their standing as clocks in the router, which then laid new
# wires beside them and moved the 1.0 sinks' clock by up to 11.6 ps (run 12
# record).
set hold_margin_dbu [dbu 0.1]
set hold_grid [dbu 2.0]
set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $hold_margin_dbu}]
  set y0 [expr {[$box yMin] - $hold_margin_dbu}]
  set x1 [expr {[$box xMax] + $hold_margin_dbu}]
  set y1 [expr {[$box yMax] + $hold_margin_dbu}]
  for {set gx [expr {$x0 / $hold_grid}]} {$gx <= $x1 / $hold_grid} {incr gx} {
    for {set gy [expr {$y0 / $hold_grid}]} {$gy <= $y1 / $hold_grid} {incr gy} {
      dict lappend new_boxes "$gx,$gy" [list $x0 $y0 $x1 $y1]
    }
  }
}
proc near_new_cell {box} {
  global hold_grid new_boxes
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set gx [expr {$x0 / $hold_grid}]} {$gx <= $x1 / $hold_grid} {incr gx} {
    for {set gy [expr {$y0 / $hold_grid}]} {$gy <= $y1 / $hold_grid} {incr gy} {
      if {![dict exists $new_boxes "$gx,$gy"]} {
        continue
      }
      foreach other [dict get $new_boxes "$gx,$gy"] {
        lassign $other a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
          return 1
        }
      }
    }
  }
  return 0
}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_wires {}
set released 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set items {}
  set near 0
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via $via {*}[$shape getViaXY]]
      set layer [[$via getBottomLayer] getName]
    } else {
      lappend items [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$shape getTechLayer] getName]
    }
    if {!$near && $layer in {M1 M2 M3} && [near_new_cell $box]} {
      set near 1
    }
  }
  if {$near} {
    incr released
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item - layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  dict set held_wires $name $wire
}
puts "eco: [dict size $held_wires] nets with a port held ($held_shapes shapes), $released left free near new cells"

# The router lays the new nets without a global route. An incremental
# global route here moved nets around the new cells, and the detailed
# route then left hundreds of opens on header input nets at the west edge.
detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
set violations [route_violations $build_dir/reports/eco_route.drc.rpt]
puts "eco: the route leaves $violations violations"

# A call that leaves violations is followed by one on which the free nets
# of those violations lose their wires.
proc violation_nets {report} {
  set names {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
  return [dict keys $names]
}

for {set call 1} {$call <= 3 && $violations > 0} {incr call} {
  set cleared 0
  foreach name [violation_nets $build_dir/reports/eco_route.drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched $name $net
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets with violations removed"
  detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
  set violations [route_violations $build_dir/reports/eco_route.drc.rpt]
  puts "eco: detailed route call $call after it leaves $violations violations"
}

# The held nets get their own wires back, and the whole layout is checked.
dict for {name wire} $held_wires {
  set net [$block findNet $name]
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}
detailed_route -check_only -output_drc $build_dir/reports/eco_route.drc.rpt
set violations [route_violations $build_dir/reports/eco_route.drc.rpt]
puts "eco: [dict size $held_wires] held nets back on their wires, the layout has $violations router violations"
if {$violations > 0} {
  error "eco: the routed layout has $violations router violations"
}
set handle [open $build_dir/eco_touched_nets.txt w]
puts $handle "# nets of the new cells, nets that lost a pin and nets routed again for violations, written by the ECO"
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco: [dict size $touched] nets routed again"

extract_for_timing eco_routed
report_stage_figures eco_routed

# The clock report counts hold buffers from the lists beside the database:
# the 1.0 lists, copied, and the one of this repair.
foreach list_file [glob [file dirname $::env(ECO_START_DB)]/hold_cells_*.txt] {
  file copy -force $list_file $build_dir/[file rootname [file tail $list_file]]_1_0.txt
}
set hold_cells {}
set handle [open $build_dir/hold_cells_eco_1_1.txt]
foreach line [split [read $handle] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set hold_cells $line 1
  }
}
close $handle
set handle [open $build_dir/reports/eco_repair_cells.txt w]
puts $handle "# cells added by the repair of the release 1.1 ECO: name, cell, kind"
set kinds {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [[$inst getMaster] getName]
    set kind [expr {[dict exists $hold_cells [$inst getName]] ? "hold" : "setup or limit"}]
    dict incr kinds "$kind [regsub {_ASAP7.*} $master {}]"
    puts $handle "[$inst getName] $master $kind"
  }
}
close $handle
dict for {kind count} $kinds {
  puts "eco: repair added $count $kind"
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/eco.antenna.txt
drt::check_drc -output_file $build_dir/reports/eco.drc.rpt

write_db $build_dir/mansoura_ae.odb
write_def $build_dir/mansoura_ae.def
write_verilog $build_dir/mansoura_ae.v

extract_for_timing mansoura_ae
report_stage_figures eco
report_route_figures eco $build_dir/reports/eco.drc.rpt
