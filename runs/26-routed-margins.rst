Run 26: routed repair margins, and what sign-off sees of the spares
===================================================================

Run 25's flow with the tie nets renamed and the routed repair (stage
``13_eco``) given a setup margin of 25 ps and a hold margin of 8 ps on the
ends that miss it, as the shift stage already had. Stages up to the
detailed route gave run 25's figures again. Then:

======================  ==========  ==========  ===========  ============================
stage                   setup, SS   hold, FF    hold cells   note
======================  ==========  ==========  ===========  ============================
detailed route          +17.5       +5.5        -            as run 25
routed repair           +27.8       +8.1        16           sizing for setup
shift-mode routed       -           +8.1        0            68,148 cells, 10,182.6 um2
======================  ==========  ==========  ===========  ============================

(the flow's own timer, functional mode, in ps)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record``, stopped after ``routing`` with the
last checks (clocks, goals, faults, record) still to come:

* ``slack`` passed. Setup is +40.6 ps at SS, +172.3 at TT and +212.7 at FF.
  Hold is +4.1 ps at FF in both modes, under the 5 ps goal, on the same
  three write data inputs as in run 25.
* ``equiv`` failed: 110 of the 118 spare flops' next states were undecided.
  They are in neither the RTL nor the synthesized netlist, and each one
  holds its own value. ``rtl`` passed with those 110 points resting on
  random cycles.
* ``structure`` (no entry for the open outputs or the tied inputs),
  ``crossings``, ``gatesim`` (24 of 24), ``parasitics``, ``electrical``,
  ``lvs``, ``drc``, ``power``, ``ir`` (1.35% VDD, 1.04% VSS),
  ``grid``, ``routing``, ``macros``, ``bench``, ``coverage`` and
  ``mutants`` passed.
* Power: the instances draw 37.01 mW over the traffic window besides the
  36 mW of macro estimates. The spare cells draw 0.148 mW of it, mostly in
  their flops' clock pins (0.002 mW leakage).

Why hold stayed at 4.1 ps
-------------------------

The port budgets count from the clock pin nearest the mean arrival over
all corners, which the constraints find when they are read. For
``mgmt_clk`` sign-off's timer chose ``spare_g57_flop_0/CLK``, one of the
management strip's spare flops, on a leaf of its own, at 84.3 ps at FF.
The flow's timer chose ``u_reg_port.answer[10]/CLK`` at 88.8 ps. The
flow therefore read the write data inputs at +10.4 ps where sign-off read
+4.1 ps: 4.5 ps from the reference pin and 1.8 ps from extraction.

Fixes for run 27
----------------

* The routed repair adds 5 ps to ``mgmt_clk``'s hold uncertainty while it
  runs (``port_reference_allowance``), so the register port's paths are
  repaired for a reference pin up to 5 ps early. The flow then reads every
  ``reg_*`` input at +13.2 ps or more.
* Sign-off compares the spare flops with their D held at 0 (an
  ``[[inserted]]`` entry with its reason). That is sound only while their
  outputs reach nothing but their own hold inverter and the scan path, so
  ``make check-spares`` checks those loads too, and fails on a damaged copy
  in which a spare flop drives a register's SE. With the entry, ``--only
  equiv`` passed on this layout (6 of 6).
