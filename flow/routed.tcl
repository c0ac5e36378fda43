# Figures of a routed stage

proc report_route_figures {stage drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  } else {
    error "$stage: no router report $drc_report"
  }
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  puts [format "%s: %d router violations, %.0f um of signal wire" $stage $violations [microns $length]]
}

# Extraction reaches the timer only through a SPEF, which both corners
# read, since the kit has one set of extraction rules.
proc extract_for_timing {name} {
  global platform build_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $build_dir/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
