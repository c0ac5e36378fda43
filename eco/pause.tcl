# Release 1.5 intake pause on the 1.4 final database, by metal and vias alone

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/setup.tcl
source $eco_dir/../flow/routed.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
load_stage $::env(ECO_START_DB)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

# shapes of a net's wire
proc wire_items {wire} {
  set items {}
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list via $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend items [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $items
}

proc wire_signature {wire} {
  set line {}
  foreach item [wire_items $wire] {
    lappend line [[lindex $item 1] getName] {*}[lrange $item 2 end]
  }
  return [zlib crc32 [join $line]]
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

# start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_signatures {}
set start_lengths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  dict set start_signatures [$net getName] [wire_signature [$net getWire]]
  dict set start_lengths [$net getName] [wire_length $net]
}
puts "eco: start database with [dict size $start_cells] instances and [dict size $start_signatures] routed nets"

# Signals by function
# The repair steps rebuild buffer trees and hand out their names afresh
# with every layout, so net3517 can carry addr[0] on one layout and its
# inverse on the next. Each input is therefore found by what it computes,
# and the copy nearest the spare cell is taken.
proc cell_function {master pin} {
  set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  regsub -all {[A-Za-z_]\w*} $function {$pins(&)} function
  return [string map {* && + ||} $function]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Every net that the given registers alone decide, with its value in each
# row of their truth table (register i is bit i of the row number)
proc decode {registers} {
  set rows [expr {1 << [llength $registers]}]
  set values {}
  set bit 0
  foreach name $registers {
    set output [output_pin [find_inst $name]]
    set inverted [string match QN* [[$output getMTerm] getName]]
    set column {}
    for {set row 0} {$row < $rows} {incr row} {
      lappend column [expr {(($row >> $bit) & 1) ^ $inverted}]
    }
    dict set values [$output getNet] $column
    incr bit
  }
  set queue [dict keys $values]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [$master isSequential]} {
        continue
      }
      set inputs {}
      set known 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
          set known [expr {$known && [dict exists $values [$iterm getNet]]}]
        }
      }
      if {!$known} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL" || [dict exists $values $output]} {
          continue
        }
        set function [cell_function [$master getName] [[$iterm getMTerm] getName]]
        set column {}
        for {set row 0} {$row < $rows} {incr row} {
          foreach {pin input} $inputs {
            set pins($pin) [lindex [dict get $values $input] $row]
          }
          lappend column [expr $function]
        }
        dict set values $output $column
        lappend queue $output
      }
    }
  }
  return $values
}

# nets of a decode that are 1 in exactly the given rows
proc carrying {values ones} {
  set nets {}
  dict for {net column} $values {
    set wanted {}
    for {set row 0} {$row < [llength $column]} {incr row} {
      lappend wanted [expr {$row in $ones}]
    }
    if {$column eq $wanted} {
      lappend nets $net
    }
  }
  return $nets
}

# The net with a pin closest to the instance. Where a buffer joins two
# copies at that distance, the copy that it drives is taken.
proc nearest {nets inst_name} {
  lassign [[find_inst $inst_name] getLocation] x y
  set best NULL
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set rank [expr {2 * (abs($pin_x - $x) + abs($pin_y - $y)) + ![$iterm isOutputSignal]}]
      if {$best eq "NULL" || $rank < $best_rank} {
        set best $net
        set best_rank $rank
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net carries the signal for $inst_name"
  }
  return $best
}

