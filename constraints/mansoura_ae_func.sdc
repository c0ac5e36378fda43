# Functional mode (ps, fF)

# core clock
# The period is design.json's (1.000 ns); make check-period compares the two.
set core_period 1000
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

# management clock
create_clock -name mgmt_clk -period 4000 -waveform {0 2000} [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan is off in this mode, so the scan multiplexers and clock-gate test
# pins are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mansoura_ae_common.sdc]

# Port delays count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# header links
set_input_delay {*}$core_edge -max 445 $header_inputs
set_input_delay {*}$core_edge -min 0 $header_inputs
set_output_delay {*}$core_edge -max 500 $header_outputs
set_output_delay {*}$core_edge -min 0 $header_outputs

# payload bus
set_input_delay {*}$core_edge -max 610 $payload_inputs
set_input_delay {*}$core_edge -min 0 $payload_inputs
set_output_delay {*}$core_edge -max 500 $payload_outputs
set_output_delay {*}$core_edge -min 0 $payload_outputs

# reset pins
# The resets are asynchronous to both clocks. A zero input delay on the
# clock of each reset's own synchronizer lets every timer see the one-cycle
# bound of the common constraints as a clocked path.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$mgmt_edge 0 [get_ports mgmt_rst_n]

# register port
set_input_delay {*}$mgmt_edge -max 1600 $register_inputs
set_input_delay {*}$mgmt_edge -min 0 $register_inputs
set_output_delay {*}$mgmt_edge -max 1600 $register_outputs
set_output_delay {*}$mgmt_edge -min 0 $register_outputs

# scan ports
# With scan_en at 0 the scan inputs select nothing and the outputs are not
# read. Half a core cycle each way keeps them timed without binding layout.
# Chain 0 starts in the management flops, so its input counts from the
# management clock and the other 31 from the core clock.
set core_scan_inputs {}
for {set chain 1} {$chain < 32} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$mgmt_edge -max [expr {$core_period / 2}] [get_ports {scan_in[0]}]
set_input_delay {*}$mgmt_edge -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {$core_period / 2}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# register port crossing
# The request and done levels each enter a two-flop synchronizer in the
# other domain. A bound of one core cycle keeps each level's wire short
# next to the two cycles that its synchronizer takes, and there is no hold
# check between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_reg_port.request$*}] -to [get_cells u_reg_port.u_request_sync.stage1*]
set_false_path -hold -from [get_cells {u_reg_port.request$*}] -to [get_cells u_reg_port.u_request_sync.stage1*]
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_reg_port.done$*}] -to [get_cells u_reg_port.u_done_sync.stage1*]
set_false_path -hold -from [get_cells {u_reg_port.done$*}] -to [get_cells u_reg_port.u_done_sync.stage1*]

# Address, write data and write enable load on the same management edge
# as the request level and hold while it is high. The core copies them at
# least two core edges after the level arrives, so a bound of one core cycle
# leaves them settled with a cycle to spare.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_reg_port.request_wdata* u_reg_port.request_addr* u_reg_port.request_we*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_reg_port.request_wdata* u_reg_port.request_addr* u_reg_port.request_we*}] -to [get_clocks clk]

# The read data loads on the core edge that raises done and holds until the
# request falls. The management side takes it after done has passed its
# synchronizer, which the same bound covers with margin.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_reg_port.core_rdata*] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_cells u_reg_port.core_rdata*] -to [get_clocks mgmt_clk]

# lockup latch
# Once the chains are stitched, the latch passes chain 0 from the management
# flops to the SI pin of the first core flop, which scan_en at 0 deselects.
# The kit's SI arcs carry no condition, so the path stays timed across the
# asynchronous clocks. It keeps the one-cycle bound of the other crossings
# and no hold check. Before stitching there is no latch to constrain.
set lockup_latches [get_cells -quiet scan_lockup*]
if {[llength $lockup_latches] > 0} {
    set_max_delay -ignore_clock_latency $core_period -from $lockup_latches -to [get_clocks clk]
    set_false_path -hold -from $lockup_latches -to [get_clocks clk]
}
