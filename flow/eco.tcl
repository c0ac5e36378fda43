# Last repair on extracted parasitics, and the final database and DEF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] routed.tcl]
set ::clock_tree_built 1
load_stage $build_dir/11_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
report_stage_figures eco_before

# Cells as they stand, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold eco -hold_margin $hold_margin
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
# Nets whose pins were cut off a removed cell are rerouted too.
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    dict set removed $name 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set changed [$net getName] $net
  }
}
puts "eco: [dict size $changed] nets touched"

# Touched nets lose their wires and are routed again; with nothing
# touched the routed design stands as it is.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $changed] > 0} {
  detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -verbose 1
} else {
  detailed_route -check_only -output_drc $build_dir/reports/eco.drc.rpt
}
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/eco.antenna.txt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/mansoura_ae.odb
write_def $build_dir/mansoura_ae.def
write_verilog $build_dir/mansoura_ae.v
write_verilog -include_pwr_gnd $build_dir/mansoura_ae_pg.v

extract_parasitics -ext_model_file $rules
report_stage_figures eco
report_route_figures eco $build_dir/reports/eco.drc.rpt