# registers in the fan-in of a net, by their RTL names
proc cone_registers {net} {
  set registers {}
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] 1
        continue
      }
      foreach input [$inst getITerms] {
        set next [$input getNet]
        if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

# Address and data decodes of the register port's core side, the
# receiver's framing state, the credit count and the core reset
set address [decode {u_reg_port.addr[0]$_DFF_P_ u_reg_port.addr[1]$_DFF_P_ u_reg_port.addr[2]$_DFF_P_}]
set write_data [decode {u_reg_port.wdata[0]$_DFF_P_}]
set framing [decode {u_hdr_in.state[0]$_DFF_P_ u_hdr_in.state[1]$_DFF_P_}]
set credits [decode {u_sequencer.credits[0]$_DFF_P_ u_sequencer.credits[1]$_DFF_P_ u_sequencer.credits[2]$_DFF_P_}]
set reset [decode {u_core_reset_sync.stage2$_DFF_P_}]
set signals [dict create \
  addr_2 [nearest [carrying $address {4 5 6 7}] spare_g29_ao21_0] \
  addr_1_0_is_2 [nearest [carrying $address {2 6}] spare_g29_ao21_0] \
  addr_1_0_is_1 [nearest [carrying $address {1 5}] spare_g29_ao21_1] \
  wdata_0 [nearest [carrying $write_data {1}] spare_g40_aoi22_0] \
  core_reset [nearest [carrying $reset {0}] spare_g40_nor2_0] \
  receiver_first [nearest [carrying $framing {0}] spare_g49_nand2_1] \
  credits_0_n [nearest [carrying $credits {0 2 4 6}] spare_g49_nand2_1] \
  credits_1_n [nearest [carrying $credits {0 1 4 5}] spare_g49_ao21_1] \
  credits_2_n [nearest [carrying $credits {0 1 2 3}] spare_g49_ao21_1] \
  pause [[output_pin [find_inst spare_g40_hold_0]] getNet] \
  old_ready_d [[[find_inst {u_hdr_in.ready$_DFF_P_}] findITerm D] getNet] \
  framing_d_0 [[[find_inst {u_hdr_in.state[0]$_DFF_P_}] findITerm D] getNet] \
  framing_d_1 [[[find_inst {u_hdr_in.state[1]$_DFF_P_}] findITerm D] getNet] \
  old_rdata_0_d [[[find_inst {u_reg_port.core_rdata[0]$_DFF_P_}] findITerm D] getNet] \
  old_rdata_1_d [[[find_inst {u_reg_port.core_rdata[1]$_DFF_P_}] findITerm D] getNet]]

# The framing register's D is 00 for FIRST and under the core reset, 11 for
# HOLD, and 01 or 10 when the receiver waits for a second beat or drops a
# packet. Its two bits are checked against that reading here, since the
# ready register's new term relies on it.
foreach {register bit} {u_hdr_in.state[0]$_DFF_P_ 0 u_hdr_in.state[1]$_DFF_P_ 1} {
  set reached [cone_registers [dict get $signals framing_d_$bit]]
  if {"u_hdr_in.state\[$bit\]" ni $reached || "u_core_reset_sync.stage2" ni $reached} {
    error "eco: the D of $register does not reach its own state bit and the core reset"
  }
}

# Terms of the status logic, by the names that synthesis gave them and a
# new layout keeps. A repair step can still rebuild the logic behind a name
# (the status write has had an AND2 and an AND3 as its driver), so each
# term must still reach the registers that define it. This only guards
# against a wrong net, and the equivalence check is the proof.
set status_registers {u_reg_port.we u_reg_port.state[0] u_reg_port.state[1]}
foreach bit {3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend status_registers u_reg_port.addr\[$bit\]
}
foreach {signal net_name registers} [list \
  status_read _024796_ $status_registers \
  status_write _036713_ [concat $status_registers u_reg_port.u_request_sync.stage2]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name ($signal) in the start database"
  }
  set reached [cone_registers $net]
  set missing {}
  foreach register $registers {
    if {$register ni $reached} {
      lappend missing $register
    }
  }
  if {[llength $missing] > 0} {
    error "eco: $net_name ($signal) does not reach $missing"
  }
  dict set signals $signal $net
}
dict for {signal net} $signals {
  puts "eco: $signal is [$net getName]"
}

