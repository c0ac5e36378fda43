Run 34: release 1.5 from a clean clone
======================================

Release 1.5 is commit ``f7a0568``. We cloned it into ``/work/rel15``,
beside the folder of locked files, with an empty ``build/``, and ran the
three release commands one after the other:

* ``make signoff``: exit 0 after 7,073 s, SIGNOFF PASS for both
  configurations (31 and 32 checks), every own check passing.
* ``signoff run signoff/mansoura_ae_eco.toml --release --out
  build/signoff/release_eco``: exit 0 after 2,496 s, SIGNOFF PASS, 32 checks.
* ``signoff run signoff/mansoura_ae.toml --release --out
  build/signoff/release``: exit 0 after 1,991 s, SIGNOFF PASS, 31 checks.

``make signoff`` built release 1.4 from synthesis to GDS and its views,
then the patched copies, the patched RTL's netlist, the ECO on the 1.4
database and the ECO's views, and ran both configurations and every own
check. ``tb/pending`` is empty, and no ``signoff/pending`` exists. The
record check of each configuration compared its figures with
``runs/signoff.csv`` (19 of 19 within 2% for 1.4 against run 30, and for
the ECO against run 33). The 1.4 final DEF is byte-identical to run 30's
(sha1 ``de09ef81``), the ECO's DEF to runs 32 and 33 (``7f0643ba``), and the
ECO's GDS has the same shapes on every layer as the GDS on which run 32's
twelve further DRC draws ran (``make eco-gds-layers`` on the two files:
0 of 46 layers differ; the files differ only in their date stamps). The
clone's tree was clean after the run, and the unit picture it drew equals
the committed ``runs/units-1-5.png``.

The excerpt ``runs/34-release-excerpt.txt`` holds the verdict lines of the
sign-off runs and the own checks' results, in six labelled parts.

=========================================  ==============================  ==============================
figure                                     release 1.5 (ECO, run 34)       release 1.4 (run 34's rebuild)
=========================================  ==============================  ==============================
setup, SS                                  +64.3 ps (ready register)       +68.3 ps
hold, worst corner (FF), both modes        +6.7 ps                         +6.7 ps
power over the traffic window              73.03 mW                        73.03 mW
IR drop, VDD / VSS                         1.30 / 1.04%                    1.30 / 1.04%
throughput, latency                        166.67 Mpps, 13 cycles          166.67 Mpps, 13 cycles
synthesized cells (sign-off)               49,364 (patched RTL)            49,166
placed cells (sign-off), cell area         68,282, 10,195.3 um2            68,282, 10,195.3 um2
cells added, removed, moved, resized       0, 0, 0, 0                      
nets rerouted                              44 (at most 44)                 
frozen items                               7 of 7 unchanged                
clock, flops / macros latest, SS           287.5 / 308.2 ps                287.4 / 308.2 ps
skew, flops / all sinks SS, all FF         46.6 / 63.2, 45.9 ps            46.6 / 63.2, 46.1 ps
SLVT share, hold-buffer share              20.74%, 4.50%                   20.74%, 4.50%
Liberty views against the port budgets     18 groups within                18 groups within
=========================================  ==============================  ==============================

The Liberty row of the ECO comes from ``make lib-budgets`` run by hand on
the ECO's views of the development build (the same DEF); ``make signoff``
runs it on 1.4's views only. The touched ends' before-and-after table that
``make signoff`` wrote (``make eco-end-slack-signoff``) equals
``runs/33-touched-ends.txt``.

What was not run: the further DRC draws were not repeated in the clone,
since the GDS shapes equal those that run 32 drew.

After the three commands, with nothing else running, ``.ci/run`` from a
fresh clone of ``9c7c010`` (release 1.5's sources with runs 31 to 34's
records) passed 31 steps in 766 s, against 640 s for 29 steps on release
1.4. The new lane's two steps (``make eco-src`` and the ECO configuration's
lock, design, bench and mutants) took 413 s beside the other two lanes.
