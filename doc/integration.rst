Integration notes
=================

The chip places four copies of ``mansoura_ae``, one for each 100GbE port,
each between that port's match stage on its west side and its deparser on
its east side. The parser-to-deparser payload bus of the port runs through
the block from west to east. This page is for the chip team: where the
block goes, what its pins and supplies are, what it expects of its clocks,
resets and neighbours, and which figures are estimates. The ports are
specified in :doc:`interface`. Figures named run 24 come from release
1.3's layout as that run signed it off (``runs/24-release-1-3.rst``).

Slot
----

============================  =================================================
outline                       285.120 x 190.080 um (die area 54,195.6 um2),
                              frozen at the RTL freeze
origin                        lower-left corner of the die at (0, 0) in the LEF
                              and DEF; the core starts 1.08 um inside it
orientation                   R0 for all four copies: west edge to the port's
                              match stage, east edge to its deparser, north
                              edge to the register port, clock and test wiring
routing inside                signals on M1 to M7, supply mesh on M8 and M9
                              over the whole block
============================  =================================================

Mirroring a copy about the x axis (MX) keeps the west and east edges facing
the same neighbours but reverses the order of their pins along the edge, so
the neighbours would have to be mirrored too. Mirroring about the y axis
(MY) would face the inputs away from the match stage. Neither was timed or
checked, and we recommend R0 for every copy. The south edge has no pins.
The north edge needs room for the register port, clock, reset and scan
wiring of the chip, which the top must leave between a copy and whatever
stands north of it.

Pins
----

Every pin is a rectangle on the die edge. The full order (edge, layer,
position, name) is ``views/mansoura_ae.pins``, which the sign-off
configuration compares with every rebuilt layout. West and east pins are
listed by y, north pins by x.

=======  ==============================  ======  =========================  ==========
edge     pins                            count   span (um)                  layers
=======  ==============================  ======  =========================  ==========
west     ``pay_in_data``,                528     y 3.084 to 87.056          M4, M6
         ``pay_in_side``
west     ``hdr_in_*``,                   599     y 87.180 to 187.020        M4, M6
         ``hdr_out_tready``
east     ``pay_out_data``,               528     y 3.084 to 87.056          M4, M6
         ``pay_out_side``
east     ``hdr_out_*``,                  599     y 87.180 to 187.020        M4, M6
         ``hdr_in_tready``
north    register port, ``mgmt_clk``,    85      x 4.188 to 20.988          M5
         ``mgmt_rst_n``
north    ``clk``, ``rst_n``,             67      x 5.072 to 280.016         M7
         ``scan_en``, ``scan_in``,
         ``scan_out``
=======  ==============================  ======  =========================  ==========

On the west and east edges the pins alternate between M4 and M6 at a pitch
of about 0.16 um, in bit order from the bottom (``pay_*_data[511]`` at
y 3.084) to the top (``hdr_*_tvalid`` at y 187.020). Each header and payload
pin on the east edge stands at the same y as its partner on the west edge,
so a match stage and a deparser of the same pin order abut without crossing
wires. ``clk`` is at x 142.544 on the north edge, ``rst_n`` at 141.072 and
``scan_en`` at 144.080. Each scan chain's input and output pins stand
together above the strip of the die that the chain covers.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps of the block, 1.6 um wide and
10.8 um apart for each rail (27 ``VDD`` and 28 ``VSS`` straps in the
abstract LEF). The top must connect its bumps, or its own M9 and above, to
these straps. The IR-drop figure of the block, 1.50% of 0.7 V on the worse
rail at the power over the workload's traffic (run 24, an estimate), assumes each rail's bumps on a 50 um pitch, the
``VSS`` array offset from the ``VDD`` array by 25 um in x and y, and each bump
as a 16 um pad that feeds the rail's M9 straps under it. A coarser bump pitch
or a drop in the chip's own grid above M9 adds to the block's share of the
3% limit. The macro currents behind the figure are the specification's
estimates (1.5, 2.5 and 4 mW for the three macro sizes) on top of the
macros' Liberty figures.

Clocks
------

========  =========  ==================================  =================
pin       period     source on the chip                  assumed driver
========  =========  ==================================  =================
``clk``   1,000 ps   the port pipeline's core clock,     BUFx8, the last
                     shared with the match stage and     buffer of the
                     the deparser                        chip's spine
