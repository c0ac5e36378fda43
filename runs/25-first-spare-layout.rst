Run 25: the first layout with spare groups
==========================================

Release 1.3's flow with the new stage ``5_spares`` between scan insertion
and global placement, from synthesis in an empty ``build/``, at 8 threads.
It ran an uncommitted first form of ``0721172``, with the tie nets named
after their tie cells and the routed repair at 0 ps margins. The synthesized netlist is
release 1.3's (49,166 cells). The spare stage placed 59 groups on the
11 by 7 grid, 18 nodes over the macros getting none, and the reach pass
found no row point left out: 1,652 cells, 197.9 um2. Stitching put the 118
spare flops into the chains, which came out at 352 and 353 flops, and chain
0 took the two ``mgmt_clk`` spare flops among its 89 management flops.

Flow
----

======================  ==========  ==========  ===========  ============================
stage                   setup, SS   hold, FF    hold cells   note
======================  ==========  ==========  ===========  ============================
placement               +69.9       -7.8        -            60,708 cells, SLVT 12.3%
clock tree              +43.8       +5.1        3,452
shift-mode hold         -           +5.1        351
global route            -56.9       +5.6        2,265        no overflow (3,689 gcell
                                                             edges over the adjusted
                                                             capacity, all with free
                                                             tracks)
detailed route          +17.5       +5.5        -            0 router violations
routed repair           +17.5       +5.5        62           68,194 cells
shift-mode routed       -           +5.5        13           68,207 cells, 10,187.0 um2
======================  ==========  ==========  ===========  ============================

(the flow's own timer, functional mode, in ps)

Release 1.3's flow reached +36.4 ps at global route and +43.1 ps routed
(run 19) on the same netlist. The worst routed paths start at
``u_execute.g_action[3].data[31]``, which fans out to the execute words and
the realign gates. The placement differs from 1.3's wherever the fixed
groups stand, so no single cause was looked for. The routed repair aimed at
0 ps setup and 0 ps hold and left both near their floors.

Sign-off
--------

``signoff run`` on the final layout, stopped once the figures below were
in:

* ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``power``
  and ``ir`` could not run. Yosys refused the final netlist because each
  group's tie nets carried the names of its tie cells
  (``spare_g00_tiehi``). ``parasitics`` failed on the same 118 nets.
* ``slack`` passed (36 of 36): setup +22.1 ps at SS, just above the
  20 ps goal, and hold +4.1 ps at FF in both modes, under the 5 ps goal.
  The three ends under 5 ps were the register port's write data inputs
  (``reg_wdata[31]``, ``[24]``, ``[28]`` into ``u_reg_port.request_wdata``).
* ``lvs``, ``drc``, ``placement``, ``grid``, ``routing``, ``macros``,
  ``bench``, ``coverage``, ``mutants`` and ``design`` passed.

What followed
-------------

The tie nets were renamed ``spare_<group>_high`` and ``spare_<group>_low``
(run 26). The routed repair was given margins above the goals, because the
flow read setup 4.6 ps lower and hold 1.4 ps higher than sign-off here
(run 26). The legend of the unit picture had a fifth row for the spare
cells laid over its caption, and was moved down.
