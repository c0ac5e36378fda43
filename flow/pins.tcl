# Pins by edge and bit order

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ux [microns [$core xMax]]
set core_width [expr {$core_ux - $core_lx}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Track grids of the pin layers, as make_tracks laid them
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

proc on_track {layer position} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
}

# Spreads the ports evenly from one end of a stretch of edge to the other,
# turning through the layers from pin to pin.
proc spread_pins {ports side from to layers} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set position [on_track $layer [expr {$from + ($i + 0.5) * $step}]]
    switch -- $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location
  }
}

# Payload pins face the south macro row, header pins the rest of the edge.
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
      set south_top [expr {max($south_top, [microns [$box yMax]])}]
    }
  }
}
set payload_from $pin_corner_keepout
set payload_to [expr {$south_top + $macro_halo}]
set header_from $payload_to
set header_to [expr {$die_height - $pin_corner_keepout}]

# Lists run north to south, so the first port gets the highest position.
set header_in [concat hdr_in_tvalid hdr_in_tready hdr_in_tlast \
  [bus hdr_in_tuser 20] [bus hdr_in_tkeep 64] [bus hdr_in_tdata 512]]
set payload_in [concat [bus pay_in_side 16] [bus pay_in_data 512]]
spread_pins [lreverse $header_in] west $header_from $header_to $pin_layers_horizontal
spread_pins [lreverse $payload_in] west $payload_from $payload_to $pin_layers_horizontal

set header_out [concat hdr_out_tvalid hdr_out_tready hdr_out_tlast \
  [bus hdr_out_tuser 20] [bus hdr_out_tkeep 64] [bus hdr_out_tdata 512]]
set payload_out [concat [bus pay_out_side 16] [bus pay_out_data 512]]
spread_pins [lreverse $header_out] east $header_from $header_to $pin_layers_horizontal
spread_pins [lreverse $payload_out] east $payload_from $payload_to $pin_layers_horizontal

# North: the register port and its clock over the west clearance, on M5
set register_port [concat mgmt_clk mgmt_rst_n reg_req reg_we [bus reg_addr 16] \
  [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
spread_pins $register_port north [expr {$core_lx + $pin_corner_keepout}] \
  [expr {$core_lx + $macro_edge_clearance}] [lindex $pin_layers_vertical 0]

# Scan pins on M7, one pair over each of 32 equal strips, where the
# chain of that strip starts and ends. The core clock and reset sit at
# the middle of the edge, between the pairs of strips 15 and 16.
set layer [lindex $pin_layers_vertical 1]
set strip [expr {$core_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set centre [expr {$core_lx + ($i + 0.5) * $strip}]
  place_pin -pin_name "scan_in\[$i\]" -layer $layer -location [list [on_track $layer [expr {$centre - 0.4}]] $die_height]
  place_pin -pin_name "scan_out\[$i\]" -layer $layer -location [list [on_track $layer [expr {$centre + 0.4}]] $die_height]
}
set middle [expr {($core_lx + $core_ux) / 2}]
place_pin -pin_name clk -layer $layer -location [list [on_track $layer $middle] $die_height]
place_pin -pin_name rst_n -layer $layer -location [list [on_track $layer [expr {$middle - 1.5}]] $die_height]
place_pin -pin_name scan_en -layer $layer -location [list [on_track $layer [expr {$middle + 1.5}]] $die_height]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports left unplaced: [lrange $unplaced 0 20]"
}

save_stage 3_pins
