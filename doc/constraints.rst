Mansoura-AE constraints
=======================

The block has two clocks and two modes. In functional mode ``clk`` runs the
core at 1,000 ps (the 1.0 GHz grade of release 1.3; releases up to 1.2
ran it at 1,111 ps) and ``mgmt_clk`` runs the management side of the register
port at 4.0 ns, and the two are asynchronous. In scan shift mode both clock
pins carry the tester's 10 ns clock and are timed together. Each mode has its
own constraint file, and both source a common file with the drivers, loads,
derates and the reset exceptions. Times are in ps and capacitances in fF, as
in the ASAP7 libraries.

Clocks
------

============  =========  ==========  ============================================
clock         func       shift       reaches
============  =========  ==========  ============================================
``clk``       1,000 ps   10,000 ps   core flops, the 18 macros, the payload stages
``mgmt_clk``  4,000 ps   10,000 ps   87 flops of the register port and its reset
============  =========  ==========  ============================================

The core period stands once in each mode's file, as ``core_period``, and
every figure that follows from it (the scan pins' half cycle, the bounds of
the crossings and reset pins) is computed from that variable. design.json
states the same period for the benches and scripts; ``make check-period``
fails unless both files, design.json and the locked limits agree.

Every clock has 30 ps of setup and 10 ps of hold uncertainty. On-chip
variation is an early derate of 0.95 and a late derate of 1.05 on cell and
net delays. The three fakeram views exist at the typical corner only and
stand in at every corner, so their cell delays get twice the derate (0.90 and
1.10). Slack figures that involve a macro pin are therefore estimates.

The clocks are ideal until the tree is built. After that the SDC is read
again with propagated clocks, and every port delay counts from the mean clock
arrival at the block's registers (signoff's ``at_mean_arrival``, which adds a
``-reference_pin``). A port path thus gets exactly the part of the period
that the neighbour leaves, however deep our tree is.

Scan
~~~~

``scan_en`` is held at 0 in functional mode and at 1 in shift mode by case
analysis. In functional mode the scan inputs reach only the scan pins of the
flops, which ``scan_en`` deselects, and the scan outputs are tied low until
the chains are stitched. We still give them half a core cycle (500 ps) each
way against ``clk``, so that after stitching their paths stay timed without
binding the layout. In shift
mode the management chain enters the core domain through a lockup latch, and
because both clocks carry one tester clock there, paths between them are
ordinary synchronous paths.

Port budgets
------------

The neighbours' budgets are given as the delay outside the block, counted
from the mean clock arrival. All minimum delays are 0, so hold at the port
registers is checked against a neighbour that changes its output right at
the clock edge.

=======================  ==========  ========  =========  ==========================================
interface                clock       input     output     where the rest of the cycle goes
=======================  ==========  ========  =========  ==========================================
header in and out        ``clk``     445 ps    500 ps     the match stage and the deparser adjoin us
payload bus              ``clk``     610 ps    500 ps     the parser is far, the deparser adjoins us
register port            mgmt_clk    1,600 ps  1,600 ps   the chip's management block
scan, functional mode    ``clk``     500 ps    500 ps     not used in this mode
every port, shift mode   tester      2,500 ps  2,500 ps   the tester's own timing
=======================  ==========  ========  =========  ==========================================

Example: a header input bit leaves the match stage's register and arrives
445 ps after the mean clock edge, so it has 1,000 - 445 - 30 = 525 ps to reach
our first register before that register's setup time. The payload inputs
have only 360 ps, and the outputs 470 ps from our register to the pin, which is why the first payload stage sits right at the west
pins.

In shift mode the tester drives its inputs 2.5 ns after its clock edge and
strobes our outputs 2.5 ns before the next one. We give the functional ports
the same timing in that mode, so that no path of the mode is left
unconstrained.

Drivers and loads
-----------------

