Run 16: release 1.2 signed off in the working checkout
======================================================

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ``3f7a0e4``
(the macro clock gates of run 15, trial a, with the power goal in the
configuration). Synthesis and every layout stage ran at the flow's fixed
thread counts, the final DEF is byte-identical to trial a's, and the whole
target took 3,896 s.

Sign-off gave SIGNOFF PASS, 30 checks (not applicable: frozen, antenna,
levels; record written). Every own check passed but one: the four-state
check's fault cases stopped at ``xcheck_macro_renamed.patch``, which renames
a macro in the SRAM wrapper of 1.1 and no longer applied to the gated one.
We made the patch again against the new wrapper (commit ``24dac73``), and
``make xcheck-fault`` then failed on all four damaged copies with their own
messages, as it must.

=============================  ==========================================
Check                          Result
=============================  ==========================================
Sign-off                       SIGNOFF PASS, 30 checks
Goals                          power 68.97 mW (at most 94.29), setup
                               +80.4 ps (at least 20), hold +6.9 ps (at
                               least 5), bench, latency, die area
Bench, both simulators         12 of 12 with the unit checks and the
                               macro clock-gate check; their three fault
                               cases fail as they must
Resets during counter writes   seeds 1 to 3 pass in both simulators; every
                               run fails on the damaged copy
Mutants, coverage              30 of 30 and 20 of 20; 100% lines and
                               branches, the extra bench counted
Four-state check               RTL and both netlists pass (10,890 macro
                               enable samples); fault cases as above
Scan shift simulation          32 chains of 349 and 350 flops, lockup
                               latch, 18 macros held; damaged inputs fail
Clock report                   pass, hold buffers 3.38% of the cell area
SLVT share                     5.81% of cells
Floorplan and scan rules       pass; the bad floorplan fails
Standalone SDC                 114 figures within 1.0 ps
Liberty budgets                18 groups within their budgets
LEF against release 1.0        outline and 2,408 pins equal; a moved pin
                               fails
=============================  ==========================================

Before and after
----------------

Release 1.1 is its released layout (run 12's database), measured again
here: its power over the same traffic window by ``signoff run --only
power`` with the window added to its configuration at ``676d575``, and its
clock by the new clock report. Power in mW over the traffic window
(11,814 to 15,870 ns), and over the whole workload run where named.

===================================  =============  ========  =========
Figure                               release 1.1    run 14    run 16
===================================  =============  ========  =========
Power, traffic window                106.08         104.77    68.97
  macro estimates                    36.00          36.00     36.00
  macros' Liberty figures            46.05          46.06     10.09
  standard cells                     24.03          22.72     22.88
Internal / switching / leakage       53.88 / 13.77  53.28 /   17.59 /
                                     / 2.43         13.11 /   12.98 /
                                                    2.38      2.40
Clock / sequential / combinational   5.49 / 6.76 /  4.91 /    5.00 /
group                                11.78          6.57 /    6.55 /
                                                    11.24     11.33
Power, whole workload run            96.7           96.28     54.52
IR drop at the window's power, VDD   not measured   1.73%     1.55%
===================================  =============  ========  =========

===================================  =============  ========  =========
Unit, mW (window)                    release 1.1    run 14    run 16
===================================  =============  ========  =========
Payload stages and buffers           6.57           6.36      6.42
Execute                              5.13           4.73      4.93
Clock tree buffers                   4.42           3.76      3.76
Realign                              1.99           2.06      2.08
Decode                               2.05           1.91      2.02
Bundle memory logic                  1.21           1.22      1.24
Header output                        0.99           0.99      0.96
Header input                         0.69           0.60      0.70
Hold buffers                         0.50           0.68      0.43
Action and template memory logic     0.26           0.25      0.17
Sequencer, register port, other      0.22           0.16      0.18
===================================  =============  ========  =========

=======================================  ===========  ======  ======
Cells by kind                            release 1.1  run 14  run 16
=======================================  ===========  ======  ======
Logic                                    37,194       37,117  37,174
Flops and the lockup latch               11,173       11,173  11,173
Repair and port buffers                  10,918       10,029  11,994
Hold buffers                             5,121        5,173   4,257
Clock tree buffers and inverters         1,535        898     922
Clock gates                              320          320     338
All (placed, taps and fill aside)        66,261       64,710  65,858
=======================================  ===========  ======  ======

==============================  ==============  ==============  ==============
Hold buffers (cells / mW)       release 1.1     run 14          run 16
==============================  ==============  ==============  ==============
Functional, flop to flop        2,413 / 0.413   3,177 / 0.585   1,853 / 0.293
Shift-mode scan                 2,535 / 0.086   1,847 / 0.095   2,282 / 0.136
Into a macro                    173 / 0.004     149 / 0.002     122 / 0.004
Share of the cell area          4.19%           4.38%           3.38%
==============================  ==============  ==============  ==============

==============================  ===============  ===============  ===============
Clock at SS, ps                 release 1.1      run 14           run 16
==============================  ===============  ===============  ===============
Flops, nominal arrival          218.1 to 251.1   228.5 to 268.5   240.4 to 279.7
Flops, latest late arrival      274.8            288.1            301.0
Macros, nominal arrival         187.6 to 261.6   209.3 to 284.5   252.0 to 306.4
Macros, latest late arrival     282.7            306.6            329.6
Skew, flops / all sinks         33.1 / 74.0      40.0 / 75.2      39.3 / 66.0
Skew at FF, all sinks           46.6             49.1             37.5
Cells from the port to a flop   6                7                7
Gated flops behind a buffer     8,578            5,638            5,481
==============================  ===============  ===============  ===============

Skew is the spread of the nominal arrivals (midpoint of early and late
arrival with 5% OCV), as sign-off takes it; the insertion limit is held
against the latest late arrival.

======================================  ============  ==========  ==========
Other figures                           release 1.1   run 14      run 16
======================================  ============  ==========  ==========
Setup, worst mode and corner (ps)       +57.5         +74.2       +80.4
Hold, worst mode and corner (ps)        +5.1          +7.1        +6.9
SLVT share                              8.93%         3.62%       5.81%
Scan chains (elements)                  347 to 352    349 to 351  349 to 351
Throughput, latency                     150.02 Mpps,  same        same
                                        13 cycles
======================================  ============  ==========  ==========

The standard cells of release 1.1 draw 1.3 mW more than run 14's, half of it
in its larger clock tree (1,535 cells against 898, 0.66 mW more). The saving of run 16
lies in the macros' clock pins, 43.60 mW in run 14 and 7.68 mW in run 16;
the estimates do not move and the standard cells gain 0.16 mW. Counted
with each macro once, the 36 mW estimate standing for the macros, run 14
would give 58.72 mW and run 16 58.88 mW (design review, G1).
