Run 30: release 1.4 from a clean clone, and release 1.3 rebuilt
================================================================

Release 1.4 is commit ``ef5368a``. We cloned it into ``/work/rel14``,
beside the folder of locked files, with an empty ``build/``, and ran the
two release commands one after the other:

==========================================================  ======  ========  ==================
command                                                     exit    time      verdict
==========================================================  ======  ========  ==================
``make signoff``                                            0       3,686 s   SIGNOFF PASS, 31
                                                                              checks; every own
                                                                              check passes
``signoff run signoff/mansoura_ae.toml --release --out      0       1,798 s   SIGNOFF PASS, 31
build/signoff/release``                                                       checks
==========================================================  ======  ========  ==================

``tb/pending`` is empty, and no ``signoff/pending`` exists. The record
check compared the figures with ``runs/signoff.csv`` of run 28 (19 of 19
within 2%), and the final DEF is byte-identical to run 28's (sha1
``de09ef81``), the layout on which the trial of run 29 was made. The
excerpt ``runs/30-release-excerpt.txt`` holds the verdict lines of both
commands and the own checks' results, in four labelled parts.

=========================================  ==============================
figure                                     release 1.4 (run 30)
=========================================  ==============================
setup, SS / TT / FF                        +68.3 / +181.7 / +218.9 ps
hold, worst corner (FF), both modes        +6.7 ps
power over the traffic window              73.03 mW
IR drop, VDD / VSS                         1.30 / 1.04%
throughput, latency                        166.67 Mpps, 13 cycles
placed cells (sign-off), cell area         68,282, 10,195.3 um2
skew over all ``clk`` sinks, SS / FF       63.2 / 46.1 ps
SLVT share, hold-buffer share              20.74%, 4.50%
spare groups, reach                        59, worst 17.80 um
scan chains                                26 of 353, 6 of 352 flops
=========================================  ==============================

The comparison with release 1.3 and the figures with and without the spares
are in the releases document.

Release 1.3 rebuilt
-------------------

Release 1.3 was rebuilt from ``34384d3`` in a clone made in an empty
directory (``/var/cache/mansoura_ae/empty13/mansoura_ae``, with no folder of
locked files beside it), at the same time as the release 1.4 run.
``make signoff`` gave SIGNOFF PASS (30 checks; lock not applicable, since
there is nothing to compare, and record 19 of 19), with exit 0 after 3,674 s and every own check passing. The release run of 1.3 was not repeated there. Its final DEF is
byte-identical to run 24's (sha1 ``f65c9180``).

CI
--

After both runs, with nothing else running on the machine, ``.ci/run``
from a fresh clone of ``24f7745`` (release 1.4's sources with the trial's
files and the records of runs 25 to 29) and an empty home passed 29 steps
in 640 s, against 1,167 s for 26 steps on release 1.3. The three new steps
build the legalized placement and run the spare check and its damaged
copies on it (24 s together).