``mgmt``  4.0 ns     the management block's clock,       BUFx8
``_clk``             asynchronous to ``clk``
========  =========  ==================================  =================

Releases 1.3 and 1.4 are the 1.0 GHz speed grade: the same function, outline, pins,
pin order and supply pins at a 1,000 ps core clock. A copy closed at 1,000 ps
also serves the 0.9 GHz slot of releases up to 1.2: setup only gains at the
longer period, and hold and the port budgets, which are absolute times, do
not depend on it. The budgets below are those of both grades; at 1,000 ps
they leave 525 ps inside the block from the header inputs, 360 ps from the
payload inputs and 470 ps to the outputs.

The port budgets count from the mean clock arrival at the block's
registers, which the chip should match at the neighbours' registers. That
arrival is (release 1.4, run 28):

===============  =========  =========  =========
clock            SS         TT         FF
===============  =========  =========  =========
``clk``          246.5 ps   182.1 ps   146.5 ps
``mgmt_clk``     144.9 ps   109.0 ps   89.7 ps
===============  =========  =========  =========

In shift mode both clock pins take the tester's 10 ns clock in phase.

Resets
------

``rst_n`` and ``mgmt_rst_n`` are active low, asynchronous at the pin, and
synchronized inside the block, each by two flops of its own clock. The
minimum lengths are 4 cycles of ``clk`` for ``rst_n`` and 8 cycles of
``mgmt_clk`` for ``mgmt_rst_n``. Each reset may come alone at any time. The
match stage and the deparser must share ``rst_n``, because a core reset
abandons every header inside the block and on both links, and the
neighbours must forget the same headers. After power-up both resets must
act before the host loads the memories, which have no reset. Their order is
free. In a four-state gate-level simulation of the chip, a core reset whose
last acting edge falls from two ``clk`` edges before to one edge after the
management reset's first acting edge leaves the register port's state
unknown, because the core's request synchronizer has no reset and still
holds the power-up request level. The silicon then holds at most a spurious
done level for a few cycles. Such a simulation should let the core reset
act until at least three ``clk`` cycles after the management reset starts to
act, or apply a core reset after the management reset, as the project's
four-state check does.

Port budgets, drivers and loads
-------------------------------

The specification's budgets are the delay outside the block, counted from
the mean clock arrival above. The drivers and loads are those that the
constraints assume (derived in :doc:`constraints`).

===================  ============  ===========  ===================  ==============
ports                clock         budget in /  driver               load
                                   out
===================  ============  ===========  ===================  ==============
``hdr_in_*``,        ``clk``       445 ps /     BUFx4_ASAP7_75t_R    4 fF
``hdr_out_*``                      500 ps
``pay_in_*``,        ``clk``       610 ps /     BUFx2_ASAP7_75t_R    4 fF
``pay_out_*``                      500 ps
``reg_*``            ``mgmt_clk``  1.6 ns /     BUFx2_ASAP7_75t_R    10 fF
                                   1.6 ns
``rst_n``,           none          one ``clk``  BUFx4_ASAP7_75t_R
``mgmt_rst_n``                     cycle
``scan_*``           ``clk``       500 ps in    BUFx2_ASAP7_75t_R    10 fF
                                   functional
                                   mode
===================  ============  ===========  ===================  ==============

The register port crosses between the two clocks inside the block, so the
top needs no exception for it.

Timing views against the budgets
--------------------------------

``make lib-budgets`` reads each corner's Liberty view at the drivers and
loads above and counts its setup requirements and clock-to-output times from
the mean clock arrival. Like a timer, it reads each output's tables at the
pin's capacitance, which is the port net inside the block, plus the load
above. It reads the drivers' tables at a 5 ps input edge, the sharpest edge
that the kit's tables hold, since the constraints' ideal edge lies outside
them. Where a port loads its driver less than the kit's smallest load, the
check takes the worst case over the driver's slew from 0 up to its slew at
that load. A lookup outside any table fails the check. It does not
extrapolate.

The first table gives what the view leaves the neighbour at 1,000 ps for
the worst port of each group. The second gives the hold margin at the mean
arrival: for inputs, the mean arrival less the largest hold requirement;
for outputs, the earliest clock-to-output less the mean arrival. Both come
from release 1.6 (run 37, ps). Every group meets its budget at every
corner, and hold is met at the mean arrival as well.

