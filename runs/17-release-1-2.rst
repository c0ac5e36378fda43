Run 17: release 1.2 from a clean clone
======================================

We cloned commit ``872b6e1`` into an empty folder (its ``build/`` a link to
an empty folder) and ran, at the flow's fixed thread counts::

    make signoff
    signoff run signoff/mansoura_ae.toml --release --out build/signoff/release

``make signoff`` built release 1.2 from synthesis to GDS, its views and
pictures, ran sign-off and every own check, and exited 0 after 4,047 s.
The release run started once sign-off inside ``make signoff`` had passed,
while the own checks ran, and took 2,772 s and exited 0. ``tb/pending`` was empty
throughout, and the clone's working tree stayed clean: the pictures came
out byte-identical to the committed ones and the record figures within
their bounds.

Results
-------

* ``make signoff``: SIGNOFF PASS, 31 checks (record among them); not
  applicable: frozen, antenna, levels. The final DEF is byte-identical to
  run 16's. Power 68.97 mW over the traffic window against the 94.29 mW
  goal, setup +80.4 ps, hold +6.9 ps, 150.02 Mpps, 13 cycles.
* ``--release``: SIGNOFF PASS, 31 checks (faults and record among them);
  not applicable: frozen, antenna (the kit has no antenna rules), levels.
* Own checks, each on its bad inputs too: bench in both simulators with the
  unit checks and the macro clock-gate check, and their three fault cases;
  the bench of resets during counter writes (seeds 1 to 3, both
  simulators) and its damaged copy; the sequential proofs of the three SRAM
  wrappers (64, 128 and 256 of their bits proved in 47, 112 and 272 s) and
  the wrapper whose gate takes ``we``, found not equal; the four-state reset
  check on the RTL and both netlists (10,890 macro enable samples) and its
  four fault cases; scan shift simulation (32 chains of 349 and 350 flops)
  and its damaged inputs; SLVT share 5.81%; floorplan and scan rules; clock
  report (hold buffers 3.38%); standalone SDC (114 figures within 1.0 ps);
  Liberty budgets (18 groups); the abstract against release 1.0's (outline
  and 2,408 pins equal) and its moved pin. All passed.

CI (``.ci/run``) ran from a fresh clone of ``872b6e1`` beside the release
run: 23 steps passed in 1,449 s, above the 20 minutes it aims at while the
release run shared the machine.

Not run for the release: a flat timing run across a hierarchy (the block
is flat), any check on silicon models of the fakeram macros (there are
none), and the block inside the chip's own floorplan.
