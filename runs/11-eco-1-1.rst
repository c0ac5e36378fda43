Run 11: the release 1.1 ECO
===========================

Release 1.1 widens the three status counters to 32 bits, lets a write load
them and adds the revision register, as an ECO on the release 1.0 final
database (run 10). The 1.0 flow was rebuilt first in this checkout: its
final DEF is byte-identical to run 10's. The ECO script ``eco/eco.tcl``
then adds the 48 upper flops, their three clock gates and the 354 cells of
``eco/counter_logic.v`` (synthesized alone), stitches the new flops into
the chains, repairs, routes the touched nets and fills. Eight attempts were
made, all in this session, at eight threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Try
     - Placement of the new cells
     - Routing and repair
     - Result
   * - a
     - mean places, legalized with every 1.0 cell locked
     - incremental global route, then detailed route (three calls)
     - 999, 387 and 141 violations left, all opens on nets the ECO never
       touched (payload and header inputs, scan ports)
   * - b
     - mean places spread by a global placement of the new cells alone
     - the router's own edit session (global and detailed)
     - 381 violations, opens on the header inputs at the west edge
   * - c
     - a 20 by 30 um box east of the counters, which placement had left
       1 to 4% full
     - as b, then the nets with violations rerouted
     - 31, then 40 to 773 violations as the calls went on
   * - d
     - the box
     - detailed route alone, no global route; the router's repair of the
       routed layout
     - 0 violations; the repair took back each of its rounds (its own
       incremental global route left 2,374 violations) and setup stayed
       313 ps short on the path from the state register through the box
       to the read-data register
   * - e
     - the box, with the 20 cells of the read path at the read-data and
       state registers
     - repair before the route, on placement estimates; detailed route
     - 1,903 violations at the first call, opens at the west edge again
   * - f
     - the box
     - repair before the route, on placement estimates, every 1.0 cell
       dont_touch and locked; detailed route alone
     - 0 violations, setup +39.2 ps, hold +5.1 ps at the ECO stage; the 1.0
       sinks' clock moved by 13.6 ps at most
   * - g
     - as f, the new gates beside their 1.0 gates
     - as f
     - 0 violations; clock shift 10.6 ps at most. This is the database
       signed off below
   * - h
     - as g, with ICGx4 as the new gates
     - as f
     - 1,903 violations at the first call, opens at the west edge again

The cause of a, b, c and e is the same. Whenever new cells or new branches
stood in the crowded west end, where the header inputs come in, or a global
route moved nets around the new cells, the detailed router tore up header
input nets there and could not lay them again. A detailed route of the
unchanged 1.0 database in the same tool ends with no violation. Try f keeps
every new cell in the box and gives the router no global route. Its
repair, on estimates before the route, buffers the long new nets, which
the routed repair could not do.

Before and after
----------------

