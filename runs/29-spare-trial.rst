Run 29: spare-cell trial on the 1.4 database
============================================

Release 1.5 is to be the first metal-only ECO on the 1.4 database. Before
that, we made a small change of the same kind by metal alone, to see that
the spare groups, their places and their clocks serve. The change is a
trial and is not released. It starts from a copy of run 28's final database
and its DEF (DEF sha1 ``de09ef81``), the layout with ICGx8DC macro clock
gates. The trial was first run on run 27's database (DEF ``cd0ae4a3``) with
the same outcome, and then again on this one, which is the layout that
release 1.4 is built from. Every figure below comes from the run on
``de09ef81`` unless it names another.

The change
----------

In register-port terms, two things change:

========  ===============================  ====================================
address   before                           after
========  ===============================  ====================================
0x4005    revision word 0x00000101         revision word 0x00000103
0x4006    reads 0                          bit 0 is a scratch bit, written by a
                                           register write to 0x4006 with
                                           ``wdata[0]``, clocked by ``clk``,
                                           with no reset
========  ===============================  ====================================

The RTL change is ``eco/trial_rtl.patch``, which ``make trial-src`` applies
to a copy of ``rtl/`` in ``build/trial/rtl``. ``make trial-synth``
synthesizes that copy as the flow does (49,386 cells against 49,166), and
found its netlist up to date for this run. ``make trial`` runs
``eco/trial.tcl`` on a copy of the 1.4 database. The model and the bench
were not patched.

Spare cells
-----------

All the new logic fits in two groups beside the register port's read-data
and decode logic. Group g40 lies between ``core_rdata[0]`` and the status
decode, and group g29 beside ``core_rdata[1]`` and the bit 8 term of the
read data. The spare list is the same as on run 27's layout, and the cells
that drive the read data and the status terms lie within a micron of their
places there.

====================  ==========  ==================  =======================================
cell                  kind        place (um)          new function
====================  ==========  ==================  =======================================
spare_g40_ao21_1      AO21x1      (143.910, 122.040)  ``addr[2:0] == 6`` (B input on the tie)
spare_g40_nand2_0     NAND2x1     (143.478, 121.500)  write to 0x4006, inverted
spare_g40_inv_0       INVx1       (144.234, 122.040)  write to 0x4006
spare_g40_ao22_1      AO22x1      (142.722, 122.040)  hold multiplexer into the flop's D
spare_g40_flop_0      SDFHx1      (140.454, 121.500)  scratch bit
spare_g40_ao22_0      AO22x1      (142.722, 121.770)  status read of 0x4006 (B inputs on the tie)
spare_g40_ao21_0      AO21x1      (143.910, 121.770)  read data bit 0 or the scratch bit
spare_g29_ao21_0      AO21x1      (143.910, 94.770)   read data bit 1 or revision bit 1
====================  ==========  ==================  =======================================

Summing the distances from each spare cell to the cells that drive its
inputs and to the register that it feeds, g40 is 195 um from its part of
the change (g39 is next at 222 um) and g29 is 64 um from its part (g28 is
next at 77 um). Measured to the nearest pin of each tapped net instead,
g29 would also be the closer group for the scratch bit (124 against
161 um). We kept g40, because g29 has only two AO21 cells and the change
needs three.

The flop's D becomes AO22(write, ``wdata[0]``, not write, q), where q is
its hold inverter's output, so it keeps its bit in every other cycle. Its
clock stays as built, on ``clknet_leaf_87_clk``, the leaf that also clocks
``u_reg_port.state``. It stays on its scan chain.

Revision bit 1 needs one gate, because the read data already has a term
that is 1 at 0x4005. It is the bit 8 term, since the old revision 0x101 has
bit 8 set. ANDed with ``addr[1:0] == 1`` it is exactly the status read of
0x4005. Should a later netlist change that term, the equivalence check will
fail on ``core_rdata[1]``.

Outside the spare groups, only the D pins of ``core_rdata[0]`` and
``core_rdata[1]`` change net. They move to the new AO21 outputs, and their
old nets feed the AO21 B inputs.

How the script finds its nets
-----------------------------

