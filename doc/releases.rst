Releases
========

Every release of ``mansoura_ae`` fits the same slot. Outline, pins, pin
order and supply pins are release 1.0's, and the register map is 1.1's from
release 1.1 on. A release is a commit that a run signed off from a clean
clone.

=======  ===========  =======================================================  =============
release  commit       what it is                                               signed off in
=======  ===========  =======================================================  =============
1.0      ``743e18e``  first layout, with 16-bit read-only status counters      run 10
1.1      ``676d575``  32-bit writable counters and the revision register, as   run 13
                      an ECO on the 1.0 layout
1.2      ``872b6e1``  the 1.1 function laid out afresh for lower power at      runs 16 and 17
                      full traffic, with a clock gate in front of each macro
1.3      ``34384d3``  the 1.2 function at a 1,000 ps core clock (1.0 GHz       run 24
                      speed grade), which also serves the 0.9 GHz slot
1.4      ``ef5368a``  the 1.3 function laid out afresh with 59 spare-cell      run 30
                      groups for metal-only changes
1.5      ``f7a0568``  the intake pause and idle status at 0x4006, a            run 34
                      metal-only ECO of the 1.4 layout with 21 spare cells
1.6      ``761298a``  the 1.5 function with the core reset's register          run 37
                      handshake mended, laid out afresh
=======  ===========  =======================================================  =============

The figures of the present release stand in the README against the
specification's targets. This page keeps the earlier ones.

Release 1.5
-----------

