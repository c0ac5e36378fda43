Run 03: clock tree and the macro clock pins
===========================================

The clock tree stage (``make cts``, ``flow/cts.tcl``) reads the placed
database of run 02, takes the 18 macro clock pins off ``clk``, builds both
trees with clock wires estimated on M5 and BUFx16f, BUFx12f, BUFx8 and BUFx6f
cells, hangs the macro pins back on the register tree, reads the functional
constraints again with the tree built and repairs setup and hold at both
corners. We tried three ways of building the tree and the macro branches.
Every figure below is at placement, with estimated wires, from the flow's
own reports (``build/flow/reports/cts.*``, ``build/flow/reports/clock_cts.txt``).

First try: macros on the nearest free leaf
------------------------------------------

After the stock tree, each macro clock pin joined the leaf net whose buffer
stood nearest. Only 133 leaf nets of ``clk`` drive flops without a clock gate
between, and the 12 bundle macros had none near their clock pins, which sit
at the top corner of each macro, against the north core edge. Some pins
ended up 92 um from their leaf buffer, with a 25 fF pin load on top of the
leaf's own flops::

    408.12 source latency u_bundle_mem.g_bank[1].g_slice[2].u_sram.u_macro/clk ^
   -231.84 target latency u_bundle_mem.g_bundle[5].word[5]$_DFF_P_/CLK ^
    199.51 setup skew

That breaks the insertion limit by 58 ps. The hold repair of the same run,
with 15 ps of margin, added 7,583 cells.

Second try: clock gates as leaf drivers
---------------------------------------

The plan wants every ``mae_clock_gate`` to drive its flops directly. The
stock tree builder had put 1,079 buffers behind 259 of the 317 gates,
because placement spreads a gate's flops over tens of microns. Building the
tree on the two port nets alone (``clock_tree_synthesis -clk_nets``) keeps
the nets behind the gates as they are, but then nothing buffers them::

    [INFO CTS-0901]  Latency 172.0 - 316.2 ps, skew 144.2 ps, largest slew at a register 533.4 ps
    [WARNING CTS-0917] 26 clock net(s) may pass the limit on slew

The gated branches are not balanced against the free ones either, and hold
repair added 6,665 cells. We dropped this form.

Kept: stock tree, one buffer for each macro
-------------------------------------------

The stock tree balances gated and free branches, with buffers behind the
gates where their flops are spread. Each macro then gets a BUFx6f of its
own, placed beside its clock pin and driven from the nearest leaf net that
feeds clock gates. Such a net arrives one gate delay ahead of the flops, and
the new buffer takes most of that delay back, while the macro pin and its
wire load no other sink. The hold margin came down to 5 ps, because the
constraints already carry 10 ps of hold uncertainty.

================================  ===========  ===========  =========
Figure (estimated wires)          first try    second try   kept
================================  ===========  ===========  =========
Flop insertion at SS              232 to 282   172 to 316   239 to 282
Macro insertion at SS (late)      up to 408    not read     234 to 321
Skew at SS, flops and macros      199.5        177.0        65.1
Skew at FF, flops and macros      not read     not read     48.3
Hold cells added                  7,583        6,665        3,690
Cell area (um2)                   9,850.4      9,631.8      9,568.2
Worst setup of core logic (ps)    +1.7         not read     +116.0
================================  ===========  ===========  =========

The worst setup slack of the stage is -761 ps on ``scan_in[0]`` and the next
-104 ps on the lockup latch, both scan paths that the functional constraints
time across the two clocks (see run 04). Of the 9,904 flops behind a clock
gate, 1,720 hang on the gate's output and about 8,200 on a buffer behind
it, so the plan's rule of a gate as the leaf driver is not met. The clock
report counts all of them as gated leaves.
