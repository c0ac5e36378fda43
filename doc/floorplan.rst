Floorplan
=========

.. image:: ../runs/placed.png
   :width: 600
   :alt: The placed block, with the bundle row along the north edge and
         the action-data and template macros along the south edge

The header flows west to east through the block. It enters on the west
edge, waits in the input buffer, meets its bundles in the sequencer and
decoder, is rewritten in the execute stage, is pushed or popped in the
realign network and leaves from the output skid buffer on the east edge.
We give that flow a corridor across the middle of the die and put the
memories above and below it: the bundle memory along the north edge, since
every stage of a list reads it, and the action-data and template memories
along the south edge, under the execute stage and the realign network that
read them. The payload bus crosses the south row from its west end to its
east end. The figures on this page come from the flow's scripts
(``flow/floorplan.tcl`` prints the outline, ``flow/macros.tcl`` the rows).

Outline
-------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 52%
utilization of standard cells and macros together. The floorplan stage takes
the cell area from the synthesized netlist, counting every flop at the size
of the scan flop that replaces it, and adds the macros.

============================== ==============
Cells (11,124 flops at SDFH)   8,165.0 um2
Macros (18)                    19,630.8 um2
Core area at 52%               53,453 um2
Die                            285.120 x 190.080 um
Core (1.08 um margin)          282.960 x 187.920 um
Starting utilization           52.27%
============================== ==============

The die height *d* solves (1.5 *d* - 2 *m*)(*d* - 2 *m*) = *A* for the core
area *A* and the core margin *m*. We round it up to an even number of
0.27 um rows (704 here, of which the core holds 696), because 1.5 times an even number of rows is a whole
number of 0.054 um sites, and the die width then lands on the site grid
without losing the ratio. Rounding up is why the utilization starts a little
above 52% rather than below: the flops grow a few percent at placement
anyway, and a smaller core would only make that worse.

The outline was frozen with the RTL (commit ``c446562``) at these 704 rows,
and the sign-off limits hold its die area at 54,195 to 54,196 um2, because
chip integration places the four copies in fixed slots. The floorplan stage
therefore takes the row count from ``frozen_die_rows`` in
``flow/settings.tcl`` and only prints the count that the netlist's area
would give, so that a netlist which outgrows the outline is seen.

The size of about 50,000 cells in the requirements is an estimate, and we
judge it by the synthesized count: 48,769 cells at ``N_SLOTS`` = 5 (run 01).
The ``cells`` entry of the sign-off limits (100,000) is not the planned size
but a ceiling at twice the estimate, since synthesis settings alone move the
count by half, and the sign-off command's size check judges the design
against it.

Macro rows
----------

The fakeram pins all sit on the left edge, on M4. Every macro is placed R0
or MY, and the macros go in pairs, MY on the west and R0 on the east, so
that both macros of a pair turn their pins towards the channel between them.
Neighbouring pairs stand back to back with no gap. Each macro's y is a
multiple of the 0.048 um M4 pitch, which puts its pins on M4 tracks, so a
row sits within one pitch of its core edge.

==================== ============================ ==========================
Row                  Order, west to east          Position
==================== ============================ ==========================
Bundle, north        slice 0 banks 0 to 3, then   y 146.976 to 188.976,
                     slice 1, then slice 2        x 21.080 to 264.038
Action data, south   banks 0 to 3                 x 48.870 to 137.350
Templates, south     halves 0 and 1               x 158.950 to 236.250
==================== ============================ ==========================

The bundle row is ordered by slice, so the 64-bit bank select of each slice
sits under its own four macros. The row spans the core less 20 um at each
end, which leaves six channels of 7.053 um. Each channel carries the pins of
two macros (278 signals), and M3, M5 and M7 give it about 420 tracks out
of the channel.

The south row is centred. Its channels are 10.8 um wide, because each
action-data channel carries 534 pins and the template channel 1,046. The
21.6 um gap between the two groups is meant for the payload repeaters. The
528 payload wires run over the macros on M6 between the pins on the west
and east edges. The west and east ends of both rows stay at least 20 um
clear of the core edge, where the port registers stand.

