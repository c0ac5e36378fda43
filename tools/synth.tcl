# gatesyn script: mansoura_ae at the slow corner
# Words: output folder, N_SLOTS, SDC file, then the RTL files.

lassign $argv out_dir n_slots sdc_file
set rtl_files [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# libraries
# LVT comes first, so it sets the units (ps, fF) and is preferred; the macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x256.lib]

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
read_lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x256.lef]

# barred cells
# The platform bars the fractional sizes for pin access. DFFHQx4 and the
# flops with asynchronous controls have no scan twin, and scan flops are
# swapped in by the flow after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}

# LVT first, SLVT where LVT is too slow. Left free, synthesis put RVT on 96%
# of the cells and sized the forwarding loop to the last picosecond of the
# estimate, with nothing left for real wires. RVT can come back in the flow
# for leakage once timing is closed.
set_dont_use {*_ASAP7_75t_R}

read_rtl -top mansoura_ae -parameter N_SLOTS=$n_slots {*}$rtl_files

# Registers keep their names and polarity, so the equivalence check and
# the sign-off rtl check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis derates cells 5% beyond the sign-off derate, as a margin for
# what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay

# Port delays count from the mean clock arrival at the registers, so the
# clock tree gives the ports no time. A tree of zero depth makes the
# estimate time them that way instead of from the clock pin.
set_layout_estimate -figures {latency 0}

synthesize -stages $out_dir/stages

# reports
report_results
report_estimate -path_count 4
report_checks -path_count 5
report_cell_usage -flat

# summary
set total 0
set buffers 0
set inverters 0
set flops 0
array set vt_cells {L 0 R 0 SL 0}
array set vt_area {L 0.0 R 0.0 SL 0.0}
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr total
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[get_property $cell is_inverter]} { incr inverters }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} { incr flops }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        incr vt_cells($vt)
        set vt_area($vt) [expr {$vt_area($vt) + [get_property $cell area]}]
    }
}
puts "SUMMARY cells $total"
puts "SUMMARY cells_without_buffers [expr {$total - $buffers}]"
puts "SUMMARY inverters $inverters"
puts "SUMMARY flops $flops"
foreach vt {L R SL} {
    puts [format "SUMMARY vt %-2s cells %6d area_um2 %9.1f" $vt $vt_cells($vt) $vt_area($vt)]
}
puts [format "SUMMARY macro_area_um2 %.1f" $macro_area]
set slvt_share [expr {$total ? 100.0 * $vt_cells(SL) / $total : 0.0}]
puts [format "SUMMARY slvt_pct %.1f" $slvt_share]
if {$slvt_share > 25.0} {
    error "SLVT cells are [format %.1f $slvt_share]% of the netlist, over the 25% limit"
}

write_netlist $out_dir/mansoura_ae.v
