Run 10: release sign-off from a clean clone
===========================================

We cloned commit ``743e18e`` into an empty folder and ran
``make signoff SIGNOFF_FLAGS=--record`` (synthesis, every layout stage to
GDS, the hand-off views and both pictures, the sign-off command, then the
project's own checks), followed by
``signoff run signoff/mansoura_ae.toml --release --out build/signoff/release``.
``make signoff`` took 2,553 s and exited 0. ``signoff/pending`` is empty.

What changed since run 09 is all outside the RTL, which is still the frozen
one (``c446562``):

* The locked limits hold the die area to 54,195 to 54,196 um2, and the
  floorplan stage now takes the die from a frozen row count (704) instead
  of the netlist's area. The row count that the area gives is also 704, so
  the outline and the layout did not move: the final DEF of this run is
  byte-identical to run 09's, and the pictures that it drew are
  byte-identical to the committed ones.
* The sign-off configuration plants the two unit check faults, so the
  report has a faults check (2 of 2), and the goals check holds the die area
  (4 of 4 goals).
* The own checks now include the bench with the bound unit checks in both
  simulators and their fault cases, the four-state reset check with every
  macro's enables on the RTL and both netlists and three fault cases, the
  clock report with one line for each clock gate, the standalone SDC
  against the project's constraints, and the Liberty views against the
  port budgets.
* The Liberty views are now written after the SPEF is read back. Run 09's
  views had no wire parasitics in their arcs (payload out clock-to-output
  321.1 ps at SS, now 621.6 ps).

Sign-off report (the full excerpt is ``10-signoff-excerpt.txt``)::

   PASS  slack        36 of 36 items passed, 486 s
   PASS  clocks       16 of 16 items passed, 1685 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 194 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mansoura_ae: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff.csv`` as this run wrote it equals the committed file of run 09,
so every recorded figure is unchanged.

=====================================  ==============  ==============
Figure                                 Run 09          Run 10
=====================================  ==============  ==============
Sign-off checks passed                 30              30 (faults new,
                                                       record written)
Setup slack, worst mode and corner     +72.3 ps        +72.3 ps
Hold slack, worst mode and corner      +5.1 ps         +5.1 ps
Die area                               54,195.6 um2    54,195.6 um2
Placed cells, cell area                65,628,         65,628,
                                       9,886.0 um2     9,886.0 um2
Clock insertion, flops at SS           217.6 to 264.9  217.6 to 264.9
Clock insertion, macro pins at SS      187.0 to 279.8  187.0 to 279.8
Clock skew, all sinks, SS / FF         71.9 / 45.7     71.9 / 45.7
Hold buffers, flops / macro pins       4.05% / 0.12%   4.05% / 0.12%
SLVT share                             8.75%           8.75%
IR drop                                1.82%           1.82%
Power                                  96.7 mW         96.7 mW
Throughput, latency                    150.02 Mpps, 13 150.02 Mpps, 13
Mutants, seed 3 draw                   29 of 30        30 of 30
Payload out clock-to-output in the     321.1 ps (no    621.6 ps
SS Liberty view                        wires)
=====================================  ==============  ==============

Every own check passed. The floorplan and scan rules passed 30 of 30, the
scan shift simulation found no fault in 32 chains, the four-state check
passed on the RTL and both netlists (18 of 18 macros, 4,410 enable samples,
none unknown or active), the SDC comparison found 114 figures within 1 ps
and no warning, and the budget table passed all 18 port groups. Every bad
case failed with its expected message. The standalone SDC's worst slack
against the project's constraints (router's extraction, ps):

==========  ===========  ===========  ==========  ==========
Mode        Setup, ours  Setup, SDC   Hold, ours  Hold, SDC
==========  ===========  ===========  ==========  ==========
func SS     66.38        66.38        17.81       17.81
func TT     227.28       227.50       9.60        9.60
func FF     279.85       279.47       5.09        5.09
shift SS    793.12       793.54       17.81       17.81
shift TT    882.13       882.35       9.60        9.60
shift FF    930.03       929.65       5.09        5.09
==========  ===========  ===========  ==========  ==========

The release run followed in the same clone and took 2,003 s. It ran every
check again, compared the figures with ``runs/signoff.csv`` and found all
within their bounds, and passed with nothing open::

   PASS  faults       2 of 2 items passed, 183 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mansoura_ae: 31 passed; not applicable: frozen, antenna, levels

Not checked in this run: a flat timing run across a hierarchy (the block is
flat), the fakeram macros beyond their abstract typical-only models, and the
block inside the chip's floorplan.
