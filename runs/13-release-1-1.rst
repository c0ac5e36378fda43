Run 13: release 1.1 from a clean clone
======================================

We cloned commit ``676d575`` into an empty folder (its ``build/`` a link to
an empty folder) and ran, at the flow's fixed thread counts::

    make signoff
    signoff run signoff/mansoura_ae_eco.toml --release --out build/signoff/release_eco

``make signoff`` rebuilt release 1.0 from synthesis to GDS, its views and
pictures, and ran its sign-off and every 1.0 own check; then ``make
eco-signoff`` patched the sources, synthesized them, ran the ECO stage on
the 1.0 database, wrote the ECO's GDS and views, and ran the ECO's sign-off
and every own check of 1.1. It exited 0 after 6,064 s. The release run then
took 1,880 s and exited 0. ``signoff/pending`` was empty throughout.

Results
-------

* 1.0 (``signoff/mansoura_ae.toml``): SIGNOFF PASS, 31 checks (the record
  check among them, all figures within their bounds of
  ``runs/signoff.csv``); not applicable: frozen, antenna, levels. The final
  DEF is byte-identical to the one rebuilt in run 12's checkout, which run
  11 had found byte-identical to run 10's.
* 1.1 (``signoff/mansoura_ae_eco.toml``) in ``make signoff``: SIGNOFF PASS,
  31 checks, record included; the ECO's final DEF is byte-identical to run
  12's.
* 1.1 with ``--release``: SIGNOFF PASS, 31 checks; not applicable: antenna
  (the kit has no antenna rules), levels, faults (none listed). Setup
  +57.5 ps, hold +5.1 ps, 150.02 Mpps, 13 cycles, as in run 12.
* Own checks of both releases, each on its bad inputs too: bench in both
  simulators with the unit checks' planted faults; four-state reset check
  on the RTL and both netlists (1.0: 4,410 macro-enable samples; 1.1:
  10,890, and the 96 counter flops known and cleared) and its fault cases;
  scan shift simulation (1.0: 32 chains of 347 and 348 flops; 1.1: 347 to
  352) and its damaged inputs; SLVT share; floorplan and scan rules (30 of
  30 each); clock report (hold buffers 4.17% and 4.19%); the ECO's clock
  shift, 4.95 ps against 5 ps, and its case; standalone SDC (114 figures
  within 1.0 ps, each); Liberty budgets (18 groups, each); the ECO's LEF
  against 1.0's (outline and 2,408 pins equal) and its case. All passed.

``runs/13-release-excerpt.txt`` holds the sign-off lines of the three
runs.

Not run: the flat timing of the block inside the chip, and any check on
silicon models of the fakeram macros (there are none).
