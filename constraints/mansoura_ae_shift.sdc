# Scan shift mode (ps, fF)

# tester clock
# Both clock pins carry the tester's 10 ns clock in this mode, so the two
# clocks share one waveform and are timed together. The chain that leaves
# the management flops crosses into the core through a lockup latch.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name mgmt_clk -period 10000 -waveform {0 5000} [get_ports mgmt_clk]

# The functional core period (design.json's 1.000 ns) bounds the reset
# inputs in the common constraints; make check-period compares the two.
set core_period 1000

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every flop shifts in this mode: scan_en selects the scan inputs and
# opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mansoura_ae_common.sdc]

# Port delays count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# reset pins
# The resets are asynchronous to both clocks. A zero input delay on the
# clock of each reset's own synchronizer lets every timer see the one-cycle
# bound of the common constraints as a clocked path.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$mgmt_edge 0 [get_ports mgmt_rst_n]

# scan ports
# The tester drives its inputs 2.5 ns after the edge and strobes the
# outputs 2.5 ns before the next one.
set_input_delay {*}$core_edge -max 2500 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 2500 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# functional ports
# The other pins take the tester's timing as well, which keeps every path
# of the mode timed.
set_input_delay {*}$core_edge -max 2500 [concat $header_inputs $payload_inputs]
set_input_delay {*}$core_edge -min 0 [concat $header_inputs $payload_inputs]
set_output_delay {*}$core_edge -max 2500 [concat $header_outputs $payload_outputs]
set_output_delay {*}$core_edge -min 0 [concat $header_outputs $payload_outputs]
set_input_delay {*}$mgmt_edge -max 2500 $register_inputs
set_input_delay {*}$mgmt_edge -min 0 $register_inputs
set_output_delay {*}$mgmt_edge -max 2500 $register_outputs
set_output_delay {*}$mgmt_edge -min 0 $register_outputs
