# gatesyn script: the logic that the release 1.1 ECO adds, at the slow corner
# Words: output netlist, then the Verilog file of the ECO logic.

lassign $argv out_netlist logic_file
set platform $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# libraries and barred cells as for the design
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*}
set_dont_use {*_ASAP7_75t_R}

read_rtl -top mae_counter_eco $logic_file

synthesize
report_cell_usage -flat
write_netlist $out_netlist