Every input gets a driving cell of drive strength 8 at most, and every output
a load. We take the RVT flavour of each driver, the slowest flavour that a
neighbour would use at its ports, so the input transition is not optimistic.
Loads count about 0.17 fF per um of wire (the platform's figure for M2 to M7)
plus the input pin of the receiving buffer.

=====================  ==================  ========  ===================================================
ports                  driver              load      reason
=====================  ==================  ========  ===================================================
``clk``, ``mgmt_clk``  BUFx8_ASAP7_75t_R             last buffer of the chip's clock spine, at the north edge
header links           BUFx4_ASAP7_75t_R   4 fF      neighbour's port buffer and about 20 um of wire
payload in             BUFx2_ASAP7_75t_R             last repeater of a long route from the parser
payload out                                4 fF      the deparser adjoins us, as for the header link
register port          BUFx2_ASAP7_75t_R   10 fF     repeater of a route to the management block, and about 50 um of wire
``rst_n``, mgmt_rst_n  BUFx4_ASAP7_75t_R             last buffer of the chip's reset tree
scan pins              BUFx2_ASAP7_75t_R   10 fF     route to the chip's test controller, as far as the register port
=====================  ==================  ========  ===================================================

``scan_en`` gets its own buffer tree inside the block, so its weak driver at
the pin only sets the slew into the root of that tree.

We set no ``max_transition``, ``max_capacitance`` or ``max_fanout`` of our
own. The library limits (320 ps of transition at the slow corner) and the
sign-off checks on clock-pin slew cover every net, and no path of this block
needs a tighter bound.

Exceptions
----------

The block has one crossing between clocks, the register port's handshake, and
two asynchronous inputs, the reset pins. Each is bounded with
``set_max_delay -ignore_clock_latency`` and has its hold check removed with
``set_false_path -hold``. There are no clock groups, no full false paths and
no multicycle paths, so every path keeps a setup bound.

================================================  =========  ======  ==========================================
from, to                                          bound      modes   reason
================================================  =========  ======  ==========================================
``rst_n`` to ``u_core_reset_sync`` stage 1        1,000 ps   both    asynchronous pin into its synchronizer
``mgmt_rst_n`` to ``u_mgmt_reset_sync`` stage 1   1,000 ps   both    asynchronous pin into its synchronizer
request level to ``u_request_sync`` stage 1       1,000 ps   func    level into a two-flop synchronizer
done level to ``u_done_sync`` stage 1             1,000 ps   func    level into a two-flop synchronizer
request address, data, write enable to ``clk``    1,000 ps   func    held while the request level is high
core read data to ``mgmt_clk``                    1,000 ps   func    held while the done level is high
================================================  =========  ======  ==========================================

The bound of one core cycle is tight on purpose. It keeps each crossing wire
short and makes the handshake's timing argument hold with margin:

* The management side loads address, data and write enable on the same edge
  that raises the request level. The core sees the level after its two
  synchronizer flops and copies the held registers on the next edge, at least
  two core cycles after the level arrives. With both paths under 1,000 ps the
  held data are settled a full core cycle before they are copied.
* The core loads its read-data register on the edge that raises done, and the
  management side takes it only after done has passed its two synchronizer
  flops, at least 8 ns later. The register loads again only for a new
  access, which starts after the request has fallen, and a core reset keeps
  the done level and the register as they are until then.
* The minimum reset lengths in the specification (section Resets) allow one
  cycle of margin for the reset pin's arrival against the clock, which the
  1,000 ps bound on the pin-to-synchronizer path provides.

The sign-off crossing check confirms the structure (a synchronizer for each
level, the held words loaded behind a clock gate enabled from a synchronizer,
each reset only into its synchronizer). The stability of the held words is
tested by the testbench's register runs, which include each reset in every
cycle of a transfer.

Power sources for the drop analysis
-----------------------------------

The static IR-drop check needs the bumps as feed points. The power grid ends
in an M8 and M9 mesh whose M9 straps are the block's supply pins. The rule is:

* The bumps of each rail stand on a 50 um square grid over the die, and the
  VSS grid is offset from the VDD grid by 25 um in both directions.
* Each bump is modelled as a 16 um square pad. Its feed points are the points
  on the centre line of every M9 strap of its rail that crosses the pad, one
  every 4 um inside the square.

The points depend on the strap positions. ``make bump-sources`` computes them
from the built grid (``scripts/bump_sources.tcl``), and the sign-off
configuration holds a copy under ``[power]``, which must be renewed whenever
the grid moves.

Synthesis
---------

Synthesis reads the functional constraints. It maps to LVT first and takes
SLVT only where LVT is too slow, and it fails when SLVT cells pass 25% of the
cells. Left free, it put RVT on 96% of the cells and sized the forwarding
loop to the last picosecond of its estimate, with nothing left for real
wires. Registers keep their names and polarity, so that the sign-off
equivalence checks can pair them with the RTL. Synthesis counts the clock tree as taking no
time at the ports, since our port delays count from the registers' clock, and
it derates cells 5% beyond sign-off as a margin for placement. The netlist is
proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left
out on both sides.

=====================================  =============
synthesis, ``N_SLOTS`` = 5             figure
=====================================  =============
cells                                  48,769
cells without buffers                  48,557
cells without buffers and inverters    39,887
flops                                  11,124
cell area                              7,354 um2
of which SLVT                          1,019 cells (2.1%)
macro area                             19,263 um2
worst setup slack (layout estimate)    +13 ps
=====================================  =============

The slack is the synthesis estimate of wires and of a balanced clock tree,
with the macros' typical-only timing, so it is an estimate. The worst path
runs from a predecode register through an ALU slot into the working vector,
which is the forwarding loop. That predecode register drives 32 loads, and
synthesis leaves its buffers to placement.
