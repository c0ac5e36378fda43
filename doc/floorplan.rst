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
(run 16):

==================  ========  =========  ===========  ==========  ========
Payload flops       x < 47    47 to 137  137 to 159   159 to 235  x > 235
==================  ========  =========  ===========  ==========  ========
First stage (528)   304       61         156          4           3
Second stage (528)  34        86         217          26          165
==================  ========  =========  ===========  ==========  ========

Both stages still meet their budgets; the worst payload output leaves the
deparser 698.4 ps of the Liberty view at SS against a budget of 500 ps in
release 1.6 (run 37, see :doc:`integration`). Run 15 tried regions for the stages, 20 um strips by
the pins, and neither form routed: with both strips, hold repair added
1,680 cells and the router left shorts in the gap between the template
macros; with the second stage's strip alone, global routing overflowed in
the south row, which the whole bus must then cross in one bundle. The
unit picture (``runs/units.png``) shows where each unit's cells stand.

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

Spare cells
-----------

From release 1.4 the layout carries groups of spare cells, so that a small
change of logic can later be made in the metal and via layers alone (M1
and up) on the same base layers. The spares serve the changes that such an
ECO of this block can be expected to need: a changed read-only word in the
register port's read multiplexer (identification, revision), a decode or
enable term of a few gates in the register port, the sequencer or the
status counters, and a few added register bits with their clock. They are
not sized for a change to the execute or realign datapath.

Each group holds 28 cells, all LVT and all of kinds that the netlist
already uses, apart from the tie-high cell:

==================  =====================  =====  ===================
cell                master                 count  inputs tied to
==================  =====================  =====  ===================
``nand2``           NAND2x1                2      tie-low
``nor2``            NOR2x1                 2      tie-high
``inv``             INVx1                  2      tie-low
``buf2``            BUFx2                  2      tie-low
``buf4``            BUFx4                  2      tie-low
``xor2``            XOR2x2                 2      tie-low
``xnor2``           XNOR2x2                2      tie-low
``aoi22``           AOI22x1                2      tie-high
``oai22``           OAI22x1                2      tie-high
``ao22``            AO22x1                 2      tie-low
``ao21``            AO21x1                 2      tie-low
``flop``            SDFHx1                 2      (own hold loop)
``hold``            INVx1                  2      (flop output)
``tiehi``           TIEHIx1                1
``tielo``           TIELOx1                1
==================  =====================  =====  ===================

A group takes 3.35 um2 in three rows of about 4.1 um. Every logic input is
tied by the group's own tie cells and every logic output is left open. The
flops are ordinary scan flops of the kind that scan insertion uses: each
one's D comes from its own output through the group's ``hold`` inverter, so
it keeps its value, its SE is on ``scan_en``, it is stitched into the chains
by location like every other flop, and its clock pin is a sink of an
ungated leaf of ``clk``. In the groups of the register port's management
strip, west of the bundle row, ``flop_0`` is on ``mgmt_clk`` instead. An
ECO that uses a spare flop rewires only its D, through a hold multiplexer
made of a spare AND-OR cell where the bit has an enable, and leaves its
clock as built. Cells are named ``spare_<group>_<cell>`` (for example
``spare_g07_ao22_1``), and the logic cells and ties are kept from repair.

The groups stand on a square grid of about 26 um. The farthest a row point
can lie from a grid node is p/sqrt(2), 18.4 um at 26 um, so every placed
cell is within the 20 um reach of a group with room for the group's own
width. The core of 282.96 by 187.92 um takes 11 by 7 nodes at 25.72 by
26.85 um. A node gets a group when three adjacent rows hold it within
6 um; the 18 nodes over the macros get none. The flow then samples every
other row at 1 um steps and adds a group wherever a point is more than
19.2 um from a spare cell (0.8 um under the reach for the sampling), which
added none in run 25. The groups sit on every standard-cell row, the rows
of the south channels and of the port-register corner strips and the
management strip included. Only the bundle channels, which carry no rows,
and the 8 um in front of each channel mouth stay clear.

This gives 59 groups, two of them in the management strip, 1,652 cells and
197.9 um2, 1.94% of the standard-cell area of the final layout. The stage
``flow/spares.tcl`` places and fixes them after scan insertion and before
global placement, finding the rows, macros and channel blockages by query,
so that the clock tree, stitching, hold repair and routing all see them. It
writes ``build/flow/spares.txt``, and ``make views`` writes the list
(name, cell, place, group and clock) from the final database for the chip
team's own ECOs.