# The change, as pin and net. Nets named eco_* are new, and tie_high is the
# high tie of the spare cell's own group. Every AO21 with its B on the low
# tie is an AND, and the AO22 with B1 and B2 low is one too.
#
# Group g29, beside the status read multiplexer: the decodes of 0x4005 and
# 0x4006 and the pause write.
# Group g40, beside the read data register: the pause flop, its hold
# multiplexer with the synchronous clear, read data bit 0, and a buffer for
# the long wire to the receiver.
# Group g49, beside the receiver: the pause term of the input ready register
# and the idle term, with a buffer for the long wire back.
# Group g28, beside read data bit 1: the revision bit and idle.
set change {
  spare_g29_ao21_0 A1 addr_2
  spare_g29_ao21_0 A2 addr_1_0_is_2
  spare_g29_ao21_0 Y eco_addr_6
  spare_g29_ao21_1 A1 addr_2
  spare_g29_ao21_1 A2 addr_1_0_is_1
  spare_g29_ao21_1 Y eco_addr_5
  spare_g29_nand2_0 A status_write
  spare_g29_nand2_0 B eco_addr_6
  spare_g29_nand2_0 Y eco_pause_write_n
  spare_g29_inv_0 A eco_pause_write_n
  spare_g29_inv_0 Y eco_pause_write
  spare_g29_nand2_1 A status_read
  spare_g29_nand2_1 B eco_addr_5
  spare_g29_nand2_1 Y eco_revision_read_n
  spare_g29_inv_1 A eco_revision_read_n
  spare_g29_inv_1 Y eco_revision_read
  spare_g29_ao22_0 A1 status_read
  spare_g29_ao22_0 A2 eco_addr_6
  spare_g29_ao22_0 Y eco_intake_read

  spare_g40_aoi22_0 A1 eco_pause_write
  spare_g40_aoi22_0 A2 wdata_0
  spare_g40_aoi22_0 B1 eco_pause_write_n
  spare_g40_aoi22_0 B2 pause
  spare_g40_aoi22_0 Y eco_pause_next_n
  spare_g40_nor2_0 A core_reset
  spare_g40_nor2_0 B eco_pause_next_n
  spare_g40_nor2_0 Y eco_pause_d
  spare_g40_flop_0 D eco_pause_d
  spare_g40_ao22_0 A1 old_rdata_0_d
  spare_g40_ao22_0 A2 eco_revision_read_n
  spare_g40_ao22_0 B1 eco_intake_read
  spare_g40_ao22_0 B2 pause
  spare_g40_ao22_0 Y eco_rdata_0_d
  u_reg_port.core_rdata[0]$_DFF_P_ D eco_rdata_0_d
  spare_g40_buf4_0 A pause
  spare_g40_buf4_0 Y eco_pause_west

  spare_g49_xnor2_0 A framing_d_0
  spare_g49_xnor2_0 B framing_d_1
  spare_g49_xnor2_0 Y eco_framing_next_first
  spare_g49_nand2_0 A eco_pause_west
  spare_g49_nand2_0 B eco_framing_next_first
  spare_g49_nand2_0 Y eco_ready_allowed
  spare_g49_ao21_0 A1 old_ready_d
  spare_g49_ao21_0 A2 eco_ready_allowed
  spare_g49_ao21_0 Y eco_ready_d
  u_hdr_in.ready$_DFF_P_ D eco_ready_d
  spare_g49_nand2_1 A receiver_first
  spare_g49_nand2_1 B credits_0_n
  spare_g49_nand2_1 Y eco_waiting_n
  spare_g49_ao21_1 A1 credits_1_n
  spare_g49_ao21_1 A2 tie_high
  spare_g49_ao21_1 B credits_2_n
  spare_g49_ao21_1 Y eco_credits_out
  spare_g49_nor2_0 A eco_waiting_n
  spare_g49_nor2_0 B eco_credits_out
  spare_g49_nor2_0 Y eco_idle
  spare_g49_buf4_0 A eco_idle
  spare_g49_buf4_0 Y eco_idle_east

  spare_g28_ao21_0 A1 eco_intake_read
  spare_g28_ao21_0 A2 eco_idle_east
  spare_g28_ao21_0 B eco_revision_read
  spare_g28_ao21_0 Y eco_rdata_1_set
  spare_g28_ao21_1 A1 eco_rdata_1_set
  spare_g28_ao21_1 A2 tie_high
  spare_g28_ao21_1 B old_rdata_1_d
  spare_g28_ao21_1 Y eco_rdata_1_d
  u_reg_port.core_rdata[1]$_DFF_P_ D eco_rdata_1_d
}

# Manhattan distance in um from an instance to the nearest other pin of a net
proc tap_distance {net inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [microns $best]
}

# A spare input must sit on a tie of its group and a spare flop's D on its
# hold inverter. A register pin is cut from the net that it is on.
set spare_cells {}
set touched {}
set cut {}
set dont_touch {}
foreach {inst_name pin net_name} $change {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set key $inst_name/$pin
  if {[string match spare_* $inst_name]} {
    regexp {^spare_(g\d+)_} $inst_name -> group
    if {[[$inst getMaster] isSequential]} {
      set allowed [list [[output_pin [find_inst [string map {flop hold} $inst_name]]] getNet]]
    } else {
      set allowed [list [[output_pin [find_inst spare_${group}_tiehi]] getNet] \
        [[output_pin [find_inst spare_${group}_tielo]] getNet]]
    }
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL"} {
        error "eco: $key drives [$old getName], not an open output"
      }
    } elseif {$old eq "NULL" || $old ni $allowed} {
      error "eco: $key is not on a tie of its group or its hold inverter"
    }
    dict set spare_cells $inst_name $inst
  } elseif {$old eq "NULL"} {
    error "eco: $key is open"
  }

  if {$net_name eq "tie_high"} {
    set net [[output_pin [find_inst spare_${group}_tiehi]] getNet]
    set net_name [$net getName]
  } elseif {[dict exists $signals $net_name]} {
    set net [dict get $signals $net_name]
    set tap [tap_distance $net $inst]
    puts [format "eco: %s/%s taps %s (%s) %.1f um from its nearest pin" $inst_name $pin $net_name [$net getName] $tap]
    set net_name [$net getName]
  } elseif {[string match eco_* $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  } else {
    error "eco: $net_name is neither a signal nor a new net"
  }

  # Spare cells and their ties are dont_touch, which refuses a new
  # connection, so it is lifted for the change and set again after it.
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set dont_touch $object 1
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set cut [$old getName] $old
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched $net_name $net
}
foreach object [dict keys $dont_touch] {
  $object setDoNotTouch 1
}
dict for {name inst} $spare_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.3f, %.3f)" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
puts "eco: [dict size $spare_cells] spare cells and [expr {[llength $change] / 3}] pins reconnected"

