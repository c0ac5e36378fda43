# Worst slack of one SDC at one corner, overall and by port group

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(TIMING_CORNER)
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
read_db $::env(FLOW_BUILD)/mansoura_ae.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
read_spef $::env(TIMING_SPEF)

# As in sign-off, the constraints come after the parasitics, with the
# clock tree taken as built. The standalone SDC takes its reference pins
# from the corner named here. Every message from here on is judged.
set ::clock_tree_built 1
set ::mansoura_ae_corner $corner
puts "timing: reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
puts "timing: constraints read"

proc worst {delay args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}

puts [format "timing: all setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]

# port groups
# These are timed without the reconvergence credit. Through a reference
# pin it depends on where that pin sits in our tree rather than on the
# constraints: two pins equally near the mean arrival gave output hold
# figures 4 ps apart.
set sta_crpr_enabled 0
set groups {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in {clk mgmt_clk}} {
      continue
    }
    if {$name in {rst_n mgmt_rst_n}} {
      set prefix rst
    } else {
      set prefix [lindex [split $name _] 0]
    }
    dict lappend groups "$prefix $direction" $port
  }
}
dict for {group ports} $groups {
  set side [expr {[lindex $group 1] eq "input" ? "-from" : "-to"}]
  puts [format "timing: %s_%s setup %s hold %s" {*}$group [worst max $side $ports] [worst min $side $ports]]
}
puts "timing: done"