``make check-spares`` (``scripts/check_spares.py``) holds a placed or final
DEF to the plan: the kinds and count of every group, every logic input tied
by its own group and every logic output open, each flop's hold loop, its
SE, its clock traced through buffers alone to the port of its list entry,
the management groups, each flop in its place on a chain, and the 20 um
reach from every placed standard cell. ``make check-spares-case`` runs it
on three damaged copies (an untied input, a flop off its chain, group g30
moved 40 um) and passes only when each fails on its own message. CI runs
both on the legalized placement and ``make signoff`` on the final layout.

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
flops. Each macro's clock comes through a clock gate of its own (ICGx4 in
the SRAM wrapper, enabled by the chip enable), and the flow takes that
gate's clock pin off ``clk`` instead. Once the tree is built, it places
the gate beside the macro's clock pin and hangs it on the nearest leaf net
that feeds clock gates. Such a net arrives about one gate delay ahead of
the flops, so the macro sits a gate's delay behind it, as the gated flops
do, and the macro pin (25 fF) and its wire load nothing else. Release 1.1
had a BUFx6f in the gate's place. The bundle macros have their clock pin
at the top corner, against the north core edge, so their gate stands at
the foot of the pin channel and drives about 42 um of wire up the channel.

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
behind most gates (5,417 of the 9,952 gated flops sit behind a buffer in
run 23) and balances gated against free branches. Repair sizes the gates
by their load. The depth that R8 was written to protect is kept all the
same: 1,111 of the 1,133 free flops and all 9,952 gated ones are six cells
below the port, with a mean insertion of 239.5 and 240.8 ps at SS (release
1.2 had seven cells and 254.9 ps). The other form would need the gates split
into 600 to 800 copies, each within an ICGx4's reach, before the tree is
built. ``make clock-report`` writes one line for each gate (cell, flops,
flops behind buffers, levels, load, slew, insertion and spread of its flops)
to ``build/flow/reports/clock_gates.txt`` and the summary to ``clock.txt``.

``make clock-report`` measures the routed block with extracted parasitics
(``scripts/clock_report.tcl``). Each sink's arrival is the midpoint of its
early and late arrival, skew is the spread of those midpoints, and the
insertion limit is held against the latest late arrival. Each row gives
the range of nominal arrivals and, beside it, the latest late arrival of
any of its sinks. The figures below come from run 23 (ps), whose clock
tree is that of run 21.

================  ======  ===============  ======  ===============  ======
Sinks of ``clk``  Count   Nominal at SS    Latest  Nominal at FF    Latest
================  ======  ===============  ======  ===============  ======
Free flops        1,133   219.7 to 249.8   272.0   133.5 to 151.4   163.8
Gated flops       9,952   227.8 to 269.2   289.8   133.0 to 164.3   176.3
Macros            18      231.8 to 294.2   318.0   136.4 to 177.6   191.4
Flops, skew               49.4                     31.3
All, skew                 74.4                     44.5
================  ======  ===============  ======  ===============  ======

``mgmt_clk`` reaches its 87 flops at 133.0 to 140.8 ps at SS (latest 151.0
ps), with 7.7 ps of skew. The limits are 350 ps of insertion and 80 ps of
skew. The macros set the late end of the skew: their gates hang on leaf
nets a gate delay ahead of the flops, as the flops' gates do, and the
bundle macros' gates drive 42 um of wire up their pin channels. The latest
sink is the clock pin of bundle macro ``u_bundle_mem.g_bank[2].g_slice[1]``
(294.2 ps nominal at SS), as in release 1.2 (bank 3, slice 1, 306.4 ps).

