Run 15: the power measures of release 1.2, judged before a full sign-off
========================================================================

Run 14 (the baseline) drew 104.77 mW over the traffic window, and the goal
is 94.29 mW. We went through the plan's six measures against run 14's
breakdown, and tried three layouts, each judged at route or with
``signoff run --only power`` on its routed database. The expected saving
of the macro clock gates was worked out before trial a, from a count of the
macros' enabled cycles, and sent with the change to a reviewer who had no
part in it. The expected saving of the payload strips was not written down
before trials b and c; the figure below was estimated afterwards from run
14's wire.

The measures against the breakdown
----------------------------------

=========================  ===========================================  =======================  ==================================
Measure                    Cause in run 14                              Expected saving          Outcome
=========================  ===========================================  =======================  ==================================
1 Hold buffers at their    5,173 hold buffers draw 0.68 mW: 0.59        under 0.1 mW from        not run; the macro gates alone
cause                      functional (0.41 on the payload inputs),     reordering the chains    took them to 4,257 and 0.43 mW
                           0.10 shift-mode, 0.002 into macros           (0.1% of the total)      (trial a)
2 Payload stages by        the payload path draws 6.36 mW; 389 um of    about 1 mW: a quarter    trials b and c, neither routable
region                     wire per bit against about 285 straight      of its wire switching    in this floorplan (below)
3 Clock tree for power     898 tree buffers draw 3.76 mW, 1.30 of it    part of the 1.30 mW      not run: under 1% of the total,
                           in the cells; the rest drives the sinks'                              with 4.8 ps of skew margin in
                           pins and wire, which any tree must                                    run 14
4 Sizing and threshold     standard-cell leakage is 0.058 mW at TT,     nothing measurable from  not pursued: the power recovery
voltage after timing       sign-off's power corner                      threshold swaps          of ``repair_timing`` changed no
                                                                                                 cell of trial a's routed layout
5 RTL gating of            9,952 of 11,173 flops are behind clock       35.7 mW                  trial a: 35.97 mW off the macros'
registers that load        gates; the free ones are the payload stages                           figure, 104.77 to 68.97 mW
unchanged data             (new data every cycle). The macros are the
                           registers clocked with nothing to do: their
                           clock pins draw 43.6 mW at every edge, and
                           15 of 18 are idle in over 93% of the cycles
6 Supply grid below M9     IR drop 1.73% at the traffic power           none needed              not run
=========================  ===========================================  =======================  ==================================

We counted each macro's enabled cycles in the traffic window (3,651 clock
edges) with a monitor bound to the macro models in a Verilator run of the
workload: the three bundle macros of bank 0 are enabled at 3,600 edges, the
nine of banks 1 to 3 at none, the four action-data macros at 77, 235, 148
and 140, and the two template macros at 77 each. The workload's lists all
lie in bank 0. Gating each macro's clock by its chip enable should save
2.42 mW for each idle macro: 21.8 mW for the nine idle bundle macros and
14.0 mW for the action-data and template macros, 35.7 mW in all.

Trial a: macro clock gates
--------------------------

Each SRAM wrapper puts a clock gate (ICGx4, enabled by ``ce``, test enable
``scan_en``) in front of its macro's clock pin (commit ``c365194``). The
flow hangs each such gate, placed beside the macro's clock pin, on the
nearest leaf net that feeds clock gates, in place of the BUFx6f that did
so before. ``signoff run --only power`` on the routed trial:

==========================  =======  =======
mW, traffic window          run 14   trial a
==========================  =======  =======
Power (sign-off)            104.77   68.97
Macros (Liberty)            46.06    10.09
Macro estimates             36.00    36.00
Standard cells              22.72    22.88
Clock tree buffers          3.76     3.76
Hold buffers                0.68     0.43
==========================  =======  =======

The macros' clock pins fell from 43.60 to 7.68 mW; the 18 new gates draw
0.05 mW. The standard cells rose by 0.16 mW, a different placement rather
than the gates. The clock report of the trial gave flops 240.4 to 279.7
ps, macros 252.0 to 306.4 ps (latest 329.6 ps) and 66.0 ps of skew at SS,
and hold buffers 3.38% of the cell area.

The saving lies wholly in the fakeram Liberty's clock-pin power, which is a
figure of the kit's abstract model: the same 2.42 mW for every size, more
than the specification's whole estimate for a 256x64 macro. The reviewer
of the change (design review, G1) pointed this out. A real SRAM's clock
pin does draw power at each edge, so the measure is sound, but its size
here is an estimate. Counted once, with the 36 mW estimate standing for
the macros, run 14 would be 58.72 mW and trial a 58.88 mW.

Trials b and c: payload stages by region
----------------------------------------

Trial b put the first stage's 528 flops in a 20 um strip by the west pins
and the second stage's by the east pins, as odb regions before global
placement (commit ``79eefff``). Hold repair at the tree and global route
then added 5,526 cells against 3,846 without the strips, 1,254 of them on
the payload path against 697: next to their pins, the first stage's flops
are clocked later than the mean arrival that the input budgets count from.
The bus between the stages crossed the macro row in one bundle, and the
router left 6 shorts on M6 in the gap between the template macros (x 191
um, y 10 to 13 um). We took the strips out (commit ``b8c2a8c``).

Trial c kept only the second stage's strip, so that the first stage could
stay where timing put it (its median x stayed at 44 um). Hold repair at the
tree still added 3,318 cells against 1,501, and global route stopped with
11% of the die over capacity, up to 151% near (202.9, 27.4) um, again in
the south row. The payload pins lie at y 3 to 87 um on both edges, and the
action-data and template macros fill x 48 to 240 um at those heights, so
the bus must cross them, and the placer's spread of both stages along it
is what routes. No commit keeps trial c.

Decision
--------

Release 1.2 takes trial a's change alone. Run 16 signs it off.
