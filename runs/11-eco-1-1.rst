Run 11: the release 1.1 ECO
===========================

Release 1.1 widens the three status counters to 32 bits, lets a write load
them and adds the revision register, as an ECO on the release 1.0 final
database (run 10). The 1.0 flow was rebuilt first in this checkout: its
final DEF is byte-identical to run 10's. The ECO script ``eco/eco.tcl``
then adds the 48 upper flops, their three clock gates and the 354 cells of
``eco/counter_logic.v`` (synthesized alone), stitches the new flops into
the chains, repairs, routes the touched nets and fills. Six attempts were
needed, all in this session, at eight threads.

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
     - 0 violations, setup +39.2 ps, hold +5.1 ps at the ECO stage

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 11 (ECO, try f)
     - Source of the run 11 figure
   * - Cells (standard cells, no fill)
     - 65,627
     - 66,253 (+626)
     - ECO stage log
   * - Cells added by the patch and by repair
     - 
     - 405 and 251 (61 of them hold buffers); 30 patch cells rebuilt by
       repair
     - ``reports/eco_repair_cells.txt``
   * - 1.0 cells moved, removed
     - 
     - none (fill laid again)
     - sign-off frozen check, 7 of 7 items
   * - Nets routed again
     - 
     - 898
     - ``eco_touched_nets.txt``
   * - Setup, worst mode and corner
     - +72.3 ps
     - +51.8 ps (+39.2 ps in the ECO stage's own extraction)
     - sign-off slack check, 36 of 36 items
   * - Hold, worst mode and corner
     - +5.1 ps
     - +4.6 ps
     - sign-off slack check
   * - Clock insertion, flops, SS
     - 217.6 to 264.9 ps
     - 219.2 to 280.1 ps
     - clock report
   * - Clock insertion, macro pins, SS
     - 187.0 to 279.8 ps
     - 188.7 to 283.9 ps
     - clock report
   * - Skew, flops and macro pins, SS / FF
     - 71.9 / 45.7 ps
     - 74.0 / 46.7 ps
     - clock report
   * - Hold-buffer share of cell area
     - 4.17%
     - 4.19%
     - clock report
   * - Shift of the 1.0 sinks' clock arrival
     - 
     - flops +1.96 ps mean, +13.58 ps at most (SS); macro pins +1.93 and
       +4.06 ps
     - ``make eco-clock-shift``, target 5 ps: missed
   * - Scan chains
     - 347 to 349 flops
     - 347 to 352 flops
     - ECO stage log
   * - Detailed-route violations
     - 0
     - 0
     - ECO stage log

Lines from the reports::

    eco: 405 cells added, 48 flops and 3 clock gates among them
    eco: scan chains of 347 to 352 elements
    eco_repaired: setup WNS 63.8 ps, TNS 0.0 ps at slow
    eco: 898 nets touched, wires of 69 nets that lost a pin removed
    eco: the route leaves 0 violations
    eco: setup WNS 39.2 ps, TNS 0.0 ps at slow
    eco: hold WNS 5.1 ps, TNS 0.0 ps at fast
    PASS  frozen       7 of 7 items passed, 184 s
            note: clock_tree: frozen.except allows 51 changes
    PASS  slack        36 of 36 items passed, 502 s
    figures: period_ns=1.111 setup_slack_ns=0.051785 hold_slack_ns=0.004618
    clock report: pass (18 groups judged, hold buffers 4.19% of the cell area)
    clock shift: clk flop slow 11037 +1.96 +13.58 u_reg_port.g_counter\[0\].value\[11\]$_DFF_P_
    clock shift: FAIL: a start sink moved by 13.58 ps, over 5.0 ps

Open
----

* The clock shift of the 1.0 sinks misses its 5 ps target. The largest
  moves are the lower halves of counter 0 (13.6 ps at SS): their 1.0 gate's
  clock net now also reaches the new gate in the box, some 10 to 20 um
  away. Every sink moved by 0.5 ps or more (mean +2 ps), which a new gate's
  load on three leaf nets alone does not explain and was not traced. A new
  gate placed beside its 1.0 gate is the fix to try next. Insertion and
  skew stay within 350 and 80 ps.
* The whole sign-off of release 1.1 (``make eco-signoff``) was not run; only
  ``signoff run signoff/mansoura_ae_eco.toml --only frozen,slack`` was
  (SIGNOFF PARTIAL, both passed). The ECO's own checks other than the clock report
  and clock shift (scan shift, four-state on the netlists, SLVT share,
  floorplan, views, standalone SDC, Liberty budgets) were not run on this
  database.
* Release 1.1 is not made.
