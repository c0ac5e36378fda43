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

Each ran after sign-off in the same ``make signoff``; every one passed
but the standalone SDC comparison.

=============================  ==============================================
check                          result
=============================  ==============================================
core period                    1,000 ps in all five places; a func SDC at
                               1,111 ps fails
bench, both simulators         12 of 12 with the unit checks; the three unit
                               faults fail in both, as they must
resets during counter writes   pass; every run fails on the damaged copy
four-state check               RTL and both netlists pass (793 samples,
                               10,890 of macro enables); four damaged copies
                               fail with their own messages
floorplan and scan rules       pass; the bad floorplan fails
clock report                   pass: flops nominal 219.8 to 268.4 ps, latest
                               289.0 ps; macro pins nominal up to 294.2 ps,
                               latest 318.0 ps; skew 48.6 (flops) / 74.5 ps
                               (all) at SS, 44.6 ps at FF; hold buffers 6.01%
SLVT share                     12.64% (8,597 of 68,028); the bad case fails
scan shift simulation          32 chains of 349 to 350 flops, lockup latch,
                               18 macros held; damaged inputs fail
Liberty budgets                18 groups within their budgets; the case fails
abstract against release 1.0   outline and 2,408 pins equal; a moved pin fails
standalone SDC comparison      FAIL: 41 findings over 6 runs, each a port
                               group's slack 1.0 to 1.4 ps apart (limit
                               1 ps), e.g. header input setup at SS +40.81
                               ps by the project's constraints and +41.84 by
                               the standalone SDC
sequential proofs              the three SRAM wrappers equal to release
                               1.1's (54, 108 and 246 s); a wrapper gated by
                               the write enable is found not equal
=============================  ==============================================

``make signoff`` ended with exit 2 after 6,040 s, on the one failing own
check.

The standalone SDC resolves the mean clock arrival to one register clock
pin per clock for every corner (a weakness listed since release 1.0). In
this layout that pin sits about 1.3 ps from the mean arrival at SS and on
the other side of it at TT, so every port group moves by that much; the
check's 1 ps tolerance fails. The timing itself passes either way (the
smallest figure is +40.8 ps). It stays open in ``tb/pending``
(``release-1.3:sdc-compare``); the fix is a reference pin chosen per corner,
or a pin whose arrival lies within the tolerance at every corner.

What closure still needs
------------------------

No path class fails at 1,000 ps: by sign-off, setup is +50.5 ps (worst
class header input, then the bundle memories' clock-gate enables; decode,
execute and realign +53.8 ps and more by the class timer on run 20a), hold
+8.0 ps (shift mode at FF, register-port bits), and every goal is met. What
remains before a release, each with its expected gain:

* The standalone SDC: a reference pin per corner, or one within 1 ps of
  the mean arrival at every corner; gain: ``make sdc-compare`` passes (41
  findings of 1.0 to 1.4 ps to none), no timing change.
* The shift-mode hold repair aimed at the register-port endpoints alone
  rather than the router's whole-design repair; gain: about 1,800 fewer
  hold cells (hold share from 6.0% to about 4.7%, about 0.18 mW at the
  hold buffers' 0.10 uW a cell in run 21), hold kept at +5 ps or more.
* The bench: lock it again as it stands (S1), and decide whether the
  joined-candidate rule of its calibration and the reset-write bench's
  single alignment are acceptable or need a second clock sequence; no
  figure changes.
* The proof models: prove the wrapper proofs' macro-model copies equal to
  the locked models with the equivalence tool.
* CI at 1,000 ps was not timed alone on the machine this time.