We planned the first payload stage at the west end of the row and the
second at the east end, with the wires cut halfway in the gap. The placer,
which has no region for them, spread both stages along the route instead
(final layout, run 10):

=================  ========  =========  ===========  ==========  ========
Payload flops      x < 47    47 to 137  137 to 159   159 to 235  x > 235
=================  ========  =========  ===========  ==========  ========
First stage (528)  327       75         124          2           0
Second stage (528) 52        92         188          47          149
=================  ========  =========  ===========  ==========  ========

Both stages still meet their budgets. The worst output, ``pay_out_data[70]``,
is clocked at x = 19 um and reaches the east pin through five repair
buffers, and its Liberty clock-to-output at SS leaves the deparser 719.6 ps
against a budget of 500 ps (see :doc:`integration`). The unit picture
(``runs/units.png``) shows where each unit's cells stand.

Keep-outs and channels
----------------------

Rows are cut 2 um around every macro, and row pieces under 3 um wide are
dropped, since they could hold a tap and hardly a cell. The bundle channels
then carry no rows and keep all of their width for pin access, while the
south channels keep 6.8 um of rows. The macros stand flush with the core
edge, so no short row is left between a macro and the edge, where a row
would get no tap.

During global placement a 50% density blockage covers each channel and
8 um in front of its mouth. The fakeram inputs need about 50 ps of hold at
every corner, which takes a few buffers on each of about 2,000 inputs after
clock tree synthesis, and those buffers go in front of the channels. The
blockages are removed after global placement, so later steps may use the
room that they kept.

Pins
----

Pins are placed one by one at computed positions, never by the pin placer.
West and east pins alternate between M4 and M6, each on a track of its
layer. Lists run from north to south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Stretch of edge
   * - West
     - ``hdr_in_tvalid``, ``hdr_in_tready``, ``hdr_in_tlast``,
       ``hdr_in_tuser[0:19]``, ``hdr_in_tkeep[0:63]``, ``hdr_in_tdata[0:511]``
     - y 87.104 to 185.460
   * - West
     - ``pay_in_side[0:15]``, ``pay_in_data[0:511]``
     - y 3.000 to 87.104, beside the south row
   * - East
     - the same order for ``hdr_out_*`` and ``pay_out_*``
     - mirrors the west edge
   * - North
     - ``mgmt_clk``, ``mgmt_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - x 4.080 to 21.080 on M5, over the west clearance
   * - North
     - ``scan_in[i]`` and ``scan_out[i]``
     - on M7, 0.4 um either side of the middle of strip i
   * - North
     - ``clk``, with ``rst_n`` 1.5 um west and ``scan_en`` 1.5 um east
     - on M7, at the middle of the edge

Each output sits at the same height as its input, so the match stage and
the deparser see the same pin order on the block's two sides. The clock pin
is at the middle of the north edge, so the tree starts on the centre line
of the die.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps cross the whole core, over the
macros too, and the M7 to M9 mesh sits above them. The M9 straps are the
block's supply pins.

===== ======= =========== ========= =============================
Layer Width   VDD to VSS  Pitch     Joined to
              spacing
===== ======= =========== ========= =============================
M1    0.018   rails       0.54      M2
M2    0.018   rails       0.54      M5
M5    0.12    0.072       5.4       M6, and the macros' M4 bars
M6    0.288   0.096       5.4       M7 (cut pitch 0.078)
M7    0.544   4.856       10.8      M8
M8    1.6     3.8         10.8      M9 (cut pitch 0.114)
M9    1.6     3.8         10.8      block pins
===== ======= =========== ========= =============================

All figures are in um.

The default via arrays between M6 and M7 and between M8 and M9 break the
kit's cut spacing rules, so those connections get the cut pitches in the
table. The platform gives M8 and M9 no resistance, so the flow sets them to
8.4 and 8.9 mohm/um, the extraction rules' figures.

