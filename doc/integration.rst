Integration notes
=================

The chip places four copies of ``mansoura_ae``, one for each 100GbE port,
between the match stage on its west side and the deparser on its east side.
The parser-to-deparser payload bus runs through the block from west to east.
This page lists what the chip needs from its neighbours and from the top
level. The ports are in :doc:`interface`.

Placement
---------

The block is a rectangle 1.5 times as wide as it is tall. Header and payload
inputs are on the west edge, outputs on the east edge, and the register port,
clocks, resets and scan pins on the north edge. Payload pins sit on the
southern part of the west and east edges and header pins on the rest, in bit
order, so the neighbours can abut without crossing wires. The outline and the
pin order are fixed at RTL freeze and written out with the hand-off views.
Signals use M1 to M7. M8 and M9 carry the supply, and the M9 straps are the
block's supply pins.

Neighbours
----------

* The match stage and the deparser must share ``rst_n`` with the block. A
  core reset abandons every header inside the block and any header in flight
  on either link, and the neighbours must forget the same headers.
* The deparser must drop every error header together with its payload. An
  error header has TKEEP all zero on its first beat and all ones on its second
  beat, and no valid header has that pattern. One malformed packet then costs
  exactly one packet, and later headers stay paired with their payloads.
* The deparser pairs headers and payloads by order. The block never drops,
  adds or reorders a header.
* The payload stages delay the payload bus by exactly two ``clk`` cycles,
  through either reset. The header path has its own latency (13 cycles for a
  six-bundle list), so the payload's own buffering must cover the difference.

Timing budgets
--------------

The block assumes the budgets of the specification at its ports, counted from
the mean clock arrival at its port registers: 445 ps input and 500 ps output
delay on the header links, 610 ps input and 500 ps output on the payload bus,
and 1.6 ns both ways on the register port. The driving cells and loads behind
these figures are derived in :doc:`constraints`. ``clk`` and ``mgmt_clk`` are
asynchronous. The register port crosses between them inside the block, so the
top level needs no exception for it.

Power
-----

The static IR-drop limit of 3% per rail belongs to the block. The chip's own
drop down to the M9 straps adds to it, so the chip's budget must leave room
for the block's share. The block is fed at bump positions modelled as the
strap points under a 16 um pad on a 50 um pitch for each rail.

Test
----

``scan_en`` must be 0 in functional mode. In shift mode both clock pins carry
the tester's 10 ns clock. The 32 chains and their order are written by the
layout flow. The first chain starts in the management domain and enters the
core domain through a lockup latch.

Hand-off
--------

``make views`` writes the hand-off views of the final layout to
``build/views/``:

=================================  ==============================================
file                               content
=================================  ==============================================
``mansoura_ae.gds``                the layout, with the kit's cells as instances;
                                   the fakeram macros have no layout in the kit
                                   and stay black boxes
``mansoura_ae.lef``                the abstract: outline, pins, obstructions
``mansoura_ae_SS.lib``,            timing views, each written with one corner
``mansoura_ae_TT.lib``,            loaded and from constraints without the port
``mansoura_ae_FF.lib``             driving cells
``mansoura_ae.v``                  the final netlist
``mansoura_ae_SS.spef`` (TT, FF)   extracted parasitics
``mansoura_ae_func.sdc``,          the constraints of both modes
``mansoura_ae_shift.sdc``,
``mansoura_ae_common.sdc``
``mansoura_ae.pins``               the pin order, also committed as
                                   ``views/mansoura_ae.pins``
=================================  ==============================================

The fakeram macros have abstract models only: a typical-corner Liberty view
and a LEF. Every timing figure on a path through a macro, the macro power and
the IR drop are therefore estimates, and the Liberty views of the block carry
the same caveat for their arcs through the memories.