The early end is one leaf net. The buffer ``clkbuf_leaf_104_clk`` (a
BUFx12f at the east edge, beside the payload output pins) clocks 22
payload output flops (``u_payload.pay_out_data`` and ``pay_out_side``
bits), and the tree builder hung it one level higher than every other
leaf, so these flops are five cells below the port and arrive at 220.4 ps
on average, 19 ps before the other free flops. The earliest is
``u_payload.pay_out_data[49]`` at 219.7 ps. The branch is already one
level short after clock tree synthesis (234.0 against 247.9 ps on
estimated wires), so routing did not make it. In release 1.2 the earliest
sink was ``u_hdr_out.header_sent`` at 240.4 ps and the two depths of the
tree lay within 2 ps of each other, which gave 66.0 ps over all sinks. At
1,000 ps the whole tree is one level shallower and 12 to 15 ps faster, the
macros gained 12.2 ps and the early leaf 20.6 ps, so the spread grew by
8.4 ps to 74.4 ps. We leave the tree as it is: the figure passes the 80 ps
limit, the early flops launch payload outputs with more than 100 ps of
setup slack, and balancing that one leaf would move hold on the payload
output paths without a gain in any check. In release 1.1 the macros set both
ends (187.6 to 261.6 ps nominal at SS, 74.0 ps of skew over all sinks). The report fails on saved reports with broken
limits or without the gate lines (``tests/cases/clock_report_bad``,
``make clock-report-case``).

In release 1.4 the spare groups moved the placement, and the bundle macros
of slice 1 came to 304.5 ps against the payload leaf's 221.7 ps, 82.9 ps
over all sinks (run 27). Each macro's own clock gate, an ICGx4 from the
RTL, took 59 to 74 ps to drive the macro's 25 fF pin through the wire of
its channel. The clock stage now swaps each of those 18 gates for an
ICGx8DC (``macro_clock_gate`` in the settings) before it hangs them on
their leaf nets. In run 28 the free flops span 221.2 to 259.9 ps, the gated
flops 230.5 to 267.7 ps and the macros 222.2 to 284.4 ps at SS (latest late
arrival 308.2 ps), which gives 46.6 ps over the flops and 63.2 ps over all
sinks, and 46.1 ps at FF. The 118 spare flops are sinks of ungated leaves
and count in these figures.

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
up those that remain (run 23): 5,602 cells and 470.8 um2, 4.71% of the cell
area, against a limit of 10%. Of these, 214 cells (0.17%) stand before
macro pins and 5,388 (4.54%) before flops. By stage they are 3,097 after
the tree, 359 in the shift session, 1,996 after global routing, 122 in the
routed repair and 28 in the routed shift repair.

The routed repair of stage 13 aims above the goals, at 25 ps of setup and
8 ps of hold, and mends only the hold ends that miss, because the flow's
extraction and sign-off's read a few ps apart in either direction (runs 25
and 26). While it runs, ``mgmt_clk`` carries 5 ps more hold uncertainty.
The register port's ports count from the ``mgmt_clk`` pin nearest the mean
arrival, and sign-off's timer chose a pin 4.5 ps earlier at FF than the
flow's (run 26), which took that much hold from the port's inputs. In
release 1.4 (run 28) the hold buffers are 5,536 cells and 459.1 um2, 4.50%
of the cell area with the spares and 4.59% without them: 3,113 after the
tree, 285 in the shift session, 2,110 after global routing and 28 in the
routed repair.

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the supply mesh. Global
routing keeps back 45% of M2, 35% of M3, 25% of M4 and M5 and 20% of M6 and
M7 for the detailed router, and any overflow stops the stage. The final
layout (run 23) routed with no overflow. After the repair at global
routing 3,131 gcell edges passed the reduced capacity, all with free tracks
left. The detailed
router finished with no violations, and ASAP7 has no antenna rules.

Fill cells (FILLER and FILLERxp5 of each threshold voltage) fill every row
after routing, so they never stand in the router's way, and the taps stay.

The ECO stage (``flow/eco.tcl``) reads the routed database, extracts it and
repairs what is left on the extracted parasitics, rerouting the nets that
it touches. In run 23 it added 125 cells, 122 of them hold buffers. The
last stage (``flow/eco_shift.tcl``) does the same in the shift mode, since
routing moves hold on the register port's request copies by up to 9 ps.
The ends that miss there are the D pins of ``u_reg_port.addr`` and its
neighbours, whose launch flops sit on the management tree about 100 ps
ahead of the core tree at FF. With ``scan_en`` at 1 a D pin is not
selected, but a capture cycle takes it from the same tester clock on both
trees and no other mode times the path, so the check is kept. This repair
mends only the ends that miss its 8 ps margin: padding every end near the
margin, as the other repairs do, cost 1,816 cells in run 21, nearly all on
scan-in pins that met it. It adds 28 cells in run 23. The stage then
writes ``build/flow/mansoura_ae.def``, the database and the final
netlist, and ``make gds`` streams the GDS from that DEF in KLayout with the
kit's cell layouts. The fakeram macros have no layout in the kit, so they
are empty cells in the GDS.