The mesh is sized for the bundle row, which draws 18 mW over about 10,000
um2 (1.8 W/mm2, or 2.6 mA per 1,000 um2 at 0.7 V). Each rail's M9 straps
repeat every 10.8 um, so a 16 um bump pad always covers one or two of them.
With M8 and M9 at about 0.36 ohm a square, each rail's two mesh layers
spread current like a sheet of about 1.2 ohm a square, and a bump on a
50 um pitch feeds about 6.4 mA. The drop across the mesh then comes to
roughly 2 mV a rail, against 3% of the supply (21 mV at 0.7 V). That is an estimate; the
sign-off IR check judges the real grid.

``make bump-sources`` prints the feed points for that check. It models each
rail's bumps on a 50 um pitch, the VSS array offset by half a pitch in both
directions, and each bump as the points of its rail's M9 straps under a
16 um pad, every 4 um along each strap.

Scan
----

After the floorplan, every DFFHQN flop is replaced by the SDFH of the same
drive and threshold voltage. SE comes from ``scan_en``, and SI is tied to
the flop's own D until stitching, which keeps the flop's function and adds
no net of ten thousand loads to the first placement. The clock gates
already take their test enable from ``scan_en``.

After global placement the flops are stitched into 32 chains by location.
The core flops are sorted west to east and dealt out in equal shares, so
chain *i* covers the *i*-th strip of the die, and runs down one half of its
strip and up the other, starting and ending beside its scan pins. The 87
management flops lead chain 0 and enter the core domain through a DLLx1
lockup latch clocked by the last management flop's clock. The latch is
open while that clock is low, so it holds the bit through the edge at which
the core flop takes it.

A synchronizer's first stage is recognised by its logic rather than its
name: it takes its data from the other clock domain or from a reset pin,
and its output reaches one register of its own domain and nothing else.
That register, the second stage, follows it in the chain, so the first
stage never ends a chain and its output reaches no other flop. The flow
writes ``build/flow/scan_chains.txt`` with one line for each element
(chain, position, instance, and whether it holds the complement of the bit
shifted in, since SDFH has only QN) for the scan shift simulation.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings
to these rules: outline ratio and starting utilization, macro count,
orientation, flush edges, pairs, order and clearance, rows and cells out of
the keep-outs, pins on their edges and layers in bit order with the payload
south of the header, signal layers up to M7 and supply pins on M9, and
once stitched, 32 chains balanced within 10% with every scan flop on a
chain and each link traced through the nets. ``make check-floorplan-case``
runs it on a bad floorplan kept in ``tests/cases/floorplan_bad`` and passes
only when the check fails there.

``make ci-flow`` runs synthesis, the floorplan and global placement with
stitching, then stops on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or a supply pin off its net, and
writes the DEF that the early sign-off run reads.

First placement
---------------

The first run on the full netlist (``make place``, at ``N_SLOTS`` 4, before
the value was set to 5) gave the figures below, with ideal clocks and
placement parasitics. The fakeram views are
typical-only, so every figure on a macro path is an estimate.

=================================== ===========================
Cells, without taps                 54,714, 8,419.5 um2
Utilization after repair            53.67%
SLVT share                          7.9% of cells
Worst setup slack at SS             -68.9 ps (TNS -68.9 ps)
Worst setup slack of core logic     +51.3 ps, decode to execute
Worst hold slack at FF              -11.6 ps (TNS -511.3 ps)
Trial global route                  routes; 7% of the die over
                                    100% of easy capacity, worst
                                    gcell 122% beside action bank 2
=================================== ===========================

The one setup miss is a scan path. ``scan_in[0]`` feeds the first
management flop, and the constraints time it against ``clk`` in the
functional mode, so it is a crossing from ``clk`` to ``mgmt_clk``. The hold
misses are scan inputs and staging flops into the template macros, which
hold repair after clock tree synthesis fixes.

Clock tree
----------

