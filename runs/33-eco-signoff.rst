Run 33: the whole ECO configuration with the patched benches
=============================================================

With the model and bench patches in (``eco/model.patch``, ``eco/tb.patch``),
we ran the ECO configuration's function checks alone and then the whole
configuration with ``--record`` on run 32's ECO layout (DEF sha1
``7f0643ba``), at the commit that added the patches and the review rows.

Function checks
---------------

``signoff run signoff/mansoura_ae_eco.toml --only lock,design,bench,mutants,coverage``
passed every check (folder ``eco_function1``, 1,373 s while twelve DRC
draws and our own benches ran beside it):

=========  ====================================================================
check      result
=========  ====================================================================
lock       2 of 2; the locked limits, model and bench are unchanged
design     14 of 14, with the patched RTL, model and benches under ``build/eco``
bench      16 of 16; the workload gives 166.67 Mpps and 13 cycles, traffic
           window 11,087 to 14,738 ns
coverage   lines and branches 100% by the bench alone
mutants    100% of all and of control mutants caught; two redrawn by rule
           (a RAM's idle pins or unused reads)
=========  ====================================================================

No mutant survived, so no test had to be added. The patched bench's
workload window moved 28 ns against release 1.4, because every run now
writes 0x4006 after both resets.

Whole configuration
-------------------

``signoff run signoff/mansoura_ae_eco.toml --record`` took 2,429 s and gave
``SIGNOFF PASS mansoura_ae_eco: 31 passed; not applicable: antenna, levels,
record``. The goals::

   bench_mpps            166.67 (at least 166.6)
   bench_latency_cycles  13 (at most 15)
   cells_added           0 (at most 0)
   cells_removed         0 (at most 0)
   cells_moved           0 (at most 0)
   cells_resized         0 (at most 0)
   nets_rerouted         44 (at most 44)
   setup_slack_ns        0.064284 (at least 0.02)
   hold_slack_ns         0.006683 (at least 0.005)
   power_mw              73.032 (at most 94.29)

=====================================  ==============  ===============
figure                                 release 1.4     ECO (run 33)
=====================================  ==============  ===============
setup, SS                              +68.3 ps        +64.3 ps
hold, FF                               +6.7 ps         +6.7 ps
power over the traffic window          73.03 mW        73.03 mW
IR drop, VDD / VSS                     1.30 / 1.04%    1.30 / 1.04%
synthesized cells (sign-off's count)   49,166          49,364
placed cells (sign-off)                68,282          68,282
signal wire                            1,176,580 um    1,177,090 um
=====================================  ==============  ===============

The synthesized count is that of the resynthesized patched RTL, which
equivalence compares with the ECO netlist; the layout's cells are 1.4's.
The power equals release 1.4's to four figures: the new gates toggle
rarely, the pause flop was already clocked as a spare, and the window
holds the same traffic. Gate-level simulation passed 24 of 24 runs on the
synthesized and final netlists, and the faults check planted both unit
check faults in copies of the project and saw ``make eco-bench`` fail on
each.

Our own checks on the patched copies and the ECO layout all passed (runs
of ``make eco-*``):

================================  =============================================
check                             result
================================  =============================================
bench, Verilator                  12 of 12, 166.67 Mpps and 13 cycles
bench, four-state simulator       12 of 12
reset-write bench                 12 of 12 (three seeds, 1,000 and 1,111 ps,
                                  both simulators), every phase bin hit
four-state reset check            pass on the patched RTL, its synthesis and
                                  the ECO netlist, 7 of 7 status accesses
scan shift, clock report, SLVT,   as in run 32
spare check, LEF and pins, GDS
layers
================================  =============================================

Run 34, the release, repeats all of this from a clean clone.
