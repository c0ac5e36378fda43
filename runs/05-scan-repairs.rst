Run 05: scan enable tree, scan input buffer and shift hold
==========================================================

The second DEF of run 04 was judged by a partial sign-off run
(``signoff run signoff/mansoura_ae.toml --only slack,electrical,clocks
--out build/signoff_p/2 -j 8``). Hold in shift mode now passed at every
corner, but two of the faults of run 04 were still there::

    fail slew/func/SS: 112 pins over; worst u_execute.g_word[18].u_gate.u_icg/SE 0.5624 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    fail setup/func/SS: -0.76072 ns (at least 0), scan_in[0] to u_reg_port.request_addr[4]$_DFF_P_/SI

The weak ``scan_en`` branch was a leaf net of 11 loads driven by an INVx1
named ``rebuffer2906``, a cell of a later setup repair, which never saw the
slew because the case analysis was back in place by then. The port buffer
of ``scan_in[0]`` had been put in at placement and taken out again by setup
repair, since it stood on the failing ``scan_in[0]`` path. Every
``repair_design`` of the flow and the ECO's repair now run with the case
analysis on ``scan_en`` lifted, and the scan input buffers are dont_touch.
We stopped that sign-off run after these checks, before its clocks check
ended.

The flow was then run again from the floorplan
(``make -o build/synth/mansoura_ae.v final gds clock-report views``).

=======================================  ==============  ==============
Figure                                   run 04 (2nd)    run 05
=======================================  ==============  ==============
Cells, without taps and fill             65,272          66,136
Cell area (um2)                          9,727.0         9,806.1
Utilization                              55.21%          55.36%
Worst setup of core logic at SS (own)    +25.7           +52.9
Worst hold at FF (own)                   +4.4            +5.6
Global route overflow                    0               0
Router violations                        0               0
Clock insertion at SS, flops (report)    233.5 to 289.1  215.8 to 266.0
Clock insertion at SS, macros (report)   197.4 to 293.9  183.1 to 250.6
Clock skew at SS and FF (report)         74.5, 49.5      63.8, 46.3
Hold cells, share of cell area           4.76%           5.27%
Slew violators at SS, ``scan_en`` free   not counted     0 (own timer)
=======================================  ==============  ==============

In the flow's own timer, with extracted wires and the case analysis lifted,
no pin breaks its slew limit at SS, and ``scan_in[0]`` drives only its
port buffer. The sign-off command has not been run on this DEF, so its
slew, port buffer, clock and slack checks are still to be seen there. The
setup miss on ``scan_in[0]`` and the lockup latch stays until the functional
constraints change (run 04).
