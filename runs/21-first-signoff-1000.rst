Run 21: the first whole sign-off at 1,000 ps
=============================================

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``71bf2fd`` beside the folder of locked files (so the lock check
ran), with an empty ``build/``: synthesis at 1,000 ps, every layout stage with the
shift-mode routed repair of run 20b (margin 8 ps), GDS, views and pictures,
the sign-off command, then the project's own checks. The bench in it is
``a72e0c1``'s (240 calibration reads a phase; ``1c2e445`` later raised that
to 1,000 for a four-state run at 810 ps, which sign-off does not run).

Sign-off
--------

SIGNOFF PASS, 30 checks (not applicable: frozen, antenna, levels; record
written, not compared, since the period changed every figure). Lock passes
(the bench is out of the lock for its one change, review S1). Every goal
passes:

=================================  ==================  ===============  ==============
figure                             run 21 (1,000 ps)   goal or limit    release 1.2
=================================  ==================  ===============  ==============
setup slack                        +50.5 ps            at least 20 ps   +80.4 ps
hold slack                         +8.0 ps             at least 5 ps    +6.9 ps
power, traffic window              72.74 mW            at most 94.29    68.97 mW
  macro estimates                  36.00 mW                             36.00 mW
  macros' Liberty figures          10.96 mW                             10.09 mW
  standard cells                   25.78 mW                             22.88 mW
static IR drop, VDD / VSS          1.50% / 1.14%       at most 3%       1.55% (VDD)
throughput, six-bundle lists       166.67 Mpps         at least 166.6   150.02 Mpps
latency                            13 cycles           at most 15       13 cycles
synthesized cells                  49,166              about 50,000     48,821
cell area                          10,127 um2                           9,922.5 um2
die area                           54,196 um2          frozen           54,196 um2
=================================  ==================  ===============  ==============

The traffic window is 11,059 to 14,710 ns of the workload run (the bench's
FIGURE lines at 1,000 ps), and the management clock ran at 4.0005 ns on
average there. Power rose by 3.77 mW over release 1.2, less than the
plan's estimate of about 11% for the faster clock: the standard cells
+2.90 mW and the macros' Liberty figures +0.87 mW. The hold buffers draw
0.74 mW (7,390 cells, 608.2 um2, 6.0% of the cell area, against 3.38% in
release 1.2); ``scripts/power_breakdown.py`` gave the split.

Path classes of the routed database are those of run 20b's flow (the same
stages at the same thread counts); by sign-off, setup +50.5 ps and hold
+8.0 ps, with no class failing.

Own checks
----------

See the table below; each ran after sign-off in the same ``make signoff``.
