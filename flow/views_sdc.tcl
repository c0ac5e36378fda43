# Standalone SDC of one mode (VIEW_MODE func or shift) for the hand-off views

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set constraints [file normalize $::env(VIEW_CONSTRAINTS)]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners {SS TT FF}

# All three corners are loaded, so that one session finds the reference
# pin of each.
set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L SL} {
    foreach pattern $cell_libraries {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT $corner]
    }
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
read_db $build_dir/mansoura_ae.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach corner $corners {
  read_spef -corner $corner $view_dir/mansoura_ae_$corner.spef
}

# Recording
# Every constraint that a line of our own files sets is kept with its file
# and line, and every object query with the words that made its result.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_case_analysis
  set_driving_cell set_input_transition set_load set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_sense
  set_max_transition set_max_capacitance set_max_fanout set_logic_zero set_logic_one group_path}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks
  all_inputs all_outputs all_registers}
set own_files {}
set records {}
set queries {}
set references {}

proc own_site {} {
  set frame [info frame -2]
  if {[dict get $frame type] eq "source" && [dict get $frame file] in $::own_files} {
    return [list [dict get $frame file] [dict get $frame line]]
  }
  return {}
}

set sdc_commands [lmap command $sdc_commands {
  if {[info commands $command] eq ""} continue
  set command
}]
foreach command $sdc_commands {
  rename $command real_$command
  proc $command {args} [format {
    set site [own_site]
    if {[llength $site]} {
      lappend ::records [list {*}$site %s $args]
    }
    uplevel 1 [list real_%s {*}$args]
  } $command $command]
}
foreach command $query_commands {
  rename $command real_$command
  proc $command {args} [format {
    set found [uplevel 1 [list real_%s {*}$args]]
    if {[llength [own_site]] && [llength $found]} {
      dict set ::queries $found [list %s {*}$args]
    }
    return $found
  } $command $command]
}

# Our files are followed into, the helper that resolves the mean arrival is
# not. Its answer is kept by file and line, to be replaced below.
rename source real_source
proc source {file} {
  set file [file normalize $file]
  set helper [expr {[file dirname $file] ne [file dirname $::constraints]}]
  if {!$helper} {
    lappend ::own_files $file
  }
  uplevel 1 [list real_source $file]
  if {$helper && [info commands at_mean_arrival] ne ""} {
    rename at_mean_arrival real_at_mean_arrival
    proc at_mean_arrival {clock} {
      set site [own_site]
      if {[llength $site]} {
        dict set ::references $site $clock
      }
      real_at_mean_arrival $clock
    }
  }
}

