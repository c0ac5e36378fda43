# Ports, drivers, loads and derates shared by both modes (ps, fF)

# port groups
set header_inputs  [get_ports {hdr_in_tdata[*] hdr_in_tkeep[*] hdr_in_tuser[*] hdr_in_tlast hdr_in_tvalid hdr_out_tready}]
set header_outputs [get_ports {hdr_out_tdata[*] hdr_out_tkeep[*] hdr_out_tuser[*] hdr_out_tlast hdr_out_tvalid hdr_in_tready}]
set payload_inputs  [get_ports {pay_in_data[*] pay_in_side[*]}]
set payload_outputs [get_ports {pay_out_data[*] pay_out_side[*]}]
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {rst_n mgmt_rst_n}]
set clock_inputs [get_ports {clk mgmt_clk}]

# clock sources
# The chip's clock spines end in a buffer of drive 8 next to the north edge.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_inputs

# header links
# Both neighbours adjoin us: the match stage and the deparser drive and
# receive each link through a port buffer about 20 um from our pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $header_inputs
set_load -pin_load 4.0 $header_outputs

# payload bus
# The parser is far, so the bus reaches us through the chip's repeaters,
# whose last stage drives a long segment. BUFx2 stands for that weak edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $payload_inputs
set_load -pin_load 4.0 $payload_outputs

# register port
# The management block sits elsewhere on the chip. Its requests arrive
# through repeaters, and our replies drive one repeater and about 50 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_load -pin_load 10.0 $register_outputs

# resets
# The chip's reset tree ends in a buffer next to the north edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs

# scan
# The scan pins run to the chip's test controller, as far away as the
# management block, and scan_en gets its own buffer tree inside the block.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $scan_inputs [get_ports scan_en]]
set_load -pin_load 10.0 $scan_outputs

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]

# reset inputs
# rst_n and mgmt_rst_n are asynchronous to both clocks and enter only the
# first stage of their own reset synchronizer. The bound of one core cycle
# keeps the pin-to-synchronizer wire short, and no hold check applies to an
# asynchronous input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync.stage1*]
set_max_delay -ignore_clock_latency $core_period -from [get_ports mgmt_rst_n] -to [get_cells u_mgmt_reset_sync.stage1*]
set_false_path -hold -from [get_ports mgmt_rst_n] -to [get_cells u_mgmt_reset_sync.stage1*]
