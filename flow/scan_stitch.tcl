# Scan chains stitched by location

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/6_gplace.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Walks a clock net back through buffers and gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Registers, macros and ports at the ends of a net's combinational cone,
# backward (the drivers) or forward (the loads). A cone larger than the
# limit returns what it reached so far with "open" added.
proc cone {net direction {limit 100}} {
  set ends {}
  set visited {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    if {[dict size $visited] >= $limit} {
      lappend ends open
      break
    }
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "backward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend ends $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "backward" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$next} {
          lappend stack [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $ends]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their clock domains
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne "clk" && $port ne "mgmt_clk"} {
    error "scan flop [$inst getName] is clocked from '$port', not clk or mgmt_clk"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# A receiver takes its data from the other clock domain or from an
# asynchronous reset pin. One whose output reaches a single register of
# its own domain and nothing else is a synchronizer's first stage, and that
# register follows it in its chain, so that the first stage's output
# reaches no other register and never a port. Other receivers, such as the
# register port's address and data copies, only never end a chain.
set asynchronous_ports {rst_n mgmt_rst_n}
set receivers {}
set follower {}
foreach inst $flops {
  set crossing 0
  foreach source [cone [[$inst findITerm D] getNet] backward] {
    if {[lsearch -exact $asynchronous_ports $source] >= 0
        || ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])} {
      set crossing 1
    }
  }
  if {!$crossing} {
    continue
  }
  lappend receivers $inst
  set loads [lsearch -all -inline -not -exact [cone [[$inst findITerm QN] getNet] forward] $inst]
  if {[llength $loads] == 1 && [dict exists $domain [lindex $loads 0]]
      && [dict get $domain [lindex $loads 0]] eq [dict get $domain $inst]} {
    dict set follower $inst [lindex $loads 0]
  }
}
set followers [dict values $follower]

# Units keep a first stage and its second stage together.
proc units_of {members} {
  global follower followers
  set units {}
  foreach inst $members {
    if {[lsearch -exact $followers $inst] >= 0} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [lindex $unit end]]} {
      lappend unit [dict get $follower [lindex $unit end]]
    }
    lappend units $unit
  }
  return $units
}

# Down one half of a strip and up the other, so that a chain starts and
# ends at the top, beside its scan pins.
proc serpentine {units} {
  set by_x [lsort -integer -index 0 [lmap unit $units {list [lindex [centre [lindex $unit 0]] 0] $unit}]]
  set half [expr {[llength $by_x] / 2}]
  set down {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    set unit [lindex $item 1]
    lappend down [list [lindex [centre [lindex $unit 0]] 1] $unit]
  }
  set up {}
  foreach item [lrange $by_x $half end] {
    set unit [lindex $item 1]
    lappend up [list [lindex [centre [lindex $unit 0]] 1] $unit]
  }
  set order {}
  foreach item [concat [lsort -integer -decreasing -index 0 $down] [lsort -integer -increasing -index 0 $up]] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

set management {}
set core {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "mgmt_clk"} {
    lappend management $inst
  } else {
    lappend core $inst
  }
}
set total [llength $flops]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
if {[llength $management] > $base} {
  error "[llength $management] management flops do not fit in one chain of $base"
}

# Core units are dealt out west to east, each chain up to its share.
set core_units [lsort -integer -index 0 [lmap unit [units_of $core] {list [lindex [centre [lindex $unit 0]] 0] $unit}]]
set chains {}
set taken [llength $management]
set members {}
set chain 0
foreach item $core_units {
  set unit [lindex $item 1]
  set share [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$taken >= $share && $chain < $scan_chains - 1} {
    lappend chains $members
    set members {}
    set taken 0
    incr chain
  }
  lappend members $unit
  incr taken [llength $unit]
}
lappend chains $members
if {[llength $chains] != $scan_chains} {
  error "dealt [llength $chains] chains, not $scan_chains"
}

# Wiring: SI leaves the flop's own D, which held it until now.
proc output_of {inst} {
  set master [[$inst getMaster] getName]
  set pin [expr {[string match SDFH* $master] ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc link {net inst pin} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# The RTL ties scan_out low. The tie is cut where it enters the port's
# buffers, or at the port if none.
proc drive_port {port net} {
  set bterm_net [[[ord::get_db_block] findBTerm $port] getNet]
  set current $bterm_net
  while 1 {
    set iterm [driver $current]
    if {$iterm eq "NULL"} {
      error "$port has no driver"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      break
    }
    if {![is_repeater $master] || [regexp {^(INV|CKINV)} [$master getName]]} {
      error "$port is driven by [$inst getName], not by a tie through buffers"
    }
    set previous $inst
    set current [[$inst findITerm A] getNet]
  }
  if {[info exists previous]} {
    link $net $previous A
  } else {
    set bterm [[ord::get_db_block] findBTerm $port]
    $bterm disconnect
    $bterm connect $net
  }
}

set lockup ""
set file [open $build_dir/scan_chains.txt w]
puts $file "# chain order instance inverted"
puts $file "# generated by the flow's scan stitching; inverted is 1 where the element holds the complement of the bit shifted in"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [serpentine [lindex $chains $chain]]
  if {$chain == 0} {
    set leading [serpentine [units_of $management]]
    set last [lindex $leading end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm VDD] connect [$block findNet VDD]
    [$lockup findITerm VSS] connect [$block findNet VSS]
    lassign [centre $last] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set order [concat $leading [list $lockup] $order]
  }
  if {[lsearch -exact $receivers [lindex $order end]] >= 0} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
      set inst [lindex $order $k]
      if {[lsearch -exact $receivers $inst] < 0 && [lsearch -exact $followers $inst] < 0 && $inst ne $lockup} {
        set order [concat [lreplace $order $k $k] [list $inst]]
        break
      }
    }
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set index 0
  foreach inst $order {
    link $net $inst [expr {$inst eq $lockup ? "D" : "SI"}]
    if {$inst ne $lockup} {
      set inverted [expr {!$inverted}]
    }
    puts $file "$chain $index [string map {\\ ""} [$inst getName]] $inverted"
    set net [output_of $inst]
    incr index
  }
  drive_port "scan_out\[$chain\]" $net
  lappend lengths [expr {[llength $order] - ($chain == 0 ? 1 : 0)}]
}
close $file

# ties left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total flops in $scan_chains chains of $shortest to $longest, [llength $management] management flops lead chain 0"
puts "scan: [dict size $follower] synchronizer first stages, each followed by its second stage; [llength $receivers] flops take data from the other domain"
if {$longest > (1 + $scan_balance) * $shortest} {
  error "chains differ by more than [expr {100 * $scan_balance}]%"
}

save_stage 7_stitch
