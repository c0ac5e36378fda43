Run 23: the shift-mode routed hold repair for the ends that miss
=================================================================

Run 21's last stage, the routed hold repair in the shift mode, added 1,816
hold buffers to mend six register-port ends. This run finds where those
cells went and why, repairs only the ends that miss, and times the result
with sign-off's slack check. Stages 1 to 13 are run 21's (the stage reads
run 21's ``13_eco.odb``). Flow runs at 8 threads.

Which ends fail, and where the cells went
-----------------------------------------

We timed run 19's routed layout, whose first 13 stages match run 21's, in
the shift mode at FF with our class timer (``scripts/path_classes.tcl``),
once on sign-off's parasitics and once on the flow's, each with the case
analysis on ``scan_en`` kept and lifted. Hold endpoints by pin and slack:

=====================  ==========  ==========  ==========  ==========
endpoints              under 5 ps  5 to 8 ps   8 to 10 ps  10 to 20 ps
=====================  ==========  ==========  ==========  ==========
D, sign-off SPEF       7           9           25          171
SI, sign-off SPEF      0           19          146         4,043
D, flow SPEF           6           7           18          150
SI, flow SPEF          0           8           82          3,648
=====================  ==========  ==========  ==========  ==========

Lifting the case analysis changed no figure in either session (the kit's
scan flops have an unconditional hold arc on D, so the D check stays with
``scan_en`` at 1, and nothing else moves). Every end under 5 ps is a D pin
of ``u_reg_port.addr[n]`` (bits 11, 7, 6, 8, 4, 5 and 9, -4.44 to +4.97 ps
by sign-off), launched by ``u_reg_port.request_addr[n]`` on the management
tree, which reaches its flops at about 77 ps at FF against 175 ps for the
core tree at ``addr``. With ``scan_en`` at 1 the flop takes SI, so the path
is not exercised while shifting. It is exercised in a capture cycle, where
both clock pins carry the same tester clock edge, and no other mode times
it (the functional constraints treat the crossing as asynchronous). The
check is therefore kept.

Run 21's repair found 25 ends under its 8 ps margin and added 1,935
buffers (1,816 stayed), after which its worst end was an SI pin at
+9.7 ps. The flow's extraction put no SI end under 5 ps, so neither the
1.6 ps between the two extractions nor the lifted case analysis explains
the cells. The cause is the repair itself: by default it also pads ends
that meet the margin narrowly, and in the shift mode thousands of scan-in
ends lie between 8 and 20 ps.

Fix and expected gain
---------------------

Stage 14 now calls the routed repair with ``-hold_missed_only`` (hook
``tools/hooks/eco_shift.tcl``), so only ends under the 8 ps margin are
mended. Written before the run: about 1,800 fewer cells, the hold-buffer
share from 6.0% to about 4.7%, about 0.18 mW, setup unchanged.

The first try called the repair once. Its opening round (16 buffers, 9
sizings) met the margin on the flow's figures, but the router left 291
opens on M1 in the crowded north-west corner by the register port, the
round was undone, and the later rounds, which change few cells near by,
left ``addr[7]`` at -0.5 ps. Adding rounds (``-more_rounds``) and keeping
cell sizes gave the same. A margin of 10 ps met hold with 109 cells. Two
calls at 8 ps met it with 28 cells: the second call starts its rounds
afresh on the first call's layout. We kept two calls at 8 ps.

=====================================  ================  ================
figure                                 run 21            run 23
=====================================  ================  ================
cells added in stage 14                1,816             28
hold cells in all                      7,390             5,602
hold buffers, share of cell area       6.01%             4.71%
cell area                              10,126.5 um2      9,987.6 um2
flow hold at FF, shift mode            +8.7 ps           +8.1 ps
sign-off setup (slack check)           +50.46 ps         +49.96 ps
sign-off hold, func and shift at FF    +8.0 ps           +7.3 ps
worst request-copy D end, shift, FF    +8.0 ps           +10 ps or more
signal wire                            1,173,288 um      1,171,675 um
=====================================  ================  ================

Sign-off's slack check (``signoff run --only slack --out
build/signoff/run23``) passed 36 of 36 items in 637 s. The worst hold,
+7.3 ps at FF, is a functional scan-in path timed in both modes
(``u_execute.g_word[1].data[12]`` to ``g_word[0].data[12]``/SI); run 21's
worst was a register-port end at +8.0 ps, which the old repair had padded.
On sign-off's FF parasitics the shift mode's worst D end is
``u_reg_port.request_wdata[7]`` at +8.13 ps, and every ``u_reg_port.addr``
end is above +10 ps. The scan shift simulation on the final layout passed
(32 chains, 18,054,956 element checks, no fault). The clock report gives
the same tree as run 21 (skew 74.4 ps at SS).

Power over the whole workload run
---------------------------------

With the traffic window taken out of a copy of the sign-off configuration
(``signoff run build/power_whole/mansoura_ae.toml --only power``, 692 s),
run 23's layout draws 56.52 mW over the whole workload run at 1,000 ps,
against 54.52 mW for release 1.2 at 1,111 ps. Split by
``scripts/power_breakdown.py``: 36.00 mW of macro estimates, 4.48 mW of the
macros' Liberty figures and 16.04 mW of standard cells, of which the
payload stages draw 7.17 mW, the clock tree 3.08 mW and the hold buffers
0.84 mW.

Not run here: the whole ``make signoff`` (the release run repeats every
stage and check), and the path classes in the functional mode.