On run 27's layout the decode of 0x4006 was a spare NOR2 of a NAND of
``addr[2]`` and ``addr[1]`` (``net16609``, made by a repair step) and
``addr[0]``. That NAND is gone from this layout, and the repair steps give
their buffers new names with every layout (``net3517`` was the inverse of
``addr[0]`` on run 27's layout and is ``addr[0]`` here). The script
therefore names no net that a repair step made.

For ``addr[2:0]`` and ``wdata[0]`` it follows every net that those
registers alone decide, works out each net's truth table from the cells'
Liberty functions, and takes the net with the wanted table whose nearest
pin is closest to the spare cell. The three status terms keep the names
that synthesis gave them, and the script stops unless each one still
reaches the registers that define it. The equivalence check proves the
result. On this layout it picked:

========================  ==========================  ==================================================
signal                    net                         found as
========================  ==========================  ==================================================
``addr[2]``               ``net3531``                 1 at addresses 4 to 7, nearest the AO21
``addr[1:0] == 2``        ``net12248``                1 at addresses 2 and 6 (a copy of ``_016130_``)
``addr[1:0] == 1``        ``net12150``                1 at addresses 1 and 5, nearest g29
``wdata[0]``              ``net16377``                a copy of the ``wdata[0]`` register
status read               ``_024796_``                reaches ``addr[15:3]``, ``we`` and ``state``
status write              ``_036713_``                also reaches the request synchronizer
read data bit 8 term      ``_024819_``                also reaches ``addr[2:0]`` and the counters' bit 8
old D nets                ``_037211_``, ``_037236_``  the D pins of ``core_rdata[0]`` and ``[1]``
========================  ==========================  ==================================================

The spare AO21 with its B input left on the low tie is an AND, so the
decode of 0x4006 still takes one cell. The NOR2 stays free and
``spare_g40_high`` is not touched. The script's net search alone, run on
run 27's database, picks the same nets but ``net3532`` for ``addr[2]``.

Routing
-------

The script reconnects 27 pins, routes the touched nets, and holds every
other net. Left free, the router also moves the wires of neighbours and of
the clock tree, so the 70,001 other routed nets become special wiring of
the same shapes for the route (2,011,749 shapes) and get their own wires
back after it. Nineteen nets are routed again:

* 7 new nets, the outputs of the seven spare gates.
* 7 nets that only gain a spare input (``net3531``, ``net12248``,
  ``_036713_``, ``net16377``, ``_024796_``, ``_024819_`` and
  ``net12150``).
* 3 nets that move to a spare input and so lose their wires (the two old
  read-data D nets and the flop's hold net).
* 2 tie nets that lose the spare inputs (``spare_g40_low`` and
  ``spare_g29_low``).

That count is the ``nets_rerouted`` goal of
``signoff/mansoura_ae_trial.toml``, which was 20 on run 27's database,
where the NOR2 also left ``spare_g40_high``. The log reads:

.. code-block:: text

   trial: 8 spare cells and 27 pins reconnected
   trial: 70001 nets held (2011749 shapes)
   trial: the route of the touched nets leaves 0 violations
   trial: 724129 cells as they were, 70001 untouched nets with their start wiring
   trial: the layout has 0 router violations
   trial: 19 nets routed again, 189.1 um of wire added

The route added 189.1 um of wire (from 1,177,935 to 1,178,125 um of signal
wire). The script compares every cell (master, place, orientation, status)
and the wire shapes of every held net with the start, and finds them
unchanged. A comparison of the two DEF files agrees. Only those 19 nets and
the net count differ in the NETS section, and everything outside it is
byte-identical. ``make trial`` takes about 35 s at four threads, the GDS
included.

Timing of the touched ends
--------------------------

Slack in ps in the functional mode, from our own report on the trial
database with sign-off's parasitics of this run (``--only slack``), with
the constraints' 5% OCV. The before column uses the start database with the
parasitics of run 28's sign-off, which read the same DEF. The shift mode
gives the same hold figures and setup 9 ns larger. On the worst setup end
at SS (``u_hdr_in.length[0]``) our report reads 68.91 ps where sign-off
reads 68.34 ps.

====================  ======  ============  ============  ===========  ==========
end                   corner  setup before  setup after   hold before  hold after
====================  ======  ============  ============  ===========  ==========
spare_g40_flop_0/D    SS      863.8         331.0         51.3         77.2
spare_g40_flop_0/D    TT      898.4         536.2         31.0         48.9
spare_g40_flop_0/D    FF      916.4         649.1         20.2         33.7
core_rdata[0]/D       SS      184.8         127.0         122.7        57.9
core_rdata[0]/D       TT      345.5         304.1         90.8         43.6
core_rdata[0]/D       FF      439.5         408.4         71.5         32.1
core_rdata[1]/D       SS      159.9         101.9         194.9        178.8
core_rdata[1]/D       TT      333.5         291.2         135.9        118.1
core_rdata[1]/D       FF      432.8         400.9         92.5         80.2
====================  ======  ============  ============  ===========  ==========

The read-data ends lose 58 ps of setup at SS to the AO21 and the wire out
to the group and back. Their worst paths still start at the bundle memory.
The flop's worst setup path now starts at the ``wdata[0]`` register, and
the new hold path into ``core_rdata[0]`` starts at the spare flop.

Sign-off
--------

Each run used its own output folder under ``build/trial``::

    PASS  frozen       7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 311 s
    figures: period_ns=1 setup_slack_ns=0.068337 hold_slack_ns=0.006726
    N/A   antenna      the kit has no antenna rules
    PASS  electrical   13 of 13 items passed, 287 s
    PASS  routing      6 of 6 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 114 s
    PASS  drc          3 of 3 items passed, 666 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 103639 markers lie in 15 rules that stock blocks break too, and are not judged

==============  ======  =========
figure          goal    trial
==============  ======  =========
cells_added     0       0
cells_removed   0       0
cells_moved     0       0
cells_resized   0       0
nets_rerouted   19      19
==============  ======  =========

Frozen kept base layers, ports, pins, pin order, outline, clock tree and
placement with no change and no ``except``. Equiv proved 11,261 registers'
next states against the resynthesized patched netlist and rtl against the
patched RTL, with the unused spare flops held as in the 1.4 configuration.
The worst setup and hold ends in the slack check are port paths that the
trial does not touch, and the slack figures equal run 28's sign-off
(+68.3 ps, +6.7 ps). LVS traced the trial GDS's metal and vias to the
cells' pins, since the kit has no LVS deck, and found no short and none of
the 70,033 nets open. The GDS held every wire, via and cell of the trial
database.

The change is seen: the same equiv and rtl items on a copy of the
configuration with the unpatched design and netlist fail::

    fail registers: 2 of 11260 registers' next states differ from the synthesised netlist: u_reg_port.core_rdata[1], u_reg_port.core_rdata[0]
    note: 2 registers of the final netlist have no partner: scan_lockup, spare_g40_flop_0

What failed on the way
----------------------

The first start database named each group's tie nets like their tie cells
(``spare_g00_tiehi``). Sign-off could not read that netlist, the start's
included, and frozen, equiv and rtl stopped with ``Cannot add cell
`\spare_g00_tiehi' because a signal with the same name was already
created``. The 1.4 flow now names the ties ``spare_gNN_high`` and
``spare_gNN_low``, and the trial script finds a group's ties by the pins
of its tie cells rather than by name.

On the renamed database equiv left 109 unused spare flops undecided, since
neither the RTL nor synthesis has them. The 1.4 configuration now holds
every spare flop's D in the comparison. The trial holds all of them but
``spare_g40_flop_0``, in 15 name patterns, since ``*`` is the only
wildcard.

During the first run the 1.4 database was built again twice, and the nets
that the script then named were unchanged each time. On run 28's database
``net16609`` no longer exists, so the script of that run would have
stopped at its first pin. We did not run it there, and rewrote it to find
its nets as described above before the run recorded here.

Not checked
-----------

The bench, gate-level simulation, coverage and mutants were not run,
because the model and bench were not patched (the bench expects revision
0x101 and treats 0x4006 as reserved). Crossings, structure, the clock
report, the scan shift simulation, power and IR were not run, and neither
was the goals check, whose figures are compared by hand above.
``make check-spares`` was not run on the trial layout, where the used
cells are no longer free spares.

The DRC deck ran on the windows that sign-off drew. Two of them hold
``core_rdata[0]`` and part of the new wire to it, but none holds group g40
or g29, so the deck did not see the spare cells' new connections. The
router's check of the whole layout is the only rule check there.

The trial's files
-----------------

The trial's script, patch, design file and configuration (``eco/trial.tcl``,
``eco/trial_rtl.patch``, ``eco/trial_design.json``,
``signoff/mansoura_ae_trial.toml``) and its make rules (``tools/trial.mk``)
left main when release 1.5's ECO replaced the trial. Commit ``4ef269b`` is
the last that holds them, and ``git checkout 4ef269b`` with ``make trial``
builds the trial again.