Figures of try g, the final ECO database. Sign-off ran as ``make
eco-signoff SIGNOFF_FLAGS=--record`` in this checkout (commit ``b4ca311``
with its working tree, whose only differences are the goals on removed and
rerouted cells and these records), and gave SIGNOFF PASS for
``signoff/mansoura_ae_eco.toml``, 30 checks, its figures written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 11 (release 1.1 ECO)
     - Source of the run 11 figure
   * - Placed cells (no fill)
     - 65,628
     - 66,261
     - sign-off
   * - Cells added, moved, removed, resized
     - 
     - 633, 0, 0, 0 (405 from the patch, 253 repair cells of which 63 hold
       buffers, 25 patch cells rebuilt by repair)
     - sign-off frozen check; ``reports/eco_repair_cells.txt``
   * - Nets rerouted
     - 
     - 3,076 (913 touched by the ECO, the rest moved by the router)
     - sign-off frozen check; ``eco_touched_nets.txt``
   * - Setup, worst mode and corner
     - +72.3 ps
     - +54.1 ps
     - sign-off
   * - Hold, worst mode and corner
     - +5.1 ps
     - +4.2 ps (shift mode, FF)
     - sign-off
   * - Clock insertion, flops / macro pins, SS
     - 217.6 to 264.9 / 187.0 to 279.8 ps
     - 218.2 to 273.3 / 187.7 to 282.9 ps
     - clock report (each gate on its own line)
   * - Skew, flops and macro pins, SS / FF
     - 71.9 / 45.7 ps
     - 74.0 / 46.7 ps
     - clock report
   * - Hold-buffer share, flops / macro pins
     - 4.05% / 0.12%
     - 4.06% / 0.13%
     - clock report
   * - Shift of the 1.0 sinks' clock
     - 
     - 10.60 ps at most (SS, the headers-sent counter's lower half), mean
       +0.96 ps; macro pins +3.13 ps at most
     - ``make eco-clock-shift``, target 5 ps: missed
   * - Scan chains
     - 347 to 349 elements
     - 347 to 352 elements (chains 7 to 18 take four new flops each)
     - ECO chain list
   * - Power, IR drop
     - 96.7 mW, 1.82%
     - 96.8 mW, 1.83%
     - sign-off (estimates, see the README)
   * - Die, pins, pin order
     - 285.12 x 190.08 um
     - unchanged
     - sign-off frozen and rebuilt checks

The routed ECO layout is drawn in ``runs/11-routed.png`` (``make
eco-picture``, the 1.0 picture's script on the ECO's DEF), and
``runs/11-signoff-excerpt.txt`` holds the sign-off lines. Lines from the
reports::

    eco: 405 cells added, 48 flops and 3 clock gates among them
    eco: scan chains of 347 to 352 elements
    eco: 913 nets touched, wires of 69 nets that lost a pin removed
    eco: the route leaves 0 violations
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  frozen       7 of 7 items passed, 437 s
            note: clock_tree: frozen.except allows 51 changes
    PASS  rtl          6 of 6 items passed, 491 s
    PASS  gatesim      24 of 24 items passed, 688 s
    PASS  slack        36 of 36 items passed, 729 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mansoura_ae_eco: 30 passed; not applicable: antenna, levels, faults, record
    clock shift: clk flop slow 11037 +0.96 +10.60 u_reg_port.g_counter\[0\].value\[10\]$_DFF_P_
    clock shift: FAIL: a start sink moved by 10.60 ps, over 5.0 ps

The frozen check's figures, from ``report.json``: cells_added 633,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3076. The
goals check judged cells added (at most 810) and moved (0); the goals on
removed and rerouted cells were added after this run.

Own checks
----------

``make eco-signoff`` ran every own check after sign-off; the floorplan
check and the four-state netlist runs were run again after the changes
named below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, Verilator and four-state (``eco-bench``, ``eco-bench-4state``)
     - 12 of 12 runs pass in each; workload 150.02 Mpps, 13 cycles
   * - Four-state reset check on the patched RTL (``eco-xcheck``) and its
       fault (``eco-xcheck-fault``)
     - pass (status reads 0, 0, 0 and 0x101, every macro enable known and
       low); the fault case fails as it must
   * - Four-state reset check on the synthesized and routed netlists
     - pass, after a change found here: judged at the 96 counter flops' QN
       pins, all were unknown, because the netlist takes the power-up access
       from the unknown request registers as a possible counter write. The
       check now applies a second core reset after the management reset
       (the specification asks software to write the counters after both
       resets), and every control output, macro enable and counter bit is
       then known, with the counters at 0. Status reads through the register
       port, tried first, left ``reg_ack`` unknown on the netlists, the 1.0
       synthesized netlist included
   * - Scan shift simulation through every chain at its new length
     - pass
   * - SLVT share
     - 8.90% (limit 25%)
   * - Floorplan and scan rules (``eco-check-floorplan``)
     - failed at first on chain wiring: the check did not follow clock
       inverters (CKINV) on a chain link, and fails the same way on the 1.0
       final DEF. With that fixed, 30 of 30 pass on both final DEFs, and its
       bad case still fails
   * - Clock report, each gate on its own line
     - pass; insertion and skew as in the table above
   * - Clock shift against run 10 (``eco-clock-shift``) and its case
     - **fail**, 10.60 ps over the 5 ps target; the case fails as it must
   * - Standalone SDC against the project's constraints
     - pass, 114 figures within 1.0 ps, no warning
   * - Liberty views against the port budgets
     - pass, 18 groups; worst payload out at SS, 712.1 ps left of 500
   * - Abstract LEF against 1.0's (``eco-lef-compare``) and its case
     - pass, outline and 2,408 pins equal; the moved-pin case fails

Open
----

* The clock shift of the 1.0 sinks misses its 5 ps target (10.6 ps), after
  three placements of the new gates (f, g, h); it stands in
  ``signoff/pending``. Of the 10.6 ps, 2.8 ps is the 1.0 gate's own delay,
  whose output wire the router rerouted, and the rest the leaf net's, which
  now also feeds the new gate. (Corrected in run 12: the 1.0 gate was slower
  because its input edge was, on a leaf net whose load the new gates'
  clock pins had doubled; its output wire barely changed.) The router also rerouted part of the ``clk``
  net from the port to the tree's root buffer, which stands in the box, and
  every sink moved by about 1 ps on average. Insertion and skew stay within
  350 and 80 ps.
* Release 1.1 is not made: the release run from a clean clone (``make
  signoff``, then ``signoff run signoff/mansoura_ae_eco.toml --release``)
  was not run, and the pending row blocks it.