==============  ======  ======  ======  ======
ports           SS      TT      FF      budget
==============  ======  ======  ======  ======
header in       536.7   656.1   714.2   445
header out      691.2   797.9   834.5   500
payload in      723.9   814.9   847.3   610
payload out     698.4   773.7   804.3   500
register in     3786.7  3857.7  3892.9  1,600
register out    3481.4  3658.3  3750.4  1,600
==============  ======  ======  ======  ======

==============  ======  ======  ======
hold margin     SS      TT      FF
==============  ======  ======  ======
header in       66.6    46.8    34.6
header out      105.5   70.0    47.6
payload in      58.4    47.3    35.4
payload out     100.2   67.2    47.3
register in     75.0    44.9    32.1
register out    161.4   110.4   81.2
==============  ======  ======  ======

The views count from the ``clk`` pin, so their raw figures carry the
block's clock insertion: the worst payload output shows 558.5 ps of
clock-to-output at SS, which would leave only 441.5 ps of the period if the
deparser's registers were clocked at our ``clk`` pin. A top that clocks the
neighbours in step with our registers, as the budgets assume, leaves them
the figures above. The views carry no derate and no uncertainty.

Standalone constraints
----------------------

The hand-off has one SDC for each mode, ``mansoura_ae_func.sdc`` and
``mansoura_ae_shift.sdc``, written from our constraints and the final
layout. Our own constraints count every port delay from the mean clock
arrival at the block's registers, which they look up in the timing session
at hand. In each corner's session that is the clock pin of the register
whose arrival, midway between early and late, is nearest the mean of that
corner (macros and clock gates are left out). The standalone SDC cannot look
anything up, so it lists that pin for each clock and corner and takes the
one of the corner being timed as ``-reference_pin``.

