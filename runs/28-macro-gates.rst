Run 28: stronger macro clock gates, the release 1.4 layout
==========================================================

The flow of ``2d75ef4`` from synthesis, the clock stage swapping each
macro's own clock gate for an ICGx8DC before hanging it on its leaf net.
Stages 1 to 8 gave run 25's figures again. From the clock tree on:

======================  ==========  ==========  ===========  ============================
stage                   setup, SS   hold, FF    hold cells   note
======================  ==========  ==========  ===========  ============================
clock tree              +56.9       +5.2        3,113        run 25: +43.8, 3,452 cells
shift-mode hold         -           +5.5        285
global route            +41.1       +5.4        2,110        run 25: -56.9; no overflow
                                                             (3,626 gcell edges over the
                                                             adjusted capacity, all with
                                                             free tracks)
detailed route          +68.7       +4.9        -            0 router violations,
                                                             1,177,908 um of wire
routed repair           +68.4       +8.1        28           68,163 cells
shift-mode routed       -           +8.1        0            10,190.1 um2
======================  ==========  ==========  ===========  ============================

(the flow's own timer, functional mode, in ps)

The macros now reach their clock pins 19 ps sooner, and global route no
longer loses setup. The macros' clock arrival changes their read and write
paths, so the repairs after the tree did not repeat run 27's, and we did
not look further into which paths had set run 25's global-route figure.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on main at ``2d75ef4`` with this
layout: SIGNOFF PASS (30 checks; frozen, antenna, levels and record not
applicable, the record being written, ``ef5368a``). Setup is +181.7 ps at
TT and +218.9 ps at FF.

=====================================  ==============  ==============
figure                                 run 28          release 1.3
=====================================  ==============  ==============
setup, SS                              +68.3 ps        +49.96 ps
hold, worst corner (FF), both modes    +6.7 ps         +7.3 ps
power over the traffic window          73.03 mW        72.68 mW
IR drop VDD / VSS                      1.30 / 1.04%    1.50 / 1.14%
placed cells (sign-off)                68,282          66,240
cell area (sign-off)                   10,195.3 um2    9,987.6 um2
=====================================  ==============  ==============

The clock report passes: over all ``clk`` sinks at SS the nominal arrivals
span 221.2 to 284.4 ps (63.2 ps, latest late arrival 308.2 ps), the flops
46.6 ps, and at FF all sinks 46.1 ps. The macros span 222.2 to 284.4 ps.
Hold buffers take 4.50% of the cell area (5,536 cells).

The SLVT share rose to 20.74% of the cells (14,159 of 68,282; limit 25%;
run 27 17.22%, release 1.3 12.98%). The detailed placement holds 7,468
SLVT cells in both runs, so the swaps come from the repairs after the
clock tree, 2,549 of them named as remaps. We did not trace which paths
they serve.
