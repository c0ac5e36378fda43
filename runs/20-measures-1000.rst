Run 20: the measure for the 1.0 GHz grade, and the bench at any period
======================================================================

Measures, from runs 18 and 19
-----------------------------

Written from run 19's sign-off figures before run 20's flow or sign-off
ran (the cost of M1 in hold cells was read from the flow's log before the
sign-off figure, and is given below as found).

=====  ===============================  =====================  ==============================  ================================
no.    measure and cause                classes it serves      expected gain                   cost
=====  ===============================  =====================  ==============================  ================================
M1     routed hold repair in the        shift mode (register   shift-mode hold at FF from      a few hold buffers expected;
       shift mode: run 19 missed hold   port bits); the hold   -4.4 ps to at least +5 ps;      SLVT and setup unchanged, since
       at FF by 4.4 ps on four          goal                   functional figures unchanged    the repair adds delay only
       register-port request bits,
       which the flow repaired only
       on placement estimates
=====  ===============================  =====================  ==============================  ================================

Not run, because no class fails setup once synthesis and repair work at
1,000 ps (run 19: +50.0 ps at sign-off, every core class +68 ps or more
by the class timer): SLVT on failing paths (the share is 12.98% of 25%),
packing the forwarding loop (+68.6 ps), moving the payload stages (payload
input +67.3 ps, output not within 100 ps), earlier macro clocks (no SRAM
read path within 100 ps), clock gates as leaf drivers (review S3: worth
3 to 4 ps, nothing needed) and RTL restructuring (no class that the layout
cannot close).

Run 20a and 20b
---------------

Commit ``34c8966`` adds stage ``14_eco_shift`` after the functional ECO:
the routed database is loaded with the shift constraints, the case
analysis on ``scan_en`` is lifted as in stage 10_shift, and the router's
routed repair mends hold, then the final database, DEF and netlist are
written. Stages 1 to 13 gave the same figures as run 19's, line for
line in the logs (the flow at its fixed thread counts; the databases were
not compared). Each was timed by ``signoff run
--only`` with its own ``--out``.

========================  ================  ================  ================
figure                    run 19            20a (margin 5)    20b (margin 8)
========================  ================  ================  ================
setup, sign-off           +50.0 ps          +48.2 ps          +50.5 ps
hold, sign-off            -4.4 ps (shift)   +3.4 ps (shift)   +8.0 ps
shift-stage hold cells    none              889               1,816
cells, cell area          66,211, 9,985.4   67,100, 10,053.2  68,027, 10,126.5
timing checks             slack fails       8 of 8 pass       slack passes
========================  ================  ================  ================

At a 5 ps margin the flow's extraction read +5.0 ps on
``u_reg_port.addr[5]`` in the shift mode at FF where sign-off's read
+3.4 ps, under the 5 ps goal; at 8 ps the goal is met. The repair found
5 failing endpoints but inserted hold buffers on many scan-in pins as
well: in run 20a, the 889 cells drive 772 SI pins (323 in the output unit,
178 in realign, 111 in execute, 61 in decode) and 73 D pins, and the SI paths'
sign-off
hold in run 19 was +7 ps or more; run 20b's 1,816 were not sorted. That cost is listed as open
(``tb/pending``, key ``release-1.3:hold-buffers``): a repair aimed at the
register-port endpoints alone is the measure.

Path classes of run 20a on sign-off's parasitics: setup, SS, no class
fails; worst header input +44.3 ps, realign +53.8, forwarding loop +68.6,
decode to execute +72.1 ps. Hold: shift mode at FF +3.4 ps (2 endpoints
under 5 ps), every functional class +7.0 ps or more.

The bench at any core period (review S1)
----------------------------------------

The bench's management clock now moves its phase against the core clock:
each period is 4.0 ns plus or minus 20 ps (0.5%), in ramps of 200 periods
up and 200 down, so that the phase sweeps the whole core period at any
core period; the bench predicts every management edge from the same
sequence and fails if an edge is not where it predicts or a period is more
than 1% from 4.0 ns. Where the core period puts two access-edge
candidates a whole number of core cycles apart (management edges 1 and 2
at 1,000 ps), the calibration takes them as one access edge only if each
fits every read and they agree on every read where both are clear.

``make bench-period-sweep`` (the ``registers`` run at every core period
from 800 to 1,200 ps in 10 ps steps): with the bench of release 1.2, 27 of
41 pass and 14 fail (800, 810, 840, 880, 890, 960 to 1,010, 1,080, 1,140
and 1,150 ps), each with "status counter reads did not settle on one
access edge"; with the changed bench, 41 of 41 pass.

The cause was wider than review S1 gave it: at 1,000 ps, besides the
request landing 30 ps before a core edge, management edges 1, 2 and 3
after the request lie exactly 4 and 8 core cycles apart, so no read clear
of the 50 ps margin can tell those candidates apart, and no management
period within 1% can change that near 800 and 1,000 ps. At 840 and
1,080 ps the old bench failed on a candidate exactly 50 ps from an edge,
which planning and checking rounded differently; distances are now taken
in whole ps. The calibration reads up to 1,000 times a phase (commit
``1c2e445``; at 240, one four-state run at 810 ps needed 258 reads).

Results with the changed bench (two-state in Verilator, four-state in the
project's simulator):

====================================================  ===========================
run                                                   result
====================================================  ===========================
``registers`` at 800 to 1,200 ps in 10 ps steps        41 of 41 pass; 287 more runs
                                                      (four-state seeds 1 to 4,
                                                      two-state seeds 2 to 4) pass
twelve runs at 1,000 ps, two-state and four-state      12 of 12 each (workload
                                                      166.67 Mpps, latency 13)
twelve runs at 1,111 ps, two-state and four-state      12 of 12 each
resets during counter writes at 1,000 and 1,111 ps     6 of 6 each; 123 runs over
                                                      the 41 periods, seeds 1 to 3
damaged copies: unit faults, reset-write fault, the   every run fails with its
two sign-off faults                                   own message
====================================================  ===========================

Weaknesses found on the way, listed in ``tb/pending``:

* The calibration now joins candidates that fit every read and agree
  wherever both are clear. Besides the ties no clock can break (edges 1 to
  3 at 800 and 1,000 ps), it also accepts ties where a separating read is
  possible but rare (seed 1: 810, 890, 960 to 990 and 1,140 ps), and fewer
  requests then get an exact check. At 1,111 ps it picks edge 1 alone, as
  before.
* The bench of resets during counter writes does not fail at any period
  (it computes its access edges directly and has no calibration), but it
  keeps the fixed 4.0 ns management clock, so at 1,000 ps every management
  edge lands 870 ps after a core edge: one alignment only.
* The workload's traffic window moved by +37 ns at 1,000 ps with the new
  clock (11,022 to 11,059 ns); throughput and latency did not.
* The two simulators report different header counts for the same
  ``registers`` run (3,027 and 2,472 at 1,111 ps); the bench of release
  1.2 does the same, and the cause was not looked into.
