# Hand-off views of the final database. Each corner (VIEW_CORNER SS, TT or
# FF) gets a session of its own, since a timing view written with several
# corners loaded takes the slow clock-to-output. VIEW_CORNER abstract writes
# the views that have no corner.

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

if {$corner eq "abstract"} {
  read_db $build_dir/mansoura_ae.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/mansoura_ae.lef
  write_verilog $view_dir/mansoura_ae.v

  # supply pins
  # The chip joins our grid on the M9 straps, so the abstract must carry
  # them as the pins VDD and VSS.
  set handle [open $view_dir/mansoura_ae.lef]
  set lef [read $handle]
  close $handle
  foreach {supply use} {VDD POWER VSS GROUND} {
    set pattern "\n  PIN $supply\n(.*?)\n  END $supply\n"
    if {![regexp $pattern $lef -> pin]
        || ![regexp "USE $use ;" $pin]
        || ![regexp {LAYER M9 ;\s+RECT} $pin]} {
      error "views: the abstract has no M9 pin $supply of use $use"
    }
    puts "views: abstract pin $supply on M9, [regexp -all {RECT} $pin] straps"
  }

  # pin order: edge, layer, position in um, name
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          continue
        }
        if {$x <= [$die xMin] + [$box getDX]} {
          lappend rows [list west $layer [expr {$y / $scale}] [$bterm getName]]
        } elseif {$x >= [$die xMax] - [$box getDX]} {
          lappend rows [list east $layer [expr {$y / $scale}] [$bterm getName]]
        } elseif {$y >= [$die yMax] - [$box getDY]} {
          lappend rows [list north $layer [expr {$x / $scale}] [$bterm getName]]
        } else {
          lappend rows [list south $layer [expr {$x / $scale}] [$bterm getName]]
        }
      }
    }
  }
  set handle [open $view_dir/mansoura_ae.pins w]
  puts $handle "# pin order of mansoura_ae, written by flow/views.tcl from the final database"
  puts $handle "# edge layer position_um name (west and east by y, north and south by x)"
  foreach row [lsort -index 0 [lsort -index 2 -real $rows]] {
    puts $handle [format "%s %s %.3f %s" {*}$row]
  }
  close $handle
  puts "views: abstract, netlist and [llength $rows] pins written"

  # spare cells: name, cell, place, group, and a flop's clock port traced
  # back through the tree's buffers
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
      continue
    }
    set clock -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      set clock ?
      while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
          set clock [[lindex [$net getBTerms] 0] getName]
          break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    lassign [$inst getLocation] x y
    lappend spares [list [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / $scale}] [expr {$y / $scale}] $group $clock]
  }
  set handle [open $view_dir/mansoura_ae_spares.txt w]
  puts $handle "# spare cells of mansoura_ae, written by flow/views.tcl from the final database"
  puts $handle "# name cell x_um y_um group clock (lower-left corner; clock - for a cell without one)"
  foreach spare [lsort -index 0 $spares] {
    puts $handle [format "%s %s %.3f %.3f %s %s" {*}$spare]
  }
  close $handle
  puts "views: [llength $spares] spare cells listed"
  exit
}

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
read_db $build_dir/mansoura_ae.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Extraction reaches the timer only through a SPEF, so the timing view is
# written from the very file that goes out beside it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/mansoura_ae_$corner.spef
read_spef $view_dir/mansoura_ae_$corner.spef

# The port drivers of the constraints are left out of the views, or
# every arc would carry the clock port's driving cell. The constraints are
# read after the parasitics, so that the mean clock arrival sees the wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name mansoura_ae_$corner $view_dir/mansoura_ae_$corner.lib
puts "views: $corner timing view and SPEF written"