# used spares, for the spare check and the hand-off list
set handle [open $build_dir/spares_used.txt w]
puts $handle "# spare cells that the release 1.5 ECO uses, written by eco/pause.tcl"
foreach name [lsort [dict keys $spare_cells]] {
  puts $handle "$name [[[dict get $spare_cells $name] getMaster] getName]"
}
close $handle

# Nets that lost a pin lose their wires, which still reach that pin. A net
# that only gained pins keeps its wires, and the router adds the branches.
dict for {name net} $cut {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets touched: [lsort [dict keys $touched]]"
puts "eco: [dict size $cut] of them cut: [lsort [dict keys $cut]]"

# Held nets. Left free, the router also moves the wires of neighbours and
# of the clock tree. Every net but the touched ones gets special wiring of
# the same shapes for the route, which the router keeps clear of and never
# moves, and its own wire back after it.
set held {}
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_items $wire] {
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
  dict set held $name $wire
}
puts "eco: [dict size $held] nets held ($held_shapes shapes)"

# route of the touched nets
# Antennas are cured with metal alone, since a repeater would be a new cell.
set drc_report $build_dir/reports/eco_route.drc.rpt
detailed_route -output_drc $drc_report -bridge_antennas \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
set violations [route_violations $drc_report]
puts "eco: the route of the touched nets leaves $violations violations"

# held nets back on their own wires
dict for {name wire} $held {
  set net [$block findNet $name]
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# Nothing else moved: the same cells in the same places, and every held
# net with the wire shapes that it started with.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend moved "$name added"
  } elseif {$now ne [dict get $start_cells $name]} {
    lappend moved "$name changed from [dict get $start_cells $name] to $now"
  }
}
set removed [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
if {$removed > 0} {
  lappend moved "$removed instances removed"
}
if {[llength $moved] > 0} {
  error "eco: cells differ from the start: [lrange $moved 0 9]"
}
set rewired {}
set kept 0
dict for {name signature} $start_signatures {
  if {[dict exists $touched $name]} {
    continue
  }
  incr kept
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] != $signature} {
    lappend rewired $name
  }
}
if {[llength $rewired] > 0} {
  error "eco: [llength $rewired] nets outside the change have new wiring: [lrange $rewired 0 9]"
}
puts "eco: [dict size $start_cells] cells as they were, $kept untouched nets with their start wiring"

# whole layout
set check_report $build_dir/reports/eco_check.drc.rpt
detailed_route -check_only -output_drc $check_report
set violations [route_violations $check_report]
puts "eco: the layout has $violations router violations"
if {$violations > 0} {
  error "eco: the routed layout has $violations router violations"
}
check_placement
check_antennas -report_file $build_dir/reports/eco.antenna.txt
drt::check_drc -output_file $build_dir/reports/eco.drc.rpt

# wire of the touched nets
set handle [open $build_dir/reports/eco_nets.txt w]
puts $handle "# touched nets: name, wire before and after in um, written by eco/pause.tcl"
set added 0
foreach name [lsort [dict keys $touched]] {
  set before [expr {[dict exists $start_lengths $name] ? [dict get $start_lengths $name] : 0}]
  set after [wire_length [$block findNet $name]]
  puts $handle [format "%s %.3f %.3f" $name [microns $before] [microns $after]]
  incr added [expr {$after - $before}]
}
close $handle
puts [format "eco: %d nets routed again, %.1f um of wire added" [dict size $touched] [microns $added]]

write_db $build_dir/mansoura_ae.odb
write_def $build_dir/mansoura_ae.def
write_verilog $build_dir/mansoura_ae.v

# timing of the touched ends, on the router's own extraction
extract_for_timing eco
set ends {}
foreach name {spare_g40_flop_0 u_hdr_in.ready$_DFF_P_ u_reg_port.core_rdata[0]$_DFF_P_ u_reg_port.core_rdata[1]$_DFF_P_} {
  lappend ends [get_pins [[find_inst $name] getName]/D]
}
foreach end $ends {
  foreach {kind corner} {max slow min fast min slow} {
    set path [find_timing_paths -to $end -path_delay $kind -corner $corner]
    puts [format "eco: %s %s at %s: slack %.1f ps" [get_full_name $end] [expr {$kind eq "max" ? "setup" : "hold"}] \
      $corner [get_property $path slack]]
  }
}
report_checks -to $ends -path_delay max -corner slow -format full_clock_expanded > $build_dir/reports/eco.setup_paths.txt
report_checks -to $ends -path_delay min -corner fast -format full_clock_expanded > $build_dir/reports/eco.hold_paths.txt
report_route_figures eco $check_report
