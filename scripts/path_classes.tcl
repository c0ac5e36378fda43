# Endpoints near or past their limit, one mode at one corner, for the
# path-class table of scripts/path_classes.py.
#
#   CLASS_DB      database (routed, or a stage before routing)
#   CLASS_SPEF    parasitics of that database; empty: the session routes
#                 globally and estimates them, as the flow's stages do
#   CLASS_CORNER  SS, TT or FF
#   CLASS_SDC     the mode's constraints
#   CLASS_OUT     output file
#
# Every endpoint whose setup slack is under 100 ps or whose hold slack is
# under 20 ps gets an "endpoint" line with its worst path's start and end
# and their cells. The worst setup and hold paths are written in full
# after them, with input pins, so that cell and wire delays part.

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CLASS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {R L SL} {
  foreach pattern $cell_libraries {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT $corner]
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(CLASS_DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set ::clock_tree_built 1
if {$::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics "spef"
} else {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
  set parasitics "global route"
}
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

proc object_cell {object} {
  set name [get_full_name $object]
  set cells [get_cells -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $cells] == 0} {
    return [list $name port]
  }
  set cell [lindex $cells 0]
  return [list [get_full_name $cell] [get_property $cell ref_name]]
}

set out [open $::env(CLASS_OUT) w]
puts $out "session db $::env(CLASS_DB) corner $corner sdc $::env(CLASS_SDC) parasitics $parasitics"
foreach {check limit} {max 100 min 20} {
  set count 0
  foreach path [find_timing_paths -path_delay $check -endpoint_path_count 1 -group_path_count 1000000 \
                  -slack_max $limit -sort_by_slack] {
    lassign [object_cell [get_property $path startpoint]] start start_ref
    lassign [object_cell [get_property $path endpoint]] end end_ref
    set end_pin [get_full_name [get_property $path endpoint]]
    puts $out [format "endpoint %s %.2f %s %s %s %s %s" $check [get_property $path slack] \
      $start $start_ref $end_pin $end $end_ref]
    incr count
  }
  puts "path classes: $count $check endpoints within $limit ps at $corner"
}
close $out

# worst paths in full, per clock group
foreach {check} {max min} {
  report_checks -path_delay $check -group_path_count 25 -endpoint_path_count 1 -format full \
    -fields {input_pins} -digits 2 > $::env(CLASS_OUT).$check.rpt
}
puts "path classes: done"