================================  =================
Figure (run 23)                   Value
================================  =================
Cells, without taps and fill      66,239
Cell area                         9,987.6 um2
Utilization                       55.70%
Worst setup at SS                 +43.1 ps
Worst hold at FF, functional      +6.0 ps
Worst hold at FF, shift           +8.1 ps
Global route overflow             0
Router violations                 0
Signal wire                       1,171,675 um
================================  =================

Sign-off's own extraction gives +49.96 ps of setup and +7.3 ps of hold on the
same layout (run 23).
All figures here come from the flow's own timer. Every path through a
fakeram is an estimate, since the macro views are typical only.

Release 1.5 ECO plan
--------------------

Release 1.5 adds the intake pause and idle status of :doc:`specification`
("Intake pause") to the routed 1.4 database in metal and vias alone.
Release 1.6 lays the merged RTL out afresh, so this plan, ``eco/pause.tcl``
and ``tools/eco.mk`` serve only to rebuild release 1.5 at ``f7a0568``. The
patched RTL needs one register bit and 20 gates. Each gate is mapped to a
spare cell of the group nearest the nets that it taps, and the script
``eco/pause.tcl`` finds those nets by what they compute from their
registers (an address or data decode, the framing state, the credit count,
the core reset) and takes the copy nearest the spare cell. Only the
status read and status write terms are taken by the names that synthesis
gave them, each checked against the registers that it must reach. The
distances below are from the spare cell to the nearest pin of the tapped
net in the 1.4 database.

=================  ==================  =========================================  ==============
spare cell         term                inputs (tap distance)                      function
=================  ==================  =========================================  ==============
g29 ``ao21_0``     address 6           addr[2] (10.9 um), addr[1:0] = 2 (11.1)    AND (B low)
g29 ``ao21_1``     address 5           addr[2] (0.3), addr[1:0] = 1 (10.3)        AND (B low)
g29 ``nand2_0``    pause write, low    status write (12.7), address 6
g29 ``inv_0``      pause write         pause write, low
g29 ``nand2_1``    revision read, low  status read (10.9), address 5
g29 ``inv_1``      revision read       revision read, low
g29 ``ao22_0``     0x4006 read         status read (0.9), address 6               AND (B low)
g40 ``aoi22_0``    next pause, low     write and wdata[0] (35.3), write low and
                                       pause (0.4)
g40 ``nor2_0``     pause D             core reset (22.5), next pause low          synchronous
                                                                                  clear
g40 ``flop_0``     ``pause``           pause D                                    spare flop
g40 ``ao22_0``     read data bit 0     old D (16.3) and revision read low,
                                       0x4006 read and pause (1.1)
g40 ``buf4_0``     pause, west         pause (0.5)                                long wire
g49 ``xnor2_0``    framing next is     framing D bits 0 (5.1) and 1 (5.5)
                   FIRST or HOLD
g49 ``nand2_0``    ready allowed       pause west, framing next FIRST or HOLD
g49 ``ao21_0``     ready D             old ready D (2.7), ready allowed           AND (B low)
g49 ``nand2_1``    waiting, low        framing FIRST (1.1), credits[0] low (5.1)
g49 ``ao21_1``     credits not full    credits[1] low (6.0), high tie,            OR
                                       credits[2] low (4.6)
g49 ``nor2_0``     ``idle``            waiting low, credits not full
g49 ``buf4_0``     idle, east          idle                                       long wire
g28 ``ao21_0``     read data bit 1     0x4006 read and idle, revision read
                   set
g28 ``ao21_1``     read data bit 1     set term, high tie, old D (13.5)           OR
=================  ==================  =========================================  ==============

The ready register of the input link keeps its function with ``pause`` at
0. Its new D is the old D AND NOT (``pause`` AND the framing's next state
is FIRST or HOLD), and the next state is read from the framing register's
own D, which is 00 for FIRST and under the core reset and 11 for HOLD. So
the second beat of a header and a drop run still open the link, as the
specification requires. Read data bit 0 becomes the old bit with the
revision read removed (0x101 has bit 0 set) plus ``pause`` at 0x4006, and
bit 1 becomes the old bit plus the revision read (bit 1 of 0x102) plus
``idle`` at 0x4006. ``idle`` is FIRST AND credits = 6, from the framing and
credit registers' inverted outputs.

