Run 04: global and detailed route, ECO and GDS
==============================================

The first routed DEF (``make -o build/synth/mansoura_ae.v final gds``)
came from the tree of run 03. It went through global route with layer
adjustments, detailed route on M2 to M7, fill and the ECO stage, with no
overflow and no router violations, and the whole flow from the netlist to
the GDS took about three minutes on 8 threads. A partial sign-off run on
that DEF (``signoff run signoff/mansoura_ae.toml --only
slack,electrical,clocks --out build/signoff_p/1 -j 8``) then failed on
these lines::

    fail slew/func/SS: 119 pins over; worst u_execute.g_word[18].u_gate.u_icg/SE 0.5455 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    fail setup/func/SS: -0.76112 ns (at least 0), scan_in[0] to u_reg_port.request_addr[4]$_DFF_P_/SI
    fail hold/shift/SS: -0.10567 ns (at least 0), u_reg_port.request_addr[4]$_DFF_P_/QN to u_reg_port.addr[4]$_DFF_P_/D; 35 of 24499 endpoints miss
    PASS  clocks       16 of 16 items passed

Its core logic met setup with +78.5 ps at SS and hold with +5.5 ps at FF,
and the mean clock arrival was 248 ps at SS, with 32 ps of clock skew.

Causes and fixes
----------------

The ``scan_en`` tree was too weak, because the case analysis that holds
``scan_en`` constant also hides its slew from ``repair_design``. Placement
now lifts the case analysis while ``repair_design`` runs. Stitching had tied
the SI pin of the first management flop straight to ``scan_in[0]``, and
placement now puts a port buffer on every scan input that drives anything
else.

The crossing copies in the register port (``request_addr`` to ``addr`` and
the like) have no hold check in the functional mode, but in shift mode both
clocks are one tester clock and the check applies. A new stage
(``flow/shift_hold.tcl``) repairs hold with the shift constraints after the
tree.

The setup miss on ``scan_in[0]`` and the one on the lockup latch
(-136 ps) are constraint matters and stay until the functional constraints
change: ``scan_in[0]`` needs its input delay on ``mgmt_clk``, since chain 0
starts in the management flops, and the path from ``scan_lockup`` to the
SI pin of the first core flop of chain 0 needs a false path with the reason
that ``scan_en`` at 0 deselects it. The SI arcs in the kit's Liberty carry
no condition, so the case analysis alone does not cut them.

Two faults of our own scripts showed up on the way. ``extract_parasitics``
does not annotate the timer, so the first clock report and the first ECO
ran on unannotated wires (insertion of 123 to 198 ps at SS, against sign-off's
mean of 248 ps). Every routed stage now writes the extraction to a SPEF and
reads it back at both corners. Then the ECO, written as an incremental global
route and a detailed route of the touched nets, left 51 and later 581 opens
and shorts, and its hold repair with 5 ps of margin added 1,655 buffers
for 4 failing endpoints. The ECO now repairs with no hold margin through
the router's own routed repair (``tools/hooks/eco.tcl``), which reroutes and
extracts each round and takes back a bad one.

================================  ================  ================
Figure                            first DEF         DEF after fixes
================================  ================  ================
Cells, without taps and fill      65,654            65,272
Cell area (um2)                   9,763.2           9,727.0
Utilization                       55.28%            55.21%
Hold cells (share of cell area)   5,926 (4.90%)     5,673 (4.76%)
Worst setup of core logic at SS   +22.2 (own)       +25.7 (own)
Worst hold at FF                  +5.0 (own)        +4.4 (own)
Global route overflow             0                 0
Router violations                 0                 0
Clock skew at SS (report)         not valid         74.5
================================  ================  ================

"Own" figures come from the flow's timer on extracted wires. The clock
figures of the first DEF rested on unannotated wires and are left out.
Between the two runs the placement and the tree changed too. In three
runs the core logic came out at +116, +6.5 and +108 ps after the tree and
at +7.5, -86.7 and -12.3 ps at global route. The third run, which gave
the second DEF, repaired setup with 20 ps of margin, against none before.

Run 05 is the partial sign-off run on the second DEF.
