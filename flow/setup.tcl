# Kit views, corners and stage loading

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set vt_flavors {R L SL}

set_thread_count $threads

# technology and cell views
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}

# The fakerams have a typical view only, so it stands in at both corners.
set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_flavors {
    foreach pattern $cell_libraries {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT $tag]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

set_dont_use $dont_use_cells

# Stage input: the netlist for the first stage, else the previous database.
# A stage that replaces instances reads no constraints, which would lose
# the exceptions on the old instances.
proc load_stage {input {constraints 1}} {
  global lef_files
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_verilog $input
    link_design mansoura_ae
  }
  set_wire_values
  if {$constraints} {
    read_constraints $::env(FLOW_SDC)
  }
}

# Every object query of the SDC is counted while it is read, and those
# that match nothing are kept in unmatched_queries.
set unmatched_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
  global query_commands
  foreach command $query_commands {
    rename $command real_$command
    proc $command {args} [format {
      set found [real_%s {*}$args]
      if {[llength $found] == 0} {
        lappend ::unmatched_queries [list %s {*}$args]
      }
      return $found
    } $command $command]
  }
  set failed [catch {read_sdc $sdc} message options]
  foreach command $query_commands {
    rename $command ""
    rename real_$command $command
  }
  if {$failed} {
    return -options $options $message
  }
  foreach query $::unmatched_queries {
    puts "WARNING: the constraints query '$query' matches nothing"
  }
}

# Wire values need the layers, so they follow the design.
proc set_wire_values {} {
  global platform m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "stage $name written"
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Hold repair that keeps the names of the cells that it adds, for the
# hold-buffer share in the clock report
proc repair_hold {stage args} {
  global build_dir
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold {*}$args
  set handle [open $build_dir/hold_cells_$stage.txt w]
  puts $handle "# cells added by hold repair at stage $stage, written by the flow"
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $handle [$inst getName]
      incr added
    }
  }
  close $handle
  puts "$stage: hold repair added $added cells"
}

# Slack, cells and area, one line each, under the stage's name
proc report_stage_figures {stage} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow" $stage \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts [format "%s: hold WNS %.1f ps, TNS %.1f ps at fast" $stage \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts [format "%s: hold WNS %.1f ps at slow" $stage [worst_slack -min -corner slow]]
  puts [format "%s: %d cells, %.1f um2, macros %.1f um2, utilization %.2f%%" $stage \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach {kind delay corner} {setup max slow hold min fast} {
    set handle [open $::build_dir/reports/$stage.worst_$kind.txt w]
    set rank 1
    foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -sort_by_slack -corner $corner] {
      puts $handle [format "%2d %9.1f %s -> %s" $rank [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr rank
    }
    close $handle
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
    > $::build_dir/reports/$stage.setup_paths.txt
  report_checks -path_delay min -corner fast -group_path_count 5 > $::build_dir/reports/$stage.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/reports/$stage.limits.txt
}

# The case analysis on scan_en hides the slew of its buffer tree from
# repair, so it is lifted while repair_design runs.
proc repair_design_with_scan {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