``clk`` reaches 11,037 flops, 314 clock gates (ICGx4 in the netlist,
resized by repair) and the 18 macro clock pins, and ``mgmt_clk`` 87 flops. The clock pin sits at the middle of
the north edge, so the root buffer (BUFx16f) starts on the centre line of
the die. The tree is built of BUFx12f, BUFx8 and BUFx6f cells and routed on
M4 to M7. During the build its wires are estimated on M5 (about 19 ohm/um),
the layer that carries them, rather than at the platform's 51 ohm/um, which
would make the builder spend insertion delay on wire that is not there.

The macros are taken off ``clk`` before the tree is built, because the
builder would put them on a tree of their own, clocked well ahead of the
flops. Each macro then gets a BUFx6f of its own beside its clock pin,
driven from the nearest leaf net that feeds clock gates. Such a net arrives
about one gate delay ahead of the flops, and the buffer takes most of that
back. The macro pin (25 fF) and its wire load no other sink. The bundle
macros have their clock pin at the top corner, against the north core edge,
so their buffer stands at the foot of the pin channel and drives about
42 um of wire up the channel.

Review finding R8 asks for each clock gate to drive its flops directly,
as the leaf driver, with at most about 32 flops under it. The RTL meets the
count: 307 of the 314 gates of ``clk`` clock 25 to 32 flops, and none more.
But a gate clocks a 32-bit slice of a datapath that crosses the die, so its
flops spread over 85 um (median half-perimeter of their box, up to 203 um in
the execute stage). Driving them directly, a gate would carry 38 fF (median)
to 100 fF of pins and wire, and the kit's tables give an ICGx4 more than the
60 ps clock-slew limit at TT at about 30 fF, which 247 of the 314 gates would
pass (worst 172 ps at TT). A tree built on the port nets alone, with nothing
buffered behind the gates, gave 533 ps of slew and 144 ps of skew (run 03).

We therefore keep the stock tree, which puts one or two levels of buffers
behind 269 of the gates (8,578 of the 9,904 gated flops sit behind a buffer)
and balances gated against free branches. Repair sizes the gates by their
load, so only 14 are still ICGx4 and 164 are ICGx8DC. The depth that R8
was written to protect is kept all the same: every free flop and 9,840 of the
gated ones are six cells below the port, with a mean insertion of 229.3 ps
(free) and 230.2 ps (gated) at SS. The other form would need the gates split
into 600 to 800 copies, each within an ICGx4's reach, before the tree is
built. ``make clock-report`` writes one line for each gate (cell, flops,
flops behind buffers, levels, load, slew, insertion and spread of its flops)
to ``build/flow/reports/clock_gates.txt`` and the summary to ``clock.txt``.

``make clock-report`` measures the routed block with extracted parasitics
(``scripts/clock_report.tcl``). Each sink's arrival is the midpoint of its
early and late arrival, skew is the spread of those midpoints, and the
insertion limit is held against the latest late arrival. The figures below
come from run 10 (ps).

================  =====  =====================  ================
Sinks of ``clk``  Count  Insertion at SS        Insertion at FF
================  =====  =====================  ================
Free flops        1,133  219.8 to 255.5         126.4 to 154.3
Gated flops       9,904  217.6 to 264.9         128.5 to 159.5
Macros            18     187.0 to 279.8         109.8 to 167.5
Flops, skew              28.7                   22.6
All, skew                71.9                   45.7
================  =====  =====================  ================

``mgmt_clk`` reaches its 87 flops in 126.4 to 141.2 ps at SS, with 5.0 ps of
skew. The limits are 350 ps of insertion and 80 ps of skew. The macros set
both ends of the skew, since their buffers hang on leaf nets that arrive a
gate delay ahead of the flops, and the bundle macros' buffers drive 42 um of
wire up their pin channels. The report fails on saved reports with broken
limits or without the gate lines (``tests/cases/clock_report_bad``,
``make clock-report-case``).

``scan_en`` gets its own buffer tree from ``repair_design``. The timer
shows no slew on a net that the constraints hold constant, so every
``repair_design`` of the flow, and the ECO's repair, runs with the case
analysis on ``scan_en`` lifted. Later setup repairs had weakened the tree
where it was lifted at placement only.