On the release 1.3 database (run 24, the SDC session's log) the registers
whose clock pins are taken, and their distance from the mean arrival, are as
follows. Every new layout picks its
own, and the SDC written from it lists them.

========  ==============================================  ============================================
corner    ``clk``                                         ``mgmt_clk``
========  ==============================================  ============================================
SS        ``u_payload.pay_out_data[376]`` (0.00 ps)       ``u_mgmt_reset_sync.stage1`` (0.98 ps)
TT        ``u_hdr_out.g_skid[17].entry0[16]`` (0.00 ps)   ``u_mgmt_reset_sync.stage1`` (0.57 ps)
FF        ``u_hdr_out.g_skid[23].entry1[21]`` (0.00 ps)   ``u_reg_port.request_addr[0]`` (0.25 ps)
========  ==============================================  ============================================

The pin differs from corner to corner, so the SDC needs to know which corner
it is read for. Set ``mansoura_ae_corner`` to ``SS``, ``TT`` or ``FF``
before reading it, once for each corner's scenario:

.. code-block:: tcl

   set mansoura_ae_corner SS
   read_sdc mansoura_ae_func.sdc

Without the variable, or with any other value, the file stops with an
error. The shift SDC is read the same way. Note that a session which times
several corners from one reading of the SDC will use the pin of the corner
named at reading for all of them. At the other corners the port figures then
move by the distance between the two pins' arrivals, which can exceed a
picosecond. In the layout of run 21 the best single pin for all three corners
lay 1.36 ps (``clk``) and 1.27 ps (``mgmt_clk``) from the per-corner pins,
as given by the SDC session's log of that run.

``make sdc-compare`` times both modes at the three corners with our
constraints and with the standalone SDC, and fails if any port group's
worst setup or hold slack differs by more than 1 ps. On the database of run
21 the per-corner pins give the same 114 figures to the hundredth of a
picosecond, where the single pin that run 21 used gave 41 figures 1.0 to
1.4 ps apart.

Scan
----

The block has 32 chains, stitched by location in the layout: 26 of 353
elements, 5 of 352 and chain 0 of 354, which counts the lockup latch
(release 1.6, ``build/flow/scan_chains.txt``). ``scan_in[i]`` and ``scan_out[i]`` belong to chain *i*.
Chain 0 starts with the 87 management flops and enters the core domain
through the lockup latch ``scan_lockup`` (a DLLx1), which the last
management flop's clock opens. Every chain flop is an SDFH, whose output is
inverted, so a chain may hold the complement of the bit shifted in; the
flow lists each element and its polarity in ``build/flow/scan_chains.txt``.
In shift mode ``scan_en`` is 1, both clocks carry the tester's 10 ns clock,
and the tester drives inputs 2.5 ns after the edge and strobes outputs
2.5 ns before the next one. ``scan_en`` must be 0 in functional mode. The
SRAM wrappers hold every macro's enables low while ``scan_en`` is 1.

Neighbours
----------

* The deparser must drop every error header together with its payload. An
  error header has TKEEP all zero on its first beat and all ones on its
  second beat, and no valid header has that pattern. One malformed packet
  then costs exactly one packet, and later headers stay paired with their
  payloads.
* The deparser pairs headers and payloads by order. The block never drops,
  adds or reorders a header.
* The payload stages delay the payload bus by exactly two ``clk`` cycles,
  through either reset. The header path has its own latency (13 cycles for a
  six-bundle list in the workload run), so the payload's own buffering must
  cover the difference.

Estimates
---------

The fakeram macros have abstract models only: a typical-corner Liberty view
and a LEF, with no layout. Every timing figure on a path through a macro,
the macro power, the IR drop and the arcs of the block's Liberty views that
pass through a macro are therefore estimates. The GDS holds the macros as
empty cells.

Releases
--------

Every release has the same slot: outline, pins, pin order, supply pins and
the clock and scan ports are those of release 1.0. ``make lef-compare``
holds the abstract's outline and every pin shape to release 1.0's
(``views/release_1_0.lef``), and sign-off compares the rebuilt pin order
with ``views/mansoura_ae.pins``.

=======  ===========  ===============================================================
release  commit       what it is
=======  ===========  ===============================================================
1.0      ``743e18e``  the first layout; 16-bit read-only status counters
1.1      ``676d575``  32-bit writable counters and the revision register, as an
                      ECO on the 1.0 layout
1.2      ``872b6e1``  the 1.1 function laid out afresh for lower power at full
                      traffic, with a clock gate in front of each macro
1.3      ``34384d3``  the 1.2 function at a 1,000 ps core clock, which also
                      serves the 0.9 GHz slot
1.4      ``ef5368a``  the 1.3 function laid out afresh with spare cells for
                      metal-only changes
1.5      ``f7a0568``  the intake pause and idle status at 0x4006, as a metal-only
                      ECO of the 1.4 layout with 21 of its spare cells
1.6      current      the 1.5 function with the core reset's register handshake
                      mended, laid out afresh from synthesis with the spare groups
=======  ===========  ===============================================================

Each release is rebuilt from its commit in a clean clone whose ``build/``
is empty: ``make signoff`` builds it from synthesis to GDS and the views and
signs it off, and ``signoff run signoff/mansoura_ae.toml --release --out
build/signoff/release`` is the release run. At ``f7a0568`` ``make
signoff`` builds release 1.4 and then the 1.5 ECO on its database, and the
1.5 release run is ``signoff run signoff/mansoura_ae_eco.toml --release
--out build/signoff/release_eco``. At ``676d575`` the first
command builds release 1.0 and then the 1.1 ECO on it (views in
``build/eco/views/``), and the release run is ``signoff run
signoff/mansoura_ae_eco.toml --release --out build/signoff/release_eco``.

What changes for the chip team in release 1.6, against release 1.5:

* A new layout. Release 1.6 is synthesized, placed and routed afresh, so
  every mask layer differs from release 1.5's and the chip takes a full
  mask set. Outline, pins, pin order, supply pins and the LEF outline and
  pin shapes are release 1.0's as before (``make lef-compare``).
* Register port. A core reset now keeps a register access's done level
  until the management side drops its request, so an access whose done
  level has risen is never done again and a read returns the word of its
  access edge. In release 1.5 and earlier a core reset whose first acting
  edge came soon after such an access could make the core do it again, and
  a read could return a word that changed under the management side's
  capture edge. A counter or 0x4006 write that meets a core reset now has
  one outcome, set by the reset's first acting edge (:doc:`interface`,
  "Status counters"). Software rewrites the counters and 0x4006 after a
  core reset, as before. The revision word stays 0x00000102.
* The minimum reset lengths, the reset order and the start-up write of
  0x4006 are unchanged.
