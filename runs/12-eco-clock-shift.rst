Run 12: the ECO's clock shift
=============================

Run 11 signed the release 1.1 ECO off, but the clock of the 1.0 sinks
moved by 10.6 ps against the ECO's 5 ps target, which stood in
``signoff/pending``. Run 12 read the clock path of the worst sinks stage by
stage, found the causes, changed ``eco/eco.tcl`` for them and signed the
new ECO database off. The 1.0 database was rebuilt first in a new build
folder; the ECO stage of run 11 reproduced on it exactly (10.60 ps).

Where the 10.6 ps came from
---------------------------

The clock path of ``u_reg_port.g_counter[0].value[10]`` (headers sent,
lower half), early arrival at SS from the capture side of a setup report,
in ps, less the clock period; each stage with the load of its output net
in fF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10 (1.0)
     - Run 11 (ECO)
     - Run 12 (ECO)
   * - ``clk`` port
     - 9.55 (12.39 fF)
     - 9.63 (12.55)
     - 9.62 (12.54)
   * - root buffer ``clkbuf_0_clk``
     - 40.54 (35.10)
     - 40.97 (35.64)
     - 40.87 (35.49)
   * - ``clkbuf_2_1_0_clk``
     - 40.79 (2.70)
     - 41.01 (2.71)
     - 40.96 (2.71)
   * - ``clkbuf_3_1__f_clk``
     - 29.49 (34.66)
     - 29.58 (34.88)
     - 29.57 (34.86)
   * - ``clkbuf_leaf_21_clk``
     - 36.79 (22.37)
     - 36.93 (22.50)
     - 36.92 (22.50)
   * - ``clkbuf_leaf_104_clk`` (the counter gates' leaf net)
     - 27.28 (10.80)
     - 32.23 (22.49)
     - 29.51 (15.58)
   * - 1.0 counter gate (ICGx6p67DC)
     - 21.27 (8.38)
     - 23.79 (8.65)
     - 22.43 (8.65)
   * - arrival at the flop's clock pin
     - 206.06
     - 214.49 (+8.43)
     - 210.25 (+4.19)

The leaf net carries the three 1.0 counter gates' clock pins and nothing
else. Run 11 hung three more ICGx6p67DC on it, whose clock pins take 5.7 fF
each (3.5 fF at the low end of their range, which the early figures use),
and so doubled its load: the leaf buffer came 5 ps later, and the slower
edge made the 1.0 gates 2.5 ps slower. Run 11's record read the latter as
the gate's rerouted output wire; the gate's output load barely moved. Above
the leaf net, every stage picked up 0.1 to 0.4 ps, from coupling to new
wires (the tree's trunk and root buffer stand in the box of new cells) and,
in run 11, from the router's tear-up of the ``clk`` net, below.

The router's tear-up
--------------------

With ICGx5 as the new gates and the rest as in run 11 (try a below), the
detailed route reached no violation in its fifth to seventh iterations, and
its next iteration opened 2,173 nets at once: every net with a port
(payload, header and scan ports, and ``clk``), open at their cells' pins.
The call ended with 1,903 violations, and the cleanup calls with 218. Run
11's try g had met the same tear-up in its seventh iteration and recovered
by a restart, its try h had not; so the router's recovery, not the gate
cell, decided h. Calls of the router alone on try a's unrouted database
(five threads): ``-skip_antennas`` recovered (0 violations, clock shift
5.87 ps, on payload output flops), ``-or_seed 1`` and ``-droute_end_iter
6`` did not (1,909 and 1,903), the 1,854 clock nets as ``-first_nets``
changed nothing, and ``-skip_antennas -or_seed 2`` did not recover (1,903).

Trials
------

All at the ECO stage on the rebuilt 1.0 database, each with the ECO's
clock report and ``scripts/clock_shift.py`` against run 10's sinks.

.. list-table::
   :header-rows: 1

   * - Try
     - Change against run 11's try g
     - Route
     - Largest shift (SS), mean; setup at the ECO stage
   * - a
     - ICGx5 as the new gates (2.1 fF clock pin), beside their 1.0 gates
     - torn up, 218 violations left
     - not timed
   * - h1
     - as a; every unchanged net held as special wiring, in a session read
       from a DEF of the unrouted database; nets with shapes on M1 to M3
       near new cells left free
     - 27 new pins without access when all were held; 1,669 violations
       (shorts between held nets on M6 and M7) with 1,600 left free
     - not timed
   * - h2, h3
     - as a; only nets with a port held, from the DEF (h2) and from the
       database itself (h3)
     - 13 and 1 violations; the one was an open on a net that the trial's
       list had wrongly left free
     - not timed
   * - J
     - as a; nets with a port and all clock nets held, in ``eco/eco.tcl``
     - 0 violations
     - 11.62 ps, mean +2.80 ps, every sink moved; held clock nets lose
       their standing as clocks in the router, which lays new wires beside
       them
   * - K
     - as a; nets with a port held
     - 0 violations
     - 5.44 ps (5.64 in the run of the whole stage), mean +0.79 ps; +38.5 ps
   * - L1
     - as K; the box moved south of the tree's trunk (y 87 to 101 um)
     - 0 violations
     - 5.43 ps, mean +0.42 ps; +12.7 ps
   * - L3
     - as K; the upper flops on their lower halves' places
     - 0 violations
     - 6.83 ps, mean +1.82 ps
   * - N1
     - as L1; the new gates on their 1.0 gates' rows just east of the leaf
       buffer
     - 0 violations
     - 5.09 ps, mean +0.40 ps; +14.4 ps
   * - N2
     - as N1, the box at x 144 to 160, y 87 to 99 um
     - 3 violations left
     - not timed
   * - N3
     - as K; the new gates just east of the leaf buffer
     - 0 violations
     - **4.95 ps**, mean +0.74 ps; +37.5 ps (the same at five and eight
       threads)
   * - N5
     - as N3; no new cell between y 103 and 108.5 um, around the trunk
     - 0 violations
     - 4.95 ps, mean +0.77 ps; +50.0 ps

Try a and the route trials ran at five threads on the database of try a;
J, K and N3 ran the whole ECO stage at eight threads, the others at five or
six, three at a time. Where the same try ran at five and eight threads
(N3), the layouts were the same.

What changed
------------

``eco/eco.tcl`` takes N3 (commit ``27c4785``):

* The new gates are ICGx5 (2.1 fF on the clock pin, 1.4 fF at the low end
  of its range), dont_touch through the repair, so that it cannot size them
  back up.
* Each stands on its 1.0 gate's row just east of the leaf buffer.
* During the route, the 1.0 nets with a port keep their wires as special
  wiring of the same shapes (2,383 nets; 23 that pass within 0.1 um of a
  new cell on M1 to M3 stay free), and get their own wires back after it;
  the router's check of the whole layout then finds no violation.

N5 met the target by the same margin and left more setup slack at the ECO
stage (+50.0 against +37.5 ps), but its keep-out gained nothing on the
target and sign-off's setup slack of N3 is positive, so the simpler N3 was
kept. ``make eco-final`` rebuilt N3 in the build folder, and ``make
eco-clock-shift`` gave 4.95 ps again.

Before and after
----------------

Sign-off ran as ``make eco-signoff SIGNOFF_FLAGS=--record`` in this
checkout, at commit ``5085952`` with the working tree's records and
documents, and gave SIGNOFF PASS for ``signoff/mansoura_ae_eco.toml``, 30
checks (``runs/12-signoff-excerpt.txt``); its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (1.0)
     - Run 11 (ECO)
     - Run 12 (ECO)
     - Source of the run 12 figure
   * - Cells added, moved, removed, resized
     -
     - 633, 0, 0, 0
     - 633, 0, 0, 0 (405 from the patch, 254 repair cells of which 63
       hold buffers, some patch cells rebuilt by repair)
     - sign-off frozen check; ``reports/eco_repair_cells.txt``
   * - Nets rerouted
     -
     - 3,076
     - 1,538 (913 touched by the ECO)
     - sign-off frozen check; ``eco_touched_nets.txt``
   * - Setup, worst mode and corner
     - +72.3 ps
     - +54.1 ps
     - +57.5 ps (functional mode, SS)
     - sign-off
   * - Hold, worst mode and corner
     - +5.1 ps
     - +4.2 ps
     - +5.1 ps (FF)
     - sign-off
   * - Clock insertion, flops / macro pins, SS
     - 217.6 to 264.9 / 187.0 to 279.8 ps
     - 218.2 to 273.3 / 187.7 to 282.9 ps
     - 218.1 to 274.8 / 187.6 to 282.7 ps
     - clock report
   * - Skew, flops and macro pins, SS / FF
     - 71.9 / 45.7 ps
     - 74.0 / 46.7 ps
     - 74.0 / 46.6 ps
     - clock report
   * - Hold-buffer share, flops / macro pins
     - 4.05% / 0.12%
     - 4.06% / 0.13%
     - 4.06% / 0.13%
     - clock report
   * - Shift of the 1.0 sinks' clock, largest (mean) at SS
     -
     - 10.60 ps (+0.96)
     - 4.95 ps (+0.74); FF 2.83 ps; macro pins 2.94 ps; ``mgmt_clk``
       flops 3.23 ps
     - ``make eco-clock-shift``, target 5 ps: met
   * - Scan chains
     - 347 to 349 elements
     - 347 to 352
     - 347 to 352 (chains 7 to 18 take four new flops each)
     - ECO chain list
   * - Power, IR drop
     - 96.7 mW, 1.82%
     - 96.8 mW, 1.83%
     - 96.7 mW, 1.82%
     - sign-off (estimates, see the README)
   * - Die, pins, pin order
     - 285.12 x 190.08 um
     - unchanged
     - unchanged
     - sign-off frozen and rebuilt checks

The routed ECO layout is drawn in ``runs/12-routed.png`` (``make
eco-picture``). Lines from the ECO stage::

    eco: 405 cells added, 48 flops and 3 clock gates among them
    eco: scan chains of 347 to 352 elements
    eco: 913 nets touched, wires of 70 nets that lost a pin removed
    eco: 2383 nets with a port held (51623 shapes), 23 left free near new cells
    eco: the route leaves 0 violations
    eco: 2383 held nets back on their wires, the layout has 0 router violations
    eco: setup WNS 37.5 ps, TNS 0.0 ps at slow
    clock shift: clk flop slow 11037 +0.74 +4.95 u_reg_port.g_counter\[0\].value\[11\]$_DFF_P_
    clock shift: pass (largest shift of a start sink 4.95 ps, limit 5.0 ps)

Own checks
----------

``make eco-signoff`` ran every own check after sign-off (exit 0).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, Verilator and four-state (``eco-bench``, ``eco-bench-4state``)
     - 12 of 12 runs pass in each; workload 150.02 Mpps, 13 cycles
   * - Four-state reset check on the patched RTL, its fault, and on the
       synthesized and routed netlists
     - pass (status reads 0, 0, 0 and 0x101 on the RTL; 40 samples of the
       96 counter flops known and cleared on the netlists; 18 of 18 macros'
       enables known and low); the fault case fails as it must
   * - Scan shift simulation through every chain at its new length
     - pass: 32 chains of 347 to 352 flops, no chain, length, element or
       macro-enable fault
   * - SLVT share
     - 8.93% (limit 25%)
   * - Floorplan and scan rules (``eco-check-floorplan``)
     - 30 passed, 0 failed
   * - Clock report, each gate on its own line
     - pass; the three new gates are among the four ICGx5 gates (49 flops,
       every one driven directly)
   * - Clock shift against run 10 (``eco-clock-shift``) and its case
     - pass, 4.95 ps (limit 5 ps); the case fails on a moved and on a lost
       sink, as it must
   * - Standalone SDC against the project's constraints
     - pass, 114 figures within 1.0 ps, no warning
   * - Liberty views against the port budgets
     - pass, 18 groups; payload out at SS 718.4 ps left of 500
   * - Abstract LEF against 1.0's (``eco-lef-compare``) and its case
     - pass, outline and 2,408 pins equal; the moved-pin case fails

Open
----

* The release run from a clean clone of the release commit is run 13.
* The 4.95 ps lies 0.05 ps inside the target. The flow repeats it exactly
  (the same layout at five and eight threads), but any later change to the
  ECO's placement or routing should be judged against this margin.
* Not tested: a reset that lands during a counter write.