Repair and hold
---------------

After the tree the functional constraints are read again with the tree
built, so the port budgets count from the mean clock arrival. Setup is
repaired at SS with 20 ps of margin and hold at both corners with 5 ps, on
top of the constraints' 10 ps of hold uncertainty. Hold in shift mode is
repaired in a session of its own with the shift constraints, where both
clocks are one tester clock and the register port's copies from the
management side get a hold check. The case analysis on ``scan_en`` is
lifted there, because the timer passes no rising edge through a clock gate
whose test enable is held at 1.

The hold buffers are the cells that each hold repair adds. The flow lists
them by name (``build/flow/hold_cells_*.txt``), and the clock report adds
up those that remain (run 10): 5,058 cells and 412.2 um2, 4.17% of the cell
area, against a limit of 10%. Of these, 159 cells (0.12%) stand before
macro pins and 4,899 (4.05%) before flops.

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the supply mesh. Global
routing keeps back 45% of M2, 35% of M3, 25% of M4 and M5 and 20% of M6 and
M7 for the detailed router, and any overflow stops the stage. The final
layout (run 10) routed with no overflow. After the last repair 3,371 gcell
edges passed the reduced capacity, all with free tracks left. The detailed
router finished with no violations, and ASAP7 has no antenna rules.

Fill cells (FILLER and FILLERxp5 of each threshold voltage) fill every row
after routing, so they never stand in the router's way, and the taps stay.

The ECO stage (``flow/eco.tcl``) reads the routed database, extracts it and
repairs what is left on the extracted parasitics, rerouting the nets that
it touches. In run 10 it added 99 cells, 98 of them hold buffers. It then
writes ``build/flow/mansoura_ae.def``, the database and the final
netlist, and ``make gds`` streams the GDS from that DEF in KLayout with the
kit's cell layouts. The fakeram macros have no layout in the kit, so they
are empty cells in the GDS.

================================  =================
Figure (run 10)                   Value
================================  =================
Cells, without taps and fill      65,627
Cell area                         9,885.9 um2
Utilization                       55.51%
Worst setup at SS                 +65.6 ps
Worst hold at FF                  +5.1 ps
Global route overflow             0
Router violations                 0
Signal wire                       1,206,678 um
================================  =================

Sign-off's own extraction gives +72.3 ps of setup and +5.1 ps of hold on the
same layout (run 10).
All figures here come from the flow's own timer. Every path through a
fakeram is an estimate, since the macro views are typical only.

Release 1.1 ECO
---------------

Release 1.1 (see :doc:`specification`, "Status counters") is laid out as an
ECO on the release 1.0 final database, because the chip places the block in
a fixed slot. ``eco/eco.tcl`` reads that database and adds what the patched
RTL needs, and nothing of 1.0 moves:

* The 48 upper counter flops (SDFH, of the size of their lower halves) under
  the names that synthesis of the patched RTL gives them, and the three new
  clock gates (ICGx5), each hung on the clock net of its 1.0 gate, on that
  gate's row just east of the leaf buffer that drives both, and on the same
  ``scan_en`` net.
* The logic of ``eco/counter_logic.v``, written against the 1.0 nets that it
  meets and synthesized alone with the design's libraries (354 cells). It
  takes the write path in front of the 1.0 counters' D and gate-enable pins,
  the increment and gate enables of the upper halves, and bits 0, 8 and
  31:16 of the read data in front of the read-data register. Equivalence of
  the whole netlist with the patched RTL and with its resynthesis is left to
  sign-off.

The new logic stands in a 20 by 30 um box of the corridor just east of the
counters, which the first placement left almost empty (1 to 4% of its area
in cells). Spread along their mean places between the west end and the
counters, the cells crowded the region where the header inputs enter, and
the router could not route there again what it tore up. The same happened
when only the 20 cells on the read path stood by the read-data and state
registers near the west end. Every 1.0 cell is locked while the placer
legalizes the new ones, so none moves, and the fill is laid again at the
end.