* New views from ``make views`` in ``build/views/``: the netlist, SPEF and
  Liberty at SS, TT and FF, the SDC of each mode, the GDS and the spare
  list. The spare groups follow the same plan (59 groups, 1,652 cells), all
  free, at places that the new placement gives them.
* Scan. The chains are stitched anew, so the chip's scan patterns must be
  generated again.
* Timing views. Every port group meets its budget in the Liberty views at
  SS, TT and FF, with hold met at the mean clock arrival. The payload
  outputs change at least 100.2 ps (SS), 67.2 ps (TT) and 47.3 ps (FF)
  after it (run 37, "Timing views against the budgets").

What changes for the chip team in release 1.5, against release 1.4:

* Base masks. Every cell of release 1.4 keeps its place, size and
  orientation, and the clock tree and the M1 and V0 shapes are unchanged.
  Compared layer by layer (``make eco-gds-layers``), the GDS differs from
  release 1.4's in M2 to M7 and V1 to V6 and in no other layer, so a chip
  built on 1.4's base masks takes release 1.5 with new masks for those
  twelve layers. M8, M9, V7 and V8, the supply layers, are unchanged.
* Pins, outline, pin order, supply pins and the LEF are release 1.4's
  (``make eco-lef-compare``).
* Register map. 0x4006 becomes the intake control and status word: bit 0
  ``pause`` (read and write, cleared by the core reset) stops the intake of
  new headers, and bit 1 ``idle`` (read only) tells that no header is held
  in the block. The revision word at 0x4005 reads 0x00000102, and software
  tells release 1.5 from 1.1 to 1.4 (0x00000101) by it. With ``pause`` at 0
  the block behaves exactly as release 1.4. :doc:`interface` ("Intake
  control and status") gives the exact edges.
* Start-up. A spurious access at power-up may set ``pause``, so the host
  writes 0x4006 after both resets, while it loads the memories (0 opens
  the intake), and again after any core reset.
* New views from ``make eco-views`` in ``build/eco/views/``: the netlist,
  SPEF and Liberty at SS, TT and FF, the SDC of each mode, the GDS, and the
  spare list ``mansoura_ae_spares_marked.txt``, in which the 21 cells that
  the ECO uses are marked ``used`` and the other 1,631 ``free``.
* Timing. The ECO adds gates on three paths. The worst setup path is now
  the input ready register's, at +64.3 ps at SS (+68.3 ps in release 1.4),
  and hold stays +6.7 ps at FF. The clock tree is not touched, and the
  clock report of the ECO layout gives release 1.4's figures above within
  0.6 ps.
* Scan. The pause bit is a spare flop that was already in the chains, so
  the chains and their order are release 1.4's, and so are the chip's scan
  patterns for shifting. Captured values of that flop and of the three
  registers whose D changed differ, so a pattern set that checks captured
  values must be generated again.

What changes for the chip team in release 1.4, against release 1.3:

* Nothing at the pins, outline or supplies, nothing at the register map,
  and the same 1,000 ps core clock. ``make lef-compare`` holds the abstract
  to release 1.0's outline and pins, and sign-off compares the pin order.
* The layout is new and carries 59 groups of spare cells (1,652 cells,
  197.9 um2) for later changes in the metal and via layers alone. Every
  logic input of a spare is tied by its group's tie cells and every logic
  output is open. Each group has two scan flops that hold their own value,
  on ungated leaves of ``clk`` (one on ``mgmt_clk`` in each of the two
  groups in the register port's strip), so they are clock sinks and scan
  elements like any other flop. The floorplan document ("Spare cells")
  gives the plan.
* The spare list, ``build/views/mansoura_ae_spares.txt`` from ``make
  views``, names every spare cell with its cell, place (lower-left corner,
  um), group and, for a flop, its clock. A metal-only ECO rewires spare
  pins from that list, routes the touched nets with every other wire
  held, and leaves cells, places and clocks as built. A spare flop keeps
  its clock and takes its new D through a spare AND-OR hold multiplexer.
  Run 29 made such a change (a revision bit and a scratch register) on a
  copy of this layout in 19 rerouted nets, with sign-off's frozen check on
  the base layers and its equivalence against patched RTL passing.
* New timing views and SPEF. The mean clock arrivals above are release
  1.4's (run 28): ``clk`` 246.5, 182.1 and 146.5 ps, ``mgmt_clk`` 144.9,
  109.0 and 89.7 ps at SS, TT and FF. The macros' own clock gates are now
  ICGx8DC, and at SS the flops' nominal arrivals span 221.2 to 267.7 ps,
  the macros' 222.2 to 284.4 ps (latest late arrival 308.2 ps), and all
  sinks spread 63.2 ps. The spare flops count as sinks in these figures.
* Power over the traffic window is 73.03 mW (72.68 mW in release 1.3), of
  which the spare cells draw 0.15 mW, mostly in their flops' clock pins.
  The static drop is 1.30% on VDD and 1.04% on VSS. These rest on the
  macros' abstract models and are estimates.
* Scan. The 118 spare flops are in the chains, so the chains are stitched
  anew: 26 of 353 flops and 6 of 352, chain 0 with its lockup latch and
  the two ``mgmt_clk`` spare flops among its 89 management flops. The chip's
  scan patterns must be generated again.

What changes for the chip team in release 1.3 (``34384d3``), against
release 1.2:

* Nothing at the pins, outline or supplies, and nothing at the register
  map. ``make lef-compare`` holds the abstract to release 1.0's outline and
  pins, and sign-off compares the pin order.
* The block is timed at a 1,000 ps core clock (see "Clocks"). It therefore
  also serves the 0.9 GHz slot of releases up to 1.2, with the same port
  budgets, which are absolute times.
* New timing views. The layout is new, so every Liberty view, the SPEF,
  the netlist and the standalone SDC are new, and the figures against the
  budgets and the mean clock arrivals above are release 1.3's (run 24).
  The standalone SDC now lists the reference pin of each clock per corner
  and must be read once per corner with ``mansoura_ae_corner`` set (see
  "Standalone constraints").
* Power and IR drop at 1,000 ps. Sign-off measures power over the
  workload's traffic (600 headers of six-bundle lists at 166.67 Mpps):
  72.68 mW, of which 36 mW are the specification's macro estimates,
  against 68.97 mW for release 1.2 at 1,111 ps. Over the whole workload run
  the layout draws 56.52 mW (54.52 mW for release 1.2). The static drop at
  the traffic power is 1.50% on VDD and 1.14% on VSS. All of these
  rest on the macros' abstract models and are estimates.
* Clock. At SS the flops' nominal arrivals span 219.7 to 269.2 ps, the
  macros' 231.8 to 294.2 ps (latest late arrival 318.0 ps), and all sinks
  spread 74.4 ps (run 24).
* Scan. The chains are stitched anew, 28 of 349 flops and 4 of 350, chain
  0 with its lockup latch. The chain list is ``build/flow/scan_chains.txt``,
  and the chip's scan patterns must be generated again. The hold check
  from the management flops to the core's request copies is kept in the
  shift mode for the capture cycle, in which both clock pins take the same
  tester clock.

What changed for the chip team in release 1.2:

* Nothing at the pins, outline or supplies, and nothing at the register
  map, which is 1.1's (:doc:`interface`, "Releases").
* New timing views. The layout is new, so every Liberty view, the SPEF,
  the netlist and the standalone SDC are new; the figures against the
  budgets and the mean clock arrivals above are release 1.2's.
* Power and IR drop. Sign-off measures power over the workload's traffic
  (600 headers of six-bundle lists at 150 Mpps): 68.97 mW, of which
  36 mW are the specification's macro estimates, against 104.77 mW for the
  1.1 function laid out by the 1.0 flow and 106.08 mW for release 1.1. The
  static drop at that power is 1.55% on VDD and 1.26% on VSS. Both rest on
  the macros' abstract models and are estimates. The standard cells draw
  about what they drew before (22.88 mW against 22.72); the saving is the
  macros' clock pins, idle at most edges at full traffic.
* Clock. The macros hang on the register tree through their own clock
  gates. At SS the flops' nominal arrivals span 240.4 to 279.7 ps, the
  macros' 252.0 to 306.4 ps (latest late arrival 329.6 ps), and all sinks
  spread 66.0 ps (run 16).
* Scan. The chains are stitched anew: 28 of 349 flops and 4 of 350, chain 0
  with its lockup latch. The chain list is
  ``build/flow/scan_chains.txt``, and the chip's scan patterns must be
  generated again.