The pause bit is ``spare_g40_flop_0``, whose clock pin is already a sink of
the ungated leaf ``clknet_leaf_87_clk`` (the core reset synchronizer's
leaf), and which keeps that leaf and its place on its scan chain. Its hold
inverter ``spare_g40_hold_0`` stays and now gives the true ``pause`` to the
hold multiplexer, the read multiplexer and the buffer of the long wire. The
multiplexer is an AOI22 into a NOR2 whose other input is the core reset, so
``pause`` clears synchronously while the core reset acts.

Two wires run across the die: ``pause`` from g40 (140, 121 um) to the
receiver's g49 (89, 144 um), and ``idle`` from g49 back to g28 (115, 95 um).
Each is driven by a spare BUFx4 so that neither the hold loop nor a x1 gate
drives 70 to 90 um of wire. Every other new net stays within its group or
runs 20 to 35 um between neighbouring groups.

The change touches 44 nets, which is the configuration's ``nets_rerouted``
bound: the 20 new nets, the 13 existing nets that gain a spare input
(address and data decodes, status read and write, core reset, framing D
bits, the receiver's FIRST term, the three credit bits), the three
register D nets that move to a spare's input (``u_hdr_in.ready``,
``core_rdata[0]`` and ``core_rdata[1]``), the pause flop's hold net, and
seven tie nets that lose or gain spare inputs. No cell is added, removed,
moved or resized, and the clock tree is not touched.

Expected slack of each touched end, from release 1.4's sign-off reports
(run 30, per-endpoint slack in both modes) and about 12 to 18 ps for each
x1 gate and 25 ps for each buffered long wire at SS:

======================  =============  ================  =============  ============
end                     1.4 setup, SS  expected, SS      1.4 hold, FF   expected, FF
======================  =============  ================  =============  ============
``u_hdr_in.ready/D``    +97.4 ps       about +60 ps      +58.6 ps       +55 ps or more
``core_rdata[0]/D``     +185.3 ps      about +140 ps     +71.5 ps       +30 ps or more
``core_rdata[1]/D``     +159.7 ps      about +115 ps     +92.5 ps       +90 ps or more
``spare_g40_flop_0/D``  (hold loop)    over +250 ps      +20.2 ps       +20 ps or more
======================  =============  ================  =============  ============

The hold of ``core_rdata[0]`` falls because ``pause`` reaches it through one
AO22 from a flop beside it. Every end keeps more than the 20 ps setup goal
at SS and the 5 ps hold goal at FF, so the plan needs no hold repair. Had
one been needed, it would use the spare BUFx2 and BUFx4 of the group. Run 32
gives the measured figures.

Releases 1.1 and 1.2
--------------------

Release 1.1 (commit ``676d575``) was laid out as an ECO on the release 1.0
database: the upper counter flops, their three clock gates and 354 cells of
logic were added with every 1.0 cell locked, and the floorplan document of
that commit gives its stage. Release 1.2 is laid out afresh by this flow
from the 1.1 function, in the same outline with the same pins, pin order
and supply pins. The only change to the flow is the macro clock gates of
`Clock tree`_.

Its power target comes from run 14, the 1.1 function through the release
1.0 flow, measured over the workload's traffic (11,814 to 15,870 ns of the
workload run, 600 headers of six-bundle lists at 150 Mpps with new payload
data every cycle). Sign-off gave 104.774 mW there: 22.72 mW in standard
cells, 46.06 mW in the macros' Liberty figures (43.60 mW of it clock-pin
power, drawn at every edge whether a macro is enabled or not) and the
36.00 mW of macro estimates, which sign-off adds to each macro. The goal
``power_mw`` is 90% of the baseline, 94.29 mW, and is never raised. The
estimates cannot move, so the other 68.77 mW must lose 10.48 mW, 15.2% of
themselves, and the standard cells alone would have to lose 46%. The
macros are idle in most cycles at full traffic (15 of 18 in over 93% of
them), so their clock pins are where the power goes, and run 15 chose the
macro clock gates from the six measures of the plan
(``runs/15-power-measures.rst``). The figure rests on the kit's abstract
macro model, so it is an estimate.

At run 14's traffic power the static IR drop is 1.73% on VDD and 1.29% on
VSS, so the supply grid stays as release 1.0 built it.
