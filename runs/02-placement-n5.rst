Run 02: placement at N_SLOTS 5
==============================

The first placement was made on the netlist with four slots (run 01b in
the table in the index). With ``N_SLOTS`` at 5 we synthesized again
(``make synth``, 48,769 cells, 7,354 um2) and ran the flow through detailed
placement (``make -o build/synth/mansoura_ae.v place``, 8 threads, about 50 s).

================================  ===============  ===============
Figure                            N_SLOTS 4        N_SLOTS 5
================================  ===============  ===============
Die (um)                          282.69 x 188.46  285.12 x 190.08
Starting utilization              52.40%           52.27%
Cells after repair, without taps  54,714           58,136
Cell area (um2)                   8,419.5          8,887.9
Utilization after repair          53.67%           53.63%
Worst setup at SS (ps)            -68.9            -615.7
Worst setup of core logic (ps)    +51.3            +74.2
Worst hold at FF (ps)             -11.6            -12.7
Trial global route                7% over 100%     8% over 100%
================================  ===============  ===============

The only setup miss is again ``scan_in[0]`` into the first management flop::

     1    -615.7 scan_in[0] -> u_reg_port.request_addr[4]$_DFF_P_/SI
     2       6.1 scan_lockup/Q -> u_payload.stage_data[52]$_DFF_P_/SI
     3      74.2 u_execute.g_word[1].data[16]$_DFF_P_/QN -> u_execute.g_word[15].data[31]$_DFF_P_/D

The functional constraints give the scan inputs an input delay on ``clk``,
and the case analysis on ``scan_en`` does not cut the SI pins, whose arcs
in the kit's Liberty carry no condition. The path is therefore timed as a
crossing from ``clk`` to ``mgmt_clk``, and its slack moves with the phase
between two asynchronous clocks (-68.9 ps in the first run, -615.7 ps here).
Run 04 names the constraint change that it needs.

The trial global route still finds the tightest spot at the foot of the
channel between action banks 2 and 3, (107.2, 3.4) to (109.4, 5.7) um, at
121% of easy capacity. The clock tree was built on this placement without
further change.
