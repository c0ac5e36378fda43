Run 08: whole sign-off from a clean clone
=========================================

To show that the committed files alone rebuild and pass, we cloned commit
``fe25b06`` into an empty folder and ran ``make signoff`` there, with no
build results at all. Synthesis, the layout flow to GDS and views, the
sign-off command and the project's own checks all ran from scratch in
about 44 minutes on this machine. The excerpt of the report is in
``runs/08-signoff-excerpt.txt``::

    SIGNOFF PASS mansoura_ae: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` from
run 07 and passed, and every figure came out equal to run 07's (setup
+72.3 ps, hold +5.1 ps, cell area 9,886 um2, 1,205,409 um of wire), as did
the routed wire length of every stage, the abstract LEF and the pin order.
The flow repeats exactly at its fixed thread counts.

Every own check passed again: the floorplan and scan rules (30 of 30), the
clock report (skew 71.9 ps at SS, hold buffers 4.17% of the cell area), the
SLVT share (8.75%), the scan shift simulation through all 32 chains and the
four-state reset check, and each of them failed on its bad input as it
must.

The same run in a clean clone of ``8dec4c9`` (run 09), which adds the
rebuilt check on the committed pin order and the clock report's split of
the hold buffers, gave SIGNOFF PASS with 30 checks and the same figures.