Each new flop joins the shortest of the twelve core-domain chains that come
nearest it, ahead of that chain's nearest flop. Chain 0 (management flops
and the lockup latch) and the pairs of synchronizer stages are not split.
The chains go from 347 to 349 flops to 347 to 352 (within 10%), and the ECO
writes the new chain list for the scan shift simulation.

Repair runs on placement estimates before the route, with every 1.0 cell
and the three new gates dont_touch, so that it sizes and buffers only the
other new cells and the nets they meet. The router's own repair of a routed
layout routes each round through an incremental global route, which here
moved the nets around the new cells and left hundreds of opens on the header
inputs, so it took back its rounds. The router then lays the nets of the new
cells and of the nets that lost a pin without a global route, and reroutes
any net it leaves with a violation.

During that route the 1.0 nets with a port keep their wires as special
wiring of the same shapes, which the router neither moves nor crosses, and
get their own wires back after it; the whole layout is then checked again.
Without this, the router, once it had no violation left, tore up every net
with a port (1,900 of them, the ``clk`` net among them) and either laid them
again or left them open; whether it recovered decided tries g and h of run
11 and the first try of run 12. Nets with a port whose shapes on M1 to M3
come within 0.1 um of a new cell stay free (23), so that the new pins can be
reached. The clock nets are not held that way: held, they lost their
standing as clocks in the router, new wires came beside them, and the 1.0
sinks' clock moved by up to 11.6 ps.

The ECO's targets stand as goals in ``signoff/mansoura_ae_eco.toml``, derived
from the patch:

* Cells added at most 810: the 405 cells of the patch and at most one repair
  cell for each.
* No 1.0 cell moved or removed, fill aside.
* Nets rerouted at most 3,700: the nets that the patch and its repair touch
  (913 in run 11, all listed by the ECO in ``eco_touched_nets.txt``) and up
  to three neighbours for each, which the router may move to make way. The
  allowance for neighbours was set after the trials of run 11, in which the
  router moved about 2.4 of them for each touched net.
* The clock arrival of every 1.0 sink moves by at most 5 ps at either corner
  (``make eco-clock-shift``). This bound was set in run 11 on the belief that
  the new gates' clock pins join a leaf net of some 30 sink pins, a tenth
  more load on a leaf stage of about 40 ps at SS. That was wrong: the net
  that clocks the 1.0 counter gates (``clknet_leaf_104_clk``) carries their
  three clock pins and nothing else, about 11 fF at SS, and its buffer's
  stage takes 27 ps. The bound stands as it was set.

The last target was missed in run 11 (10.6 ps) and is met in run 12 (4.95
ps, the headers-sent counter's lower flops at SS). Run 12 read the clock
path of those flops stage by stage (``runs/12-eco-clock-shift.rst``):

* Three more ICGx6p67DC clock pins (5.7 fF each, 3.5 fF at the low end of
  their range) doubled the leaf net's load. Its buffer came 5 ps later, and
  the slower edge made the 1.0 gates 2.5 ps slower; the 1.0 gates' output
  wires were not the cause, as run 11 had read. ICGx5 has 2.1 fF (1.4 fF)
  on its clock pin, the least of the kit's gates that synthesis may use
  (ICGx1 to ICGx3 are dont_use), and drives 16 flops with a slew and delay
  near those of the 1.0 gates.
* Beside their 1.0 gates the three branches still carried 1.3 fF of wire;
  on the gates' rows just east of the leaf buffer they carry 0.6 fF.
* Everything above the leaf net moved by 0.8 ps: the root net, the ``clk``
  net and the branch nets down to the counters pick up coupling from the
  new wires of the box, through which the tree's trunk runs. A box south of
  the trunk halved that mean shift but put more new wire beside the
  counters' own clock nets and took 25 ps of setup (run 12, tries L1, N1).

What is left of the 4.95 ps is the load of three clock pins on a net of
three, which the plan (a gate for each upper half, on the net of the 1.0
gates) and the frozen tree (no buffer added or resized) fix.
