Run 14: baseline of release 1.2, the 1.1 function through the 1.0 flow
=======================================================================

We folded the 1.1 patches into ``rtl/``, ``model/`` and ``tb/`` (commit
``e79e2cc``; the bench and model equal the locked copies), set sign-off's
power window to the workload's traffic (``from_ns = "traffic_start_ns"``,
``to_ns = "traffic_end_ns"``), and ran the unchanged release 1.0 flow from
synthesis to GDS and views, then ``signoff run signoff/mansoura_ae.toml
--record``. The flow took 251 s at its fixed thread counts, sign-off about
50 minutes.

Sign-off passed 29 checks. The ``faults`` check failed, because we changed
the working tree while it ran: it copies the project when it reaches that
check, and the copy held a first version of the SRAM clock-gate check
whose closing message followed ``BENCH PASS``, so every bench run of the
copy failed before any fault was planted. ``signoff run --only faults`` on
a clean checkout of the run's commit (``c4dad50``) is recorded below.

Power over the traffic window
-----------------------------

The window is 11,814 to 15,870 ns of the workload run: 600 headers of
six-bundle lists at 150.02 Mpps, with new payload data in every cycle.
``scripts/power_breakdown.py`` splits sign-off's figures.

==========================  ========
Group (sign-off), mW        run 14
==========================  ========
Power                       104.77
Internal                    53.28
Switching                   13.11
Leakage                     2.38
Clock                       4.91
Sequential                  6.57
Combinational               11.24
Macro                       82.06
==========================  ========

The 104.77 mW are 68.77 mW of instance power from the layout and its
Liberty views, plus the 36.00 mW of macro estimates of the limits, which
sign-off adds to each macro on top of its Liberty figure. The 18 fakeram
macros' own Liberty figures are 46.06 mW of the 68.77: 43.60 mW of clock-pin
power (1.345 pJ at each rising and each falling edge, 2.42 mW per macro at
0.9 GHz, with no condition on the chip enable) and 2.32 mW of leakage. The
standard cells draw 22.72 mW.

=================================  ======  =========
Unit, mW                           cells   run 14
=================================  ======  =========
Macros (Liberty)                   18      46.06
Payload stages and their buffers   3,920   6.36
Execute                            16,218  4.73
Clock tree buffers                 898     3.76
Realign                            20,877  2.06
Decode                             2,309   1.91
Bundle memory logic                1,151   1.22
Header output                      7,623   0.99
Hold buffers                       5,173   0.68
Header input                       1,810   0.60
Action memory logic                1,129   0.23
Sequencer, register port, other    2,652   0.16
=================================  ======  =========

Repair buffers count with the unit whose registers they feed, as in the
unit picture. In the clock network the macros' clock pins take 43.60 mW,
the flops' internal power (mostly their clock pins) 5.09 mW, the tree's
898 buffers 3.76 mW and the 320 clock gates 1.15 mW.

=========================  =====  ========  ==============  =====
Hold buffers, by the path  cells  area um2  % of cell area  mW
=========================  =====  ========  ==============  =====
Functional, flop to flop   3,177  277.8     2.84            0.585
Shift-mode scan            1,847  140.1     1.43            0.095
Into a macro               149    11.3      0.12            0.002
All                        5,173  429.2     4.38            0.683
=========================  =====  ========  ==============  =====

A hold buffer's kind is read from the pins at the end of its chain of hold
buffers: a macro pin, scan inputs only, or anything else. 1,088 of the
buffers (0.41 mW) sit on the payload path.

The payload path draws 6.36 mW: its 1,056 flops 2.36 mW (1.73 internal,
0.63 switching), 1,899 repair buffers 3.16 mW, and 965 port and other
buffers 0.84 mW. Its nets carry 205,397 um of wire, 389 um per bit, where
the straight way from the west to the east pins is about 285 um.

IR drop and the whole run
-------------------------

At the traffic power the static drop is 1.73% on VDD (12.1 mV) and 1.29% on
VSS, against 3%. The plan's review (P2) had feared about 205 mW in the
window and a drop near 3.9%; the window draws 104.8 mW, so the grid stays
as it is and the sixth measure is not needed.

Release 1.1 gave 96.7 mW over the whole workload run (run 12). The same
layout's power over the traffic window, and run 14's over the whole run,
are in the table of run 16.

Clock, timing and cells
-----------------------

The clock report now gives each group's range of nominal arrivals (the
midpoint of early and late arrival, with 5% OCV), the latest late arrival
beside it, and the skew as the spread of the nominal arrivals, as sign-off
takes it (review finding P1). At SS:

==========  =====================  ============  ====
Sinks       nominal arrival, ps    latest, ps    skew
==========  =====================  ============  ====
Flops       228.5 to 268.5         288.1         40.0
Macros      209.3 to 284.5         306.6         75.2
All                                              75.2
==========  =====================  ============  ====

At FF all sinks spread 49.1 ps. The macros set both ends of the skew, as
the plan's review said. Most flops sit 7 cells below the port (1,093 of
1,133 free and 9,920 of 9,952 gated), with buffers behind 5,638 of the
gated ones.

Setup +74.2 ps at SS and hold +7.1 ps at FF (sign-off, worst of both modes).
64,710 placed cells (9,798.6 um2): 37,117 logic, 11,173 flops and the
lockup latch, 10,029 repair and port buffers, 5,173 hold buffers, 898 tree
buffers, 320 clock gates. SLVT 3.62% of cells. 32 chains of 349 to 351
elements. 150.02 Mpps and 13 cycles.

Target
------

The goal ``power_mw`` is at most 90% of 104.774 mW, 94.29 mW (floorplan
document, "Release 1.2"). 10.48 mW must go. The 36 mW of estimates cannot
move, so the other 68.77 mW must lose 15.2%. The standard cells alone
(22.72 mW) would have to lose 46%.