set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Reference pins
# In each corner's session the project's constraints count port delays
# from the register clock pin whose arrival, midway between early and
# late, is nearest the mean over the registers. That pin differs from
# corner to corner, and one pin for every corner can lie a picosecond or
# more from the mean at one of them, so the SDC names a pin per corner.
proc rising_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc gates_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set resolved {}
foreach clock [lsort -unique [dict values $references]] {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set middles {}
  foreach pin [real_all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro] || [gates_clock $instance]} {
      continue
    }
    foreach corner $corners {
      set arrival [rising_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        lassign $arrival early late
        dict set middles $corner [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
      }
    }
  }

  set means {}
  set pins {}
  set offsets {}
  foreach corner $corners {
    if {![dict exists $middles $corner]} {
      error "views: $clock reaches no register with a rising edge at $corner"
    }
    set mean [mean_clock_arrival $clock $corner]
    set ranked [lmap {name middle} [dict get $middles $corner] {
      list [expr {abs($middle - $mean)}] $name
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin
    dict set means $corner $mean
    dict set pins $corner $pin
    dict set offsets $corner $offset
  }
  dict set resolved $clock [dict create means $means pins $pins offsets $offsets]
  foreach corner $corners {
    puts [format "views: %s at %s counts from %s, %.3f ps from the mean arrival %.2f ps" \
      $clock $corner [dict get $pins $corner] [dict get $offsets $corner] [dict get $means $corner]]
  }
}

# mean arrivals, for the Liberty views' budget table
set handle [open $view_dir/mansoura_ae_${mode}_arrivals.txt w]
puts $handle "# mean clock arrival at the registers (ps), written by flow/views_sdc.tcl"
puts $handle "# clock corner mean_ps"
foreach {clock note} $resolved {
  foreach {corner mean} [dict get $note means] {
    puts $handle [format "%s %s %.2f" $clock $corner $mean]
  }
}
close $handle

# Writing
# An argument that holds objects is written as the queries that found
# them, joined where they are of one kind. Objects that no query of our
# files found are named one by one.
proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

proc single_query {object} {
  switch [object_kind $object] {
    Port { return [list get_ports [get_full_name $object]] }
    Pin { return [list get_pins [get_full_name $object]] }
    Instance { return [list get_cells [get_full_name $object]] }
    Net { return [list get_nets [get_full_name $object]] }
    Clock { return [list get_clocks [get_name $object]] }
    LibertyCell { return [list get_lib_cells */[get_name $object]] }
  }
  error "views: no query for $object"
}

proc object_word {objects} {
  if {[dict exists $::queries $objects]} {
    return "\[[dict get $::queries $objects]\]"
  }
  set parts {}
  set at 0
  while {$at < [llength $objects]} {
    set best {}
    dict for {found words} $::queries {
      set end [expr {$at + [llength $found] - 1}]
      if {[lrange $objects $at $end] eq $found && [llength $found] > [llength [lindex $best 0]]} {
        set best [list $found $words]
      }
    }
    if {[llength $best]} {
      lappend parts [lindex $best 1]
      incr at [llength [lindex $best 0]]
    } else {
      lappend parts [single_query [lindex $objects $at]]
      incr at
    }
  }
  set joined {}
  foreach words $parts {
    set last [lindex $joined end]
    if {[llength $words] == 2 && [llength $last] == 2 && [lindex $words 0] eq [lindex $last 0]} {
      lset joined end 1 [concat [lindex $last 1] [lindex $words 1]]
    } else {
      lappend joined $words
    }
  }
  if {[llength $joined] == 1} {
    return "\[[lindex $joined 0]\]"
  }
  return "\[concat [join [lmap words $joined {string cat \[ $words \]}]]\]"
}

proc is_objects {word} {
  if {![string is list $word] || ![llength $word]} {
    return 0
  }
  foreach element $word {
    if {[object_kind $element] eq ""} {
      return 0
    }
  }
  return 1
}

# Port delays take the pin of the reader's corner in place of the helper's.
proc command_line {command words} {
  set clock ""
  if {$command in {set_input_delay set_output_delay}} {
    set at [lsearch -exact $words -clock]
    if {$at >= 0} {
      set clock [lindex $words $at+1]
      if {[object_kind $clock] eq "Clock"} {
        set clock [get_name $clock]
      }
    }
  }
  set line [list $command]
  set option ""
  foreach word $words {
    if {$option eq "-reference_pin"} {
      lappend line "\[get_pins \$mansoura_ae_reference($clock,\$mansoura_ae_corner)\]"
    } elseif {[is_objects $word]} {
      lappend line [object_word $word]
    } else {
      lappend line [list $word]
    }
    set option [expr {$word in {-clock -reference_pin} ? $word : ""}]
  }
  return [join $line]
}

proc reference_note {clock} {
  set note [dict get $::resolved $clock]
  set means [join [lmap {corner mean} [dict get $note means] {format "%s %.2f" $corner $mean}] {, }]
  set lines [list \
    "# $clock counts from the register nearest its mean arrival at the corner" \
    "# ($means ps)."]
  foreach {corner pin} [dict get $note pins] {
    lappend lines [format "set mansoura_ae_reference(%s,%s) %s" $clock $corner [list $pin]]
  }
  lappend lines "set_propagated_clock \[get_clocks $clock\]"
  return $lines
}

# The items of a file: comment, blank, or the lines that one of its
# commands set. A comment over commands that set nothing goes with them.
set plain_commands {set lappend unset incr for foreach if}

proc file_items {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set items {}
  set segment {}
  set segment_out 0
  set segment_commands 0
  set buffer ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$buffer eq ""} {
      set first $number
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        if {$segment_commands && !$segment_out} {
          set segment [lsearch -all -inline -not -index 0 $segment comment]
        }
        if {$segment_commands} {
          lappend items {*}$segment
          set segment {}
          set segment_out 0
          set segment_commands 0
        }
        if {$trimmed eq ""} {
          lappend items {*}$segment [list blank]
          set segment {}
        } else {
          lappend segment [list comment $trimmed]
        }
        continue
      }
    }
    append buffer $line \n
    if {![info complete $buffer]} {
      continue
    }
    set out [command_items $file $first $number $buffer]
    set buffer ""
    incr segment_commands
    if {[llength $out]} {
      set segment_out 1
      lappend segment {*}$out
    }
  }
  if {$segment_commands && !$segment_out} {
    set segment [lsearch -all -inline -not -index 0 $segment comment]
  }
  lappend items {*}$segment
  return $items
}

proc command_items {file first last text} {
  set name [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  if {$name eq "source"} {
    foreach nested $::own_files {
      if {$nested ne $file && [string first [file tail $nested] $text] >= 0} {
        return [file_items $nested]
      }
    }
    return {}
  }
  set items {}
  for {set line $first} {$line <= $last} {incr line} {
    if {[dict exists $::references [list $file $line]]} {
      foreach note [reference_note [dict get $::references [list $file $line]]] {
        lappend items [list [expr {[string match "#*" $note] ? "comment" : "command"}] $note]
      }
    }
  }
  set found 0
  foreach record $::records {
    lassign $record record_file line command words
    if {$record_file eq $file && $line >= $first && $line <= $last} {
      lappend items [list command [command_line $command $words]]
      incr found
    }
  }
  if {!$found && $name ni $::plain_commands && $name ni $::sdc_commands} {
    error "views: $file:$first has no standalone form ($name)"
  }
  return $items
}

set sdc $view_dir/mansoura_ae_$mode.sdc
set handle [open $sdc w]
puts $handle "# Standalone constraints of mansoura_ae, mode $mode, written by flow/views_sdc.tcl"
puts $handle "# from [file tail $constraints] and the final database"
puts $handle ""
puts $handle "# The figures below are in the ASAP7 libraries' units."
puts $handle "set_units -time ps -capacitance fF"
puts $handle ""
puts $handle "# corner"
puts $handle "# The port delays count from a register chosen for each corner, so the"
puts $handle "# reader sets mansoura_ae_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before this file."
puts $handle "if \{!\[info exists mansoura_ae_corner\] || \$mansoura_ae_corner ni \{$corners\}\} \{"
puts $handle "  error \"mansoura_ae: set mansoura_ae_corner to one of $corners before reading this SDC\""
puts $handle "\}"
set previous command
foreach item [file_items $constraints] {
  lassign $item kind text
  if {$kind eq "blank"} {
    if {$previous ne "blank"} {
      puts $handle ""
    }
  } else {
    if {$previous eq "command" && $kind eq "comment"} {
      puts $handle ""
    }
    puts $handle $text
  }
  set previous $kind
}
close $handle
puts "views: $mode SDC written, [llength $records] constraints from [llength $own_files] files"
