# Macro rows along the north and south core edges

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Find the macros by master and number them from their instance names,
# whatever the hierarchy separator and escaping.
set bundle {}
set action {}
set template {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  switch -- $master {
    fakeram_256x64 {
      if {![regexp {g_bank\[(\d+)\].*g_slice\[(\d+)\]} $name -> bank slice]} {
        error "bundle macro $name has no bank and slice"
      }
      dict set bundle "$slice $bank" $inst
    }
    fakeram_256x128 {
      if {![regexp {g_bank\[(\d+)\]} $name -> bank]} {
        error "action macro $name has no bank"
      }
      dict set action $bank $inst
    }
    fakeram7_256x256 {
      if {![regexp {g_half\[(\d+)\]} $name -> half]} {
        error "template macro $name has no half"
      }
      dict set template $half $inst
    }
  }
}
if {[dict size $bundle] != 12 || [dict size $action] != 4 || [dict size $template] != 2} {
  error "expected 12, 4 and 2 macros, found [dict size $bundle], [dict size $action] and [dict size $template]"
}

# The fakeram pins sit on M4 tracks when the macro's y is a multiple of
# the M4 pitch. Rows flush with the core edge stay within one pitch of it.
set m4_pitch 0.048
proc snap_down {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}
proc snap_up {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Each pair is MY then R0, so both macros' pins face the channel between
# them. Returns the x just past the pair.
proc place_pair {west east x y channel} {
  lassign [macro_size $west] width height
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + $width + $channel}]
  lassign [macro_size $east] width height
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
  return [expr {$x + $width}]
}

# bundle row, slice-major
set order {}
foreach slice {0 1 2} {
  foreach bank {0 1 2 3} {
    lappend order [dict get $bundle "$slice $bank"]
  }
}
lassign [macro_size [lindex $order 0]] bundle_width bundle_height
set span [expr {$core_ux - $core_lx - 2 * $macro_edge_clearance}]
set bundle_channel [expr {($span - 12 * $bundle_width) / 6}]
if {$bundle_channel < $bundle_channel_min} {
  puts "WARNING: bundle channels would be [format %.2f $bundle_channel] um, widened to $bundle_channel_min um"
  set bundle_channel $bundle_channel_min
}
set bundle_span [expr {12 * $bundle_width + 6 * $bundle_channel}]
set x [expr {($core_lx + $core_ux - $bundle_span) / 2}]
set bundle_y [snap_down [expr {$core_uy - $bundle_height}] $m4_pitch]
set bundle_channels {}
foreach {west east} $order {
  lappend bundle_channels [list [expr {$x + $bundle_width}] [expr {$x + $bundle_width + $bundle_channel}]]
  set x [place_pair $west $east $x $bundle_y $bundle_channel]
}
puts [format "bundle row: y %.3f, channels %.3f um, west clearance %.3f um" \
  $bundle_y $bundle_channel [expr {($core_ux - $core_lx - $bundle_span) / 2}]]

# South row: action data under the execute stage, templates under the
# realign network, and the payload repeaters in the gap between them.
lassign [macro_size [dict get $action 0]] action_width action_height
lassign [macro_size [dict get $template 0]] template_width template_height
set action_span [expr {4 * $action_width + 2 * $south_channel}]
set template_span [expr {2 * $template_width + $south_channel}]
set south_span [expr {$action_span + $repeater_gap + $template_span}]
set x [expr {($core_lx + $core_ux - $south_span) / 2}]
if {$x - $core_lx < $macro_edge_clearance} {
  error "south row leaves only [format %.2f [expr {$x - $core_lx}]] um at the core edges"
}
set south_y [snap_up $core_ly $m4_pitch]
set south_channels {}
foreach {west east} {0 1 2 3} {
  lappend south_channels [list [expr {$x + $action_width}] [expr {$x + $action_width + $south_channel}] $action_height]
  set x [place_pair [dict get $action $west] [dict get $action $east] $x $south_y $south_channel]
}
set x [expr {$x + $repeater_gap}]
set gap_x $x
lappend south_channels [list [expr {$x + $template_width}] [expr {$x + $template_width + $south_channel}] $template_height]
place_pair [dict get $template 0] [dict get $template 1] $x $south_y $south_channel
puts [format "south row: y %.3f, from x %.3f to %.3f, repeater gap %.3f um at x %.3f" \
  $south_y [expr {($core_lx + $core_ux - $south_span) / 2}] \
  [expr {($core_lx + $core_ux + $south_span) / 2}] $repeater_gap [expr {$gap_x - $repeater_gap}]]

# keep-outs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
  }
}

# The pin channels and their mouths stay half empty through placement,
# which leaves room for the hold buffers in front of the fakeram inputs.
foreach channel $bundle_channels {
  lassign $channel lx ux
  create_blockage -region [list $lx [expr {$bundle_y - $channel_mouth_depth}] $ux $core_uy] \
    -max_density $channel_mouth_density
}
foreach channel $south_channels {
  lassign $channel lx ux height
  create_blockage -region [list $lx $south_y $ux [expr {$south_y + $height + $channel_mouth_depth}]] \
    -max_density $channel_mouth_density
}

save_stage 2_macros
