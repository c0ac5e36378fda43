Run 24: release 1.3 from a clean clone
======================================

We cloned commit ``34384d3`` into a folder beside the folder of locked
files, so that the lock check compares them, with ``build/`` a link to an
empty folder, and ran, at the flow's fixed thread counts::

    make signoff
    signoff run signoff/mansoura_ae.toml --release --out build/signoff/release

``make signoff`` built release 1.3 from synthesis to GDS, its views and
pictures, ran sign-off and every own check, and exited 0 after
7,035 s. The release run started once sign-off inside ``make signoff``
had passed, while the own checks ran, and took 3,864 s and exited
0. ``tb/pending`` was empty throughout. The final DEF is
byte-identical to run 23's (sha1 ``f65c9180``), so run 23's figures on that
layout (whole-workload power, class tables) hold for the release. The
clone's working tree changed in its two pictures only, which ``make
signoff`` draws anew from the new layout; they are committed after this
run.

Results
-------

* ``make signoff``: SIGNOFF PASS, 31 checks (record among them, 19 of 19
  items within 2% of ``runs/signoff.csv``); not applicable: frozen,
  antenna (the kit has no antenna rules), levels. Every goal met: setup
  +49.96 ps (goal 20), hold +7.3 ps (goal 5; the worst in both modes is a
  scan-in path at FF), power 72.68 mW over the traffic window (goal 94.29),
  IR drop 1.50% on VDD and 1.14% on VSS, 166.67 Mpps, 13 cycles, 49,166
  synthesized cells, cell area 9,987.6 um2. Bench 16 of 16 items at
  1,000 ps.
* ``--release``: SIGNOFF PASS, 31 checks (faults and record among
  them; the faults check planted the project's own two faults, and each
  turned a passing item into a failing one); not applicable: frozen,
  antenna, levels. Same figures as ``make signoff``. Sign-off noted that
  the project's copies for the fault check left out 128 built files of
  over 1 MB, since the project with its build is over 3 GB.
* Own checks, each on its bad inputs too, all passed:

  ==========================================  ==========================================
  check                                       result
  ==========================================  ==========================================
  core period                                 1,000 ps in all five places; a func SDC at
                                              1,111 ps fails
  bench, both simulators, unit checks         twelve runs each; three planted faults fail
                                              in both simulators with their messages
  resets during counter writes                12 of 12 at 1,000 and 1,111 ps (20 of 20
                                              phase bins hit at 1,000 ps); sweep 123 of
                                              123 from 800 to 1,200 ps; damaged copy and
                                              both clock faults fail every run
  four-state reset check                      RTL, synthesized and routed netlists (793
                                              samples, 10,890 macro enable samples); four
                                              fault cases fail
  wrapper proofs against release 1.1          64, 128 and 256 bits proved (66, 105 and
                                              210 s); the damaged wrapper fails
  macro-model copies against locked models    64, 128 and 256 bits proved (98, 222 and
                                              486 s); the damaged copy fails on bit 127
  scan shift simulation                       32 chains of 349 and 350 flops, no fault;
                                              damaged inputs fail
  clock report                                skew 74.4 ps at SS, 44.5 ps at FF; hold
                                              buffers 4.71%; bad reports fail
  SLVT share                                  12.98%; the over-share case fails
  floorplan and scan rules                    pass; the bad floorplan fails
  standalone SDC against our constraints      114 figures, all 0.00 ps apart; both cases
                                              fail for their reasons
  Liberty views against the port budgets      18 groups within budget; short header input
                                              fails
  abstract against release 1.0                outline and 2,408 pins equal; a moved pin
                                              fails
  pictures                                    drawn; a DEF without routing fails
  ==========================================  ==========================================

``runs/24-release-excerpt.txt`` holds the verdict lines of both sign-off
commands and the own checks' result lines, each part labelled.

Hand-off views
--------------

``make views`` wrote the GDS, the abstract LEF (outline and all 2,408 pins
equal to release 1.0's), the netlist, the pin order (equal to the committed
one, by sign-off), SPEF and Liberty for SS, TT and FF (each corner in a
session of its own, from constraints without the port drivers), and the
standalone SDC of each mode with a reference pin per clock and corner. The
mean clock arrivals are 240.7, 177.8 and 143.0 ps for ``clk`` and 136.0,
103.2 and 85.6 ps for ``mgmt_clk`` at SS, TT and FF; the Liberty budget
table is in the integration notes.

Release 1.2 in a clone made in an empty directory
-------------------------------------------------

In ``/var/cache`` we cloned the repository into an otherwise empty folder,
checked out ``872b6e1`` and ran ``signoff run signoff/mansoura_ae.toml
--only lock,design --out build/signoff/lock_design``: design PASS (14 of 14
items, 6 s), lock not applicable ("there is no ... lock, so nothing was
compared"). Sign-off therefore held release 1.2 to its own committed
limits and bench. The whole rebuild of 1.2 was not repeated.

CI
--

``.ci/run`` timed alone on the machine from a fresh clone of ``c13d432``
(one lane): 26 steps passed in 2,473 s. Commit ``34384d3`` runs the steps
in two lanes side by side and builds the three unit-check faults at once.
Timed alone on the machine from a fresh clone of ``34384d3`` after the
release run, it passed 26 steps in 1,167 s (19.5 minutes); the longest
lane was the function checks (547 s), the bench (260 s), the unit-check
faults (299 s) and the reset-write benches.

Not run for the release: a flat timing run across a hierarchy (the block
is flat), any check on silicon models of the fakeram macros (there are
none), and the block inside the chip's own floorplan.
