# Setup and hold slack of named register inputs, one mode at one corner,
# for the ECO's before-and-after table.
#
#   END_DB      database
#   END_SPEF    its parasitics at this corner
#   END_CORNER  SS, TT or FF
#   END_SDC     the mode's constraints
#   END_PINS    instance/pin names, separated by spaces
#   END_OUT     output file, one line an endpoint: pin, setup and hold slack in ps

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(END_CORNER)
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
read_db $::env(END_DB)
read_spef $::env(END_SPEF)
# The constraints take the port reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $::env(END_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(END_OUT) w]
puts $out "# db $::env(END_DB) corner $corner sdc [file tail $::env(END_SDC)]"
foreach name $::env(END_PINS) {
  set instance [file dirname $name]
  if {[$block findInst $instance] eq "NULL"} {
    error "end slack: no instance $instance in $::env(END_DB)"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set slacks {}
  foreach check {max min} {
    set path [find_timing_paths -to $pin -path_delay $check]
    if {[llength $path] == 0} {
      error "end slack: no $check path to $name"
    }
    lappend slacks [format %.1f [expr {[get_property $path slack] * 1.0}]]
  }
  puts $out "$name [join $slacks]"
}
close $out
puts "end slack: done"
