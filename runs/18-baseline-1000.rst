Run 18: release 1.2's layout timed at 1,000 ps
==============================================

Run 18 times release 1.2's routed database (run 17's final DEF, byte-identical
to run 16's) at the 1.0 GHz grade's 1,000 ps, with no other change: commit
``042f955`` (limits, design.json and constraints at 1,000 ps), in a checkout
whose ``build/`` held release 1.2's layout. Command: ``signoff run
signoff/mansoura_ae.toml --only timing --out build/signoff/run18 -v -j 4``
(slack after 552 s, the clock and constraint checks after 2,565 s, beside
run 19's flow and timing on the same machine).

Sign-off
--------

Seven timing checks pass (parasitics, electrical, corners, clocks, sdc,
constrained, exceptions). ``slack`` fails on setup in the functional mode at
SS alone: -30.6 ps, 111 of 24,654 endpoints, -627.3 ps in all, worst from
``u_decode.g_gate[23].data[23]`` to ``u_realign.g_gate0[9].data[7]``. Setup
is +116.4 ps at TT and +170.9 ps at FF, and the shift mode +640.7 ps. Hold
is +6.9 ps (FF, both modes; release 1.2's figure, since hold does not depend
on the period), mean clock arrival 255.8 ps, skew 35.7 ps by sign-off's
clocks check.

Path classes
------------

``make path-classes`` on the same database with sign-off's parasitics of
this run (``CLASS_SPEF=build/signoff/run18/parasitics/CORNER.spef``); its own
timer reads 126 failing endpoints and -31.3 ps against sign-off's 111 and
-30.6 ps. Classes are decided by the start and end registers' units and
ports (``scripts/path_classes.py``). The class "realign" is, at this
period, paths that start in the decode registers and cross the execute
ALUs into the realign unit's input register; "decode to execute" ends in
the working vector. Setup (failing / WNS / TNS in ps, and in brackets the
endpoints under the flow's 20 ps repair margin); only SS has endpoints
within 100 ps:

===================  ===========================
class                SS fail / WNS / TNS (<20)
===================  ===========================
forwarding loop      3 / -19.2 / -24.5 (24)
decode to execute    70 / -24.8 / -438.9 (384)
writes into a macro  0 / +67.5 / 0.0 (0)
realign              51 / -31.3 / -259.1 (349)
header input         2 / -13.2 / -16.9 (3)
header output        0 / +56.8 / 0.0 (0)
payload input        0 / +18.3 / 0.0 (2)
payload output       0 / +8.5 / 0.0 (2)
clock-gate enables   0 / +22.7 / 0.0 (0)
register port        0 / +42.8 / 0.0 (0)
other core paths     0 / +94.4 / 0.0 (0)
===================  ===========================

No SRAM read path comes within 100 ps, and no hold endpoint fails in either
mode at any corner (worst +6.9 ps, register port and shift mode at FF).

The 20 worst setup paths (functional mode, SS; cell and wire delay of the
data path in ps, its cells by threshold voltage, launch and capture clock
arrivals, reconvergence credit, and what the 5% derates add on the two clock
paths less that credit):

=====  =====================================  =====================================  =====  =====  ====  =========  ======  =======  ====  ====
slack  start                                  end                                    cells  cell   wire  Vt L/R/SL  launch  capture  CRPR  OCV
=====  =====================================  =====================================  =====  =====  ====  =========  ======  =======  ====  ====
-31.3  u_decode.g_gate[23].data[23]           u_realign.g_gate0[9].data[7]           30     912.5  41.3  10/2/18    279.8   236.6    12.4  13.4
-24.8  u_decode.g_gate[23].data[23]           u_execute.g_word[8].data[31]           29     906.0  42.0  8/3/18     279.8   234.7    12.4  13.3
-19.7  u_decode.g_gate[2].data[30]            u_execute.g_word[4].data[25]           26     897.6  50.4  7/2/17     273.7   233.9    12.4  12.9
-19.2  u_execute.g_word[15].data[22]          u_execute.g_word[6].data[22]           19     887.3  56.8  7/7/5      279.8   235.1    12.4  13.3
-17.5  u_decode.g_gate[17].data[24]           u_execute.g_word[6].data[4]            24     878.8  60.4  12/4/8     281.9   234.2    12.4  13.3
-17.5  u_decode.g_gate[18].data[7]            u_execute.g_word[8].data[29]           25     882.2  51.6  11/3/11    274.7   234.9    12.4  13.0
-17.4  u_decode.g_gate[17].data[24]           u_execute.g_word[4].data[30]           21     881.5  52.9  6/3/12     281.9   234.0    12.4  13.3
-16.8  u_decode.g_gate[2].data[30]            u_execute.g_word[6].data[25]           26     896.8  51.1  6/2/18     273.7   235.3    12.4  13.0
-15.7  u_decode.g_gate[17].data[24]           u_execute.g_word[4].data[24]           23     875.6  59.0  12/2/9     281.9   234.0    12.4  13.3
-14.9  u_decode.g_gate[6].data[17]            u_realign.g_gate0[2].data[15]          19     868.9  54.1  10/1/8     276.6   233.0    12.4  13.0
-14.3  u_decode.g_gate[23].data[9]            u_realign.g_gate0[9].data[10]          22     889.9  38.1  12/1/9     281.2   235.6    12.4  13.4
-13.2  hdr_in_tvalid                          u_hdr_in.ready                         15     432.2  23.6  10/0/5     277.1   230.0    0.0   25.3
-13.1  u_decode.g_gate[17].data[24]           u_execute.g_word[8].data[4]            24     875.0  60.5  12/4/8     281.9   235.6    12.4  13.4
-13.1  u_decode.g_gate[1].data[11]            u_execute.g_word[26].data[23]          23     874.0  42.8  12/4/7     278.8   233.0    12.4  13.1
-12.6  u_decode.g_gate[2].data[30]            u_execute.g_word[3].data[31]           25     879.1  42.3  5/1/19     273.7   237.4    12.4  13.1
-12.4  u_decode.g_gate[1].data[29]            u_execute.g_word[8].data[1]            23     880.7  51.3  12/3/8     279.2   236.0    12.4  13.3
-12.4  u_decode.g_gate[1].data[29]            u_realign.g_gate0[9].data[18]          20     876.5  49.3  15/1/4     279.2   234.9    12.4  13.3
-12.1  u_decode.g_gate[6].data[17]            u_realign.g_gate0[0].data[1]           19     858.7  68.7  12/3/4     276.6   240.7    12.4  13.4
-11.8  u_decode.g_gate[18].data[7]            u_execute.g_word[9].data[26]           23     885.8  47.1  10/2/11    274.7   235.2    12.4  13.0
-11.5  u_decode.g_gate[1].data[23]            u_execute.g_word[8].data[12]           22     846.7  86.3  5/1/16     279.2   234.9    12.4  13.2
=====  =====================================  =====================================  =====  =====  ====  =========  ======  =======  ====  ====

(register names without their ``$_DFF_P_`` suffix; the cell delay includes
clock to output, and a wire's load shows in its driver's delay, so the wire
column holds only the interconnect's own delay.)

What it shows
-------------

* The gap is 30.6 ps to zero and 50.6 ps to the 20 ps goal, as planned, but
  the binding class is not the forwarding loop or the header input of
  release 1.0: it is the decode registers through the ALUs (decode to
  execute and to realign, 121 of the 126 endpoints). These paths are 19 to
  30 cells deep and spend over 90% of their time in cells.
* The layout was repaired for 1,111 ps and stopped at the 20 ps margin
  there, so 18 to 30% of these paths' cells are already SLVT, and most are
  LVT. What a repair at 1,000 ps spends is the question of run 19.
* OCV adds about 13 ps on a core path and 25 ps on an input path; a clock
  level less would take back 3 to 4 ps of it (review S3), far short of the
  gap.