Release 1.5 added the intake pause and idle status word at 0x4006 and the
revision word 0x00000102 to release 1.4's routed database in metal and vias
alone, with 21 of its spare cells (floorplan document, "Release 1.5 ECO
plan"). No cell was added, removed, moved or resized, the clock tree and the
base layers are 1.4's, and 12 mask layers (M2 to M7, V1 to V6) change. Run
34 signed it off in a clean clone of ``f7a0568``: ``make signoff`` gave
SIGNOFF PASS for release 1.4 and for the ECO with every own check passing,
and both release runs gave SIGNOFF PASS. Its figures (run 34):

=============================================  ==============================
figure                                         release 1.5 (run 34)
=============================================  ==============================
setup, SS, both modes                          +64.3 ps (the input ready
                                               register; +68.3 ps in 1.4)
hold, every corner, both modes                 +6.7 ps (FF)
power over the traffic window                  73.03 mW
IR drop, VDD / VSS                             1.30 / 1.04%
throughput, latency                            166.67 Mpps, 13 cycles
synthesized cells, placed cells (sign-off)     49,364, 68,282
clock insertion, flops / macro pins, latest    287.5 / 308.2 ps
skew, flops / all sinks (SS), all sinks (FF)   46.6 / 63.2 ps, 45.9 ps
SLVT share, hold-buffer share                  20.74%, 4.50%
ECO: cells added, removed, moved, resized      0
ECO: nets rerouted                             44 of the plan's 44
DRC, LVS                                       pass; DRC on 13 draws, 6
                                               windows of new metal never
                                               drawn
=============================================  ==============================

Its core reset could make the core serve a finished register access again
(releases 1.0 to 1.5 share that register port), which release 1.6 mends.
Its open weaknesses were those that the README lists for 1.6, with two more:
six DRC windows that held the ECO's new metal were drawn by none of
sign-off's 13 draws, and the SLVT share needed the base layers to change.

Release 1.4
-----------

Release 1.4 is release 1.3's function and 1,000 ps core clock in release
1.0's slot, laid out afresh with 59 groups of spare cells so that small
changes of logic can later be made in metal and vias alone (floorplan
document, "Spare cells"). No RTL changed, and the synthesized netlist is
1.3's. Run 30 signed it off in a clean clone of ``ef5368a`` beside the folder
of locked files, and its final DEF is byte-identical to run 28's. Each
figure beside release 1.3's (run 24):

=============================================  ===================  ===================  ============
figure                                         release 1.4          release 1.3          goal
=============================================  ===================  ===================  ============
setup, SS, both modes                          +68.3 ps             +49.96 ps            >= 20 ps
hold, every corner, both modes                 +6.7 ps (FF)         +7.3 ps (FF)         >= 5 ps
power over the traffic window                  73.03 mW             72.68 mW             <= 94.29 mW
IR drop, VDD / VSS                             1.30 / 1.04%         1.50 / 1.14%         <= 3%
clock insertion, flops, latest late (SS)       287.4 ps             289.8 ps             <= 350 ps
clock insertion, macro pins, latest late (SS)  308.2 ps             318.0 ps             <= 350 ps
skew, flops / all sinks (SS)                   46.6 / 63.2 ps       49.4 / 74.4 ps       <= 80 ps
skew, all sinks (FF)                           46.1 ps              44.5 ps              <= 80 ps
SLVT share                                     20.74%               12.98%               <= 25%
hold buffers (share of cell area)              4.50%, 5,536 cells   4.71%, 5,602 cells   < 10%
scan chains                                    26 of 353, 6 of 352  28 of 349, 4 of 350  within 10%
throughput, latency                            166.67 Mpps, 13      166.67 Mpps, 13      >= 166.6,
                                                                                         <= 15
DRC, LVS                                       pass                 pass                 pass
=============================================  ===================  ===================  ============

The spares move these figures (run 28, flow's counts unless named):

=========================================  =============  ================
figure                                     with spares    without spares
=========================================  =============  ================
placed cells (sign-off, ties counted)      68,282         66,630
placed cells (flow, without ties)          68,163         66,629
standard-cell area (flow)                  10,190.1 um2   9,997.4 um2
utilization of the core                    56.08%         55.72%
hold-buffer share of the cell area         4.50%          4.59%
power over the traffic window              73.03 mW       72.88 mW
leakage (sign-off's power corner)          2.548 mW       2.546 mW
=========================================  =============  ================

The columns without spares subtract the spare cells' own figures from the
same layout. They are not a layout without spares, whose placement and
tree would differ (release 1.3 is that layout). The spares draw 0.148 mW,
nearly all of it in their flops' clock pins.

Closed in release 1.4: the spare plan and its stage, the spare check with
its four damaged copies, the spare list as a view, the trial metal-only
change (run 29), the macros' own clock gates as ICGx8DC (run 28), the
routed repair's margins (runs 25 to 27), and the cause of the two
simulators' different header counts (verification document). The open
weaknesses are in the README.

Release 1.3
-----------

Release 1.3 is release 1.2's function in release 1.0's slot at a 1,000 ps
core clock. Run 24 signed it off in a clean clone of ``34384d3`` beside the
folder of locked files (``runs/24-release-1-3.rst``). Its final DEF is
byte-identical to run 23's. These items were closed in it:

* The core clock at 1,000 ps stands in the limits, design.json, both modes'
  constraints and the documents (``make check-period``). The baseline and
  the path classes are runs 18 and 19. Sign-off gives setup +49.96 ps and
  hold +7.3 ps.
* The bench decides the counter access edge at any core period and is
  locked again as it stands at ``1c2e445`` (lock check 3 of 3). Counted in
  instrumented copies, it makes 42 exact access-edge checks in the
  ``registers`` run at every period measured, the same 42 as release 1.2's
  bench at 1,111 ps (seeds 1 to 3), so that count is not weakened (run 22).
* The bench of resets during counter writes sweeps the management clock's
  phase. It hits every 50 ps bin at 1,000 ps and passes 123 of 123 runs from
  800 to 1,200 ps, and its damaged copy and clock faults fail.
* The shift-mode routed hold repair mends only the ends that miss. It adds
  28 cells instead of 1,816, and hold buffers take 4.71% of the cell area
  instead of 6.01% (run 23).
* The standalone SDC names each clock's reference pin per corner, and
  ``make sdc-compare`` passes (review S7).
* The wrapper proofs' macro-model copies are proved equal to the locked
  models from power-up (``make macro-model-equivalence``).
* The hand-off views at 1,000 ps, the power over the whole workload run and
  the cause of the clock skew are in the documents (floorplan document).

The clock spread of 1.3 grew by 8.4 ps over 1.2's. 22 payload output flops
hang on one leaf buffer that the tree builder put a level higher than the
rest, 19 ps early (floorplan document, section "Clock tree").

These weaknesses stay open in release 1.3:

* Calibration ties. Where the core period puts two access-edge candidates a
  whole number of core cycles apart, the bench joins them. The count of
  exact checks does not fall, but the access edges that the exact checks
  cover fall into fewer 10 ps phase positions (22 to 34 of them with a tie,
  35 to 38 at 1,111 ps, run 22). The bound-only branch of a status read is
  never taken by either bench.
* The reset-write bench places one edge of each case in its phase bin. The
  other edge falls where the clock puts it, and away from 1,000 ps a single
  seed can miss up to three reset bins (three seeds cover them all).
* The macro-model proofs start from power-up with 0/1 inputs. Inputs with x
  and other start states are not covered.
* The standalone SDC must be read once for each corner. A session that
  times several corners from one reading uses one corner's pin.
* The clock spread (74.4 ps of 80) is set by one early leaf of 22 payload
  output flops. The tree was left as it is.
* CI (``.ci/run``) leaves out the routed-layout checks, the reset-write
  period sweep and the macro-model proofs, which only ``make signoff`` runs.
* The power saving rests on the fakeram Liberty's clock-pin figures, an
  estimate of the abstract model. Counted with each macro once, the power
  would not fall (design review G1).
* The gated macros keep their read data after an idle edge, so four-state
  runs no longer show unknowns where a register would wrongly sample read
  data two cycles after a read. The bench's output comparison still catches
  any such use that changes an output.
* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names. The tree builder puts buffers behind 5,417 of the
  9,952 gated flops.
* The placer spreads both payload stages along the die. Placing them in
  strips by their pins did not route in this floorplan (run 15).
* The two simulators report different header counts for the same
  ``registers`` run (run 20), and the cause was not looked into.
* Every figure on a path through a fakeram macro, the power and the IR drop
  rest on the macros' typical-only abstract models and are estimates.

For the chip team, nothing changed at the pins, outline or supplies. The
block is timed at 1,000 ps and so also serves the 0.9 GHz slot. It comes
with new timing views and a standalone SDC read once per corner, power and
IR drop at 1,000 ps, and new scan chains, for which the scan patterns must
be generated again. :doc:`integration` gives the details.

Figures of the earlier releases
-------------------------------

Releases 1.0 to 1.2 were timed at a 1,111 ps core clock. Figures of 1.2 come
from run 16 (commit ``3f7a0e4``, and later commits change no design,
constraint or flow file), those of 1.1 from run 12 and those of 1.0 from run
10, except where a row names another run. Power is sign-off's figure over
the workload's traffic window unless the row says the whole run. At
1,111 ps that window runs from 11,814 to 15,870 ns of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - target
     - specification
     - 1.2
     - 1.1
     - 1.0
   * - Setup at 1,111 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - slack >= 0, and >= 20 ps from 1.2 on
     - +80.4 ps
     - +57.5 ps
     - +72.3 ps
   * - Hold at every corner, both modes, 10 ps uncertainty
     - slack >= 0, and >= 5 ps from 1.2 on
     - +6.9 ps
     - +5.1 ps
     - +5.1 ps
   * - Power over the traffic window
     - 1.2: <= 94.29 mW (90% of run 14)
     - 68.97 mW (estimate)
     - 106.08 mW (run 16's table)
     - not measured
   * - Power over the whole workload run
     - none
     - 54.52 mW (estimate)
     - 96.7 mW
     - 96.7 mW
   * - Throughput, six-bundle lists
     - >= 148.8 Mpps
     - 150.02 Mpps
     - 150.02 Mpps
     - 150.02 Mpps
   * - Latency, first beat in to first beat out
     - <= 15 cycles
     - 13 cycles
     - 13 cycles
     - 13 cycles
   * - Size
     - about 50,000 cells (estimate)
     - 48,821 synthesized, 65,858 placed
     - 49,301 synthesized (run 14), 66,261 placed
     - 48,769 synthesized, 65,628 placed
   * - Outline
     - 285.12 by 190.08 um, frozen at RTL freeze
     - equal, pins and LEF equal to 1.0's
     - equal
     - 285.12 by 190.08 um
   * - Port budgets (header 445/500 ps, payload 610/500 ps, register port
       1.6 ns)
     - from the mean clock arrival
     - met in the SDC and the Liberty views at every corner
     - met
     - met
   * - Modes
     - functional and scan shift
     - both timed at SS, TT and FF
     - same
     - same
   * - Scan
     - 32 chains within 10%
     - 349 and 350 flops, shift simulation passes
     - 347 to 352 elements
     - 347 and 348 flops
   * - SLVT share
     - <= 25% of cells
     - 5.81%
     - 8.93%
     - 8.75%
   * - Clock insertion, flops, SS
     - <= 350 ps at the latest late arrival
     - nominal 240.4 to 279.7 ps, latest 301.0 ps
     - nominal 218.1 to 251.1 ps, latest 274.8 ps
     - 217.6 to 264.9 ps (earliest nominal to latest late)
   * - Clock insertion, macro pins, SS
     - <= 350 ps
     - nominal 252.0 to 306.4 ps, latest 329.6 ps
     - nominal 187.6 to 261.6 ps, latest 282.7 ps
     - 187.0 to 279.8 ps (earliest nominal to latest late)
   * - Clock skew, flops / all sinks, SS
     - <= 80 ps
     - 39.3 / 66.0 ps
     - 33.1 / 74.0 ps
     - 28.7 / 71.9 ps
   * - Clock skew, all sinks, FF
     - <= 80 ps
     - 37.5 ps
     - 46.6 ps
     - 45.7 ps
   * - Hold buffers
     - < 10% of cell area
     - 3.38% (4,257 cells)
     - 4.19%
     - 4.17%
   * - Static IR drop per rail at the traffic-window power
     - <= 3%
     - 1.55% (estimate)
     - 1.82% over the whole run
     - 1.82% over the whole run
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - as specified
     - same
     - same
   * - DRC, LVS
     - no error beyond a stock block's
     - pass
     - pass
     - pass

The 1.1 clock rows were measured again on its database by the present clock
report. The 1.0 rows are run 10's, whose report gave each range from the
earliest nominal to the latest late arrival (design review, P1).

Power by release
----------------

Release 1.2 was laid out for lower power at full traffic. The table splits
sign-off's power over the traffic window.

=====================================  ===========  ======  ===========  ==========================
mW, traffic window                     release 1.1  run 14  release 1.2  release 1.3 (1,000 ps)
=====================================  ===========  ======  ===========  ==========================
Sign-off power                         106.08       104.77  68.97        72.68
Macro estimates of the specification   36.00        36.00   36.00        36.00
Macros' Liberty figures                46.05        46.06   10.09        10.96
Standard cells                         24.03        22.72   22.88        25.72
=====================================  ===========  ======  ===========  ==========================

Over the whole workload run, release 1.3's layout draws 56.52 mW (36.00
macro estimates, 4.48 macros' Liberty figures and 16.04 standard cells).
Run 23 measured it with the window taken out of a copy of the sign-off
configuration. Release 1.2 draws 54.52 mW over the whole run at 1,111 ps.

Run 14 is the 1.1 function laid out by the unchanged 1.0 flow, and it is
the baseline of release 1.2 (``runs/14-baseline.rst``). Sign-off adds the
specification's macro estimates to each macro's own Liberty figure, and the
kit's abstract fakeram model gives every macro 2.42 mW of clock-pin power at
every edge, enabled or not. At full traffic 15 of the 18 macros are idle in
over 93% of the cycles, so release 1.2 gates each macro's clock by its chip
enable (``runs/15-power-measures.rst``). The whole saving lies in those
Liberty figures, which are a figure of the abstract model and an estimate.
The standard cells do not move. Counted with each macro once (the 36 mW
estimate alone), run 14 would give 58.72 mW and release 1.2 58.88 mW, and
the 90% goal would not be met. The other measures of the plan were judged
against run 14's breakdown. The payload stages placed by region did not
route in this floorplan, and hold buffers, the clock tree, sizing and
threshold voltages each offered under 1% of the total.

Rebuilding a release
--------------------

Release 1.6 is rebuilt in a clone of its commit whose ``build/`` is empty,
beside the folder of locked files so that the lock check compares them.
``make signoff`` builds it from synthesis to GDS and signs it off, and the
release run follows::

    make signoff
    signoff run signoff/mansoura_ae.toml --release --out build/signoff/release

Release 1.5 is rebuilt the same way from ``f7a0568``, where ``make
signoff`` builds release 1.4 and then the 1.5 ECO on its database and signs
off both, and ``signoff run signoff/mansoura_ae_eco.toml --release --out
build/signoff/release_eco`` comes before the last command. Release 1.4
alone is rebuilt from ``ef5368a`` with the two commands above.

An older release is rebuilt from its commit in a clone made in an empty
directory (not beside a folder of locked files), whose ``build/`` is empty.
Sign-off then holds it to the limits and bench committed with it, because
the locked limits and bench may have moved since. In that clone ``make
signoff`` builds what the table names and signs it off, and the release
run follows.

=======  ===========  ======================================  ==========================================================
release  commit       ``make signoff`` builds                 release run
=======  ===========  ======================================  ==========================================================
1.3      ``34384d3``  release 1.3                             ``signoff run signoff/mansoura_ae.toml --release
                                                              --out build/signoff/release``
1.2      ``872b6e1``  release 1.2                             ``signoff run signoff/mansoura_ae.toml --release
                                                              --out build/signoff/release``
1.1      ``676d575``  release 1.0 and then the 1.1 ECO on it  ``signoff run signoff/mansoura_ae_eco.toml --release
                      (views in ``build/eco/views/``)         --out build/signoff/release_eco``
1.0      ``743e18e``  release 1.0 from synthesis to GDS and   ``signoff run signoff/mansoura_ae.toml --release
                      views                                   --out build/signoff/release``
=======  ===========  ======================================  ==========================================================

We tried this once for release 1.2. In a clone of ``872b6e1`` made in an
empty directory, ``signoff run signoff/mansoura_ae.toml --only lock,design``
gave design PASS (14 of 14 items) and lock not applicable, since no folder
of locked files lies beside it and nothing was compared (run 24's record).
The whole rebuild of 1.2 was not repeated this way. Release 1.3 was
rebuilt so in run 30: in a clone of ``34384d3`` made in an empty directory,
``make signoff`` gave SIGNOFF PASS (lock not applicable) with every own
check passing, and a final DEF byte-identical to run 24's.

Release run
-----------

A release is signed off with two commands in a clean clone of its commit,
at the flow's fixed thread counts. ``make signoff`` runs every stage from
synthesis to GDS, the views and pictures, the sign-off command and every own
check. ``signoff run signoff/mansoura_ae.toml --release --out
build/signoff/release`` is the release run. Release 1.6 was signed off with
``make signoff SIGNOFF_FLAGS=--release`` (run 37), which applies the release
bars in the sign-off run of ``make signoff`` and so does both in one run.
At release 1.5
``make signoff`` also built the ECO and ran its configuration, and
``signoff run signoff/mansoura_ae_eco.toml --release --out
build/signoff/release_eco`` was the ECO's release run; run 34 ran the three
commands on ``f7a0568`` in 7,073 s, 2,496 s and 1,991 s. Run 30 ran release
1.4's two on ``ef5368a`` in 3,686 s and 1,798 s, run 24 on ``34384d3`` in 7,035 s and 3,864 s, and
runs 17, 13 and 10 did so for releases 1.2, 1.1 and 1.0.

These are the project's own checks in ``make signoff``, and each also runs
on a bad input that it must fail:

* the bench in both simulators with the bound unit checks and the macro
  clock-gate check, and their planted faults
* the bench of resets during register accesses at 1,000 and 1,111 ps, its
  period sweep from 800 to 1,200 ps, its two damaged RTL copies (the lower
  counter gates without reset, and the register port of releases 1.0 to
  1.5) and its two clock faults
* the sequential proofs of the SRAM wrappers against release 1.1 and of the
  macro-model copies against the locked models, each with its damaged case
* the scan shift simulation of every chain
* the four-state reset check on the RTL and on the synthesized and routed
  netlists
* the clock report (flops and macro pins apart, one line for each clock
  gate) and the SLVT share
* the floorplan and scan rules
* the core period in design.json, the limits and both constraint files
* the standalone SDC against the project's constraints
* the Liberty views against the port budgets, and the abstract against
  release 1.0's
* the spare groups against the plan and the 20 um reach (from release 1.4)
* at release 1.5 only, on the patched copies and the ECO layout: both
  benches, the reset-write bench, the four-state reset check on the RTL,
  its synthesis and the ECO netlist, the scan shift simulation, the clock
  report, the SLVT share, the spare check with the used cells named (and
  two damaged lists), the LEF and pin order against 1.4's, the mask layers
  that differ, the touched ends before and after, and the picture

CI runs all of them but the routed-layout checks, the reset-write period
sweep and the macro-model proofs (13 minutes), on the flow through global
placement, and the spare check on the legalized placement. Timed alone on the machine from a fresh clone of ``c13d432``, CI
(``.ci/run``) took 2,473 s with its steps in one line. From ``34384d3`` on
it runs them in two lanes side by side, and timed alone from a fresh clone
of ``34384d3`` it passed 26 steps in 1,167 s.

Hand-off views
--------------

``make views`` writes the views to ``build/views/`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - view
     - file
     - corner
     - made from
   * - layout
     - ``mansoura_ae.gds``
     - none
     - GDS merge of the final DEF with the kit's cells, with the macros as
       empty cells
   * - abstract
     - ``mansoura_ae.lef``
     - none
     - final database, with outline, pins, obstructions, and VDD and VSS on
       M9. Outline and pins are equal to release 1.0's (``make
       lef-compare``).
   * - netlist
     - ``mansoura_ae.v``
     - none
     - final database
   * - spare list
     - ``mansoura_ae_spares.txt``
     - none
     - final database: each spare cell's name, cell, place (lower-left
       corner, um), group and, for a flop, the clock port that its tree
       leads to (from release 1.4)
   * - pin order
     - ``mansoura_ae.pins``
     - none
     - final database, committed as ``views/mansoura_ae.pins`` and compared
       by sign-off
   * - parasitics
     - ``mansoura_ae_SS.spef``, ``_TT``, ``_FF``
     - each
     - extraction of the final database, one session a corner
   * - timing
     - ``mansoura_ae_SS.lib``, ``_TT``, ``_FF``
     - each
     - final database with its SPEF and the functional constraints without
       port drivers, one session a corner
   * - constraints
     - ``mansoura_ae_func.sdc``, ``mansoura_ae_shift.sdc``
     - each, chosen by ``mansoura_ae_corner``
     - standalone SDC written from the final database, with the mean clock
       arrival resolved to a register clock pin per clock and corner. It is
       read once for each corner with ``mansoura_ae_corner`` set to SS, TT
       or FF.
