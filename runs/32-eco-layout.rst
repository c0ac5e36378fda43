Run 32: the release 1.5 ECO on the 1.4 database
================================================

This run made the intake pause of release 1.5 in metal and vias on a copy
of release 1.4's final database (DEF sha1 ``de09ef81``, run 30), following
the plan of the floorplan document ("Release 1.5 ECO plan"). It ran
sign-off's logic, layout and timing checks on the result before the bench
patches existed (output folder ``eco_partial1``), our own layout checks, and
sign-off's DRC with twelve further seeds. The function checks and the whole
configuration followed in run 33.

ECO
---

``make eco`` ran ``eco/pause.tcl`` at four threads in about 4 minutes. It
found every tapped net by its function on the first attempt, used 21 spare
cells in groups g28, g29, g40 and g49, and left every other net on its start
wiring::

   eco: 21 spare cells and 67 pins reconnected
   eco: 44 nets touched: ...
   eco: 10 of them cut: _036822_ _037211_ _037236_ spare_g28_low spare_g29_low ...
   eco: 69989 nets held (2011200 shapes)
   eco: the route of the touched nets leaves 0 violations
   eco: 724129 cells as they were, 69989 untouched nets with their start wiring
   eco: the layout has 0 router violations
   eco: 44 nets routed again, 510.2 um of wire added

A second run of the same script, with only a print of each tap's distance
added, gave a byte-identical DEF (sha1 ``7f0643ba``), and so did the rerun
that ``make eco-scan-sim`` started after the start database was copied
again.

Cells used, by kind:

=========  =====  =====================================================
kind       used   groups
=========  =====  =====================================================
AO21x1     7      g28 (2), g29 (2), g49 (2), as AND and OR
NAND2x1    4      g29 (2), g49 (2)
INVx1      2      g29
AO22x1     2      g29 (AND), g40 (read data bit 0)
AOI22x1    1      g40 (hold multiplexer)
NOR2x1     2      g40 (clear), g49 (``idle``)
BUFx4      2      g40, g49 (the two long wires)
XNOR2x2    1      g49
SDFHx1     1      g40 (``pause``)
=========  =====  =====================================================

Sign-off without the function checks
------------------------------------

``signoff run signoff/mansoura_ae_eco.toml --only lock,frozen,equiv,rtl,...``
ran every check but design, bench, coverage, mutants, gatesim, size, power,
ir, levels, goals, faults and record, which need the patched bench:

=============  ================================================================
check          result
=============  ================================================================
frozen         7 of 7: base layers, ports, pins, pin order, outline, clock tree
               and placement equal to the start DEF
equiv, rtl     6 of 6 each, against the resynthesized patched netlist and the
               patched RTL, with only the unused spare flops' D held
slack          36 of 36; setup +64.3 ps at SS, hold +6.7 ps at FF
lvs, drc       pass; DRC on the default draw of 116 of 580 windows
routing,       pass
placement,
electrical,
clocks, sdc,
constrained,
exceptions
=============  ================================================================

The worst setup path is now the input ready register's D, from
``hdr_in_tvalid``, at +64.3 ps; in release 1.4 that end had +97.4 ps and the
worst was ``u_hdr_in.length[0]`` at +68.2 ps, which is unchanged.

Touched ends, before and after
------------------------------

Sign-off's own per-endpoint slack of run 30 (before) and of this run (after),
in ps (``make eco-end-slack-signoff``), functional mode:

==============================  ======  ============  ===========  ===========  ==========
end                             corner  setup before  setup after  hold before  hold after
==============================  ======  ============  ===========  ===========  ==========
``spare_g40_flop_0/D``          SS      863.8         302.1        51.3         64.9
``u_hdr_in.ready/D``            SS      97.4          64.3         107.7        109.7
``u_hdr_in.state[0]/D``         SS      187.6         173.7        113.2        123.0
``u_hdr_in.state[1]/D``         SS      190.2         177.0        111.6        120.8
``core_rdata[0]/D``             SS      185.3         122.4        122.6        62.1
``core_rdata[1]/D``             SS      159.7         102.4        206.9        183.9
``spare_g40_flop_0/D``          TT      898.4         513.7        31.0         42.6
``u_hdr_in.ready/D``            TT      213.1         192.8        75.5         70.6
``core_rdata[0]/D``             TT      345.8         300.7        90.9         47.0
``core_rdata[1]/D``             TT      333.4         292.2        135.9        130.5
``spare_g40_flop_0/D``          FF      916.4         626.3        20.2         31.3
``u_hdr_in.ready/D``            FF      273.9         257.8        58.6         50.9
``u_hdr_in.state[0]/D``         FF      334.4         328.2        56.4         61.7
``u_hdr_in.state[1]/D``         FF      335.6         329.6        54.8         59.7
``core_rdata[0]/D``             FF      439.8         406.1        71.5         34.9
``core_rdata[1]/D``             FF      433.0         402.0        92.5         99.5
==============================  ======  ============  ===========  ===========  ==========

In shift mode the hold figures are the same and setup has 7 to 9 ns more
(both modes at every corner in ``runs/33-touched-ends.txt``).
The state bits gain one load each (the XNOR2) and appear because their D
nets were touched. Every end keeps the 20 ps setup and 5 ps hold goals, so
no hold repair was needed and no spare buffer was spent on one. The plan
expected about +60, +140 and +115 ps of setup at SS for the ready register
and the two read-data bits. The ready register came out at the plan's
figure and read data 13 to 18 ps below it; we did not trace the read-data
paths further, since both keep over 100 ps. Our own timer on each layout's view SPEF
(``make eco-end-slack``) gives the same ends within 6 ps.

Mask layers
-----------

``make eco-gds-layers`` compares the 1.4 and ECO GDS layer by layer, each
layer as a merged region:

* Shapes differ in M2, M3, M4, M5, M6, M7 and V1 to V6 (12 layers).
* M1 has 20 more shapes (pin patches) that lie inside existing M1, so its
  merged shapes are equal; V0 and every base layer, M8, M9, V7 and V8 are
  equal.

Our own checks on the ECO layout
--------------------------------

==========================  =====================================================
check                       result
==========================  =====================================================
scan shift simulation       SCAN PASS, 32 chains of 352 to 353 flops
clock report                pass; flops 221.2 to 267.8 ps nominal, latest 287.5,
                            macros latest 308.2 ps, skew 46.6 / 63.2 ps at SS
                            and 45.9 ps at FF, hold buffers 4.50%
SLVT share                  20.74% (14,159 of 68,282), as release 1.4
spare check with the        11 of 11 pass, the 21 used cells named; fails on a
used list                   list without ``spare_g49_nor2_0`` and on one with
                            ``spare_g00_nand2_0`` added
LEF and pin order           outline and 2,408 pins equal to release 1.4's, pin
                            order file identical
four-state reset check      pass on the patched RTL, its synthesis and the ECO
                            netlist (run 33's bench patches)
==========================  =====================================================

The clock figures move by up to 0.6 ps against release 1.4 although no
clock wire moved, since the clock gates' enable nets and their neighbours'
coupling changed where the new wires pass.

DRC windows
-----------

The touched nets' wires, before and after the ECO, enter 64 of the die's
580 windows (29 by 20 tiles of 9.83 by 9.50 um), and 31 of them hold new
metal. The default draw held 20 of the 64. The draw follows the cells'
density, so the windows of the sparse corridor between execute and realign
(column 14, where g40 and the long ``pause`` wire lie) are seldom drawn.

``make eco-drc-draws`` then ran sign-off's DRC alone with seeds 1 to 12,
three at a time (about 11 minutes a batch), each in its own output folder
``build/signoff/eco_drc_seed<N>``, on the same GDS. Every draw passed (no
marker outside the rules that stock blocks break). Together the 13 draws
held 51 of the 64 windows and 25 of the 31 with new metal:

========  ====================================  =========  ===========  ===============
window    box (um)                              new metal  draws held   markers (stock)
========  ====================================  =========  ===========  ===============
(18,  8)  ( 177.0,  76.0) to (186.8,  85.5)     no         0            not drawn
(19,  8)  ( 186.8,  76.0) to (196.6,  85.5)     no         3            805
(10,  9)  (  98.3,  85.5) to (108.2,  95.0)     yes        8            949
(11,  9)  ( 108.2,  85.5) to (118.0,  95.0)     yes        5            896
(12,  9)  ( 118.0,  85.5) to (127.8,  95.0)     yes        9            909
(13,  9)  ( 127.8,  85.5) to (137.6,  95.0)     yes        2            618
(14,  9)  ( 137.6,  85.5) to (147.5,  95.0)     yes        0            not drawn
(16,  9)  ( 157.3,  85.5) to (167.1,  95.0)     no         7            894
(17,  9)  ( 167.1,  85.5) to (177.0,  95.0)     no         6            963
(18,  9)  ( 177.0,  85.5) to (186.8,  95.0)     no         4            995
(19,  9)  ( 186.8,  85.5) to (196.6,  95.0)     no         7            990
(10, 10)  (  98.3,  95.0) to (108.2, 104.5)     yes        8            982
(11, 10)  ( 108.2,  95.0) to (118.0, 104.5)     yes        8            1097
(12, 10)  ( 118.0,  95.0) to (127.8, 104.5)     yes        6            1133
(13, 10)  ( 127.8,  95.0) to (137.6, 104.5)     yes        3            632
(14, 10)  ( 137.6,  95.0) to (147.5, 104.5)     yes        0            not drawn
(15, 10)  ( 147.5,  95.0) to (157.3, 104.5)     yes        4            492
(16, 10)  ( 157.3,  95.0) to (167.1, 104.5)     no         5            809
(17, 10)  ( 167.1,  95.0) to (177.0, 104.5)     no         9            908
(18, 10)  ( 177.0,  95.0) to (186.8, 104.5)     no         11           956
( 9, 11)  (  88.5, 104.5) to ( 98.3, 114.0)     yes        7            879
(10, 11)  (  98.3, 104.5) to (108.2, 114.0)     yes        8            1098
(13, 11)  ( 127.8, 104.5) to (137.6, 114.0)     yes        0            not drawn
(14, 11)  ( 137.6, 104.5) to (147.5, 114.0)     yes        0            not drawn
(15, 11)  ( 147.5, 104.5) to (157.3, 114.0)     yes        1            493
(16, 11)  ( 157.3, 104.5) to (167.1, 114.0)     no         6            759
( 9, 12)  (  88.5, 114.0) to ( 98.3, 123.5)     yes        7            885
(13, 12)  ( 127.8, 114.0) to (137.6, 123.5)     yes        3            743
(14, 12)  ( 137.6, 114.0) to (147.5, 123.5)     yes        1            460
(15, 12)  ( 147.5, 114.0) to (157.3, 123.5)     yes        1            538
(16, 12)  ( 157.3, 114.0) to (167.1, 123.5)     no         6            815
( 9, 13)  (  88.5, 123.5) to ( 98.3, 133.1)     yes        8            819
(13, 13)  ( 127.8, 123.5) to (137.6, 133.1)     yes        1            753
(14, 13)  ( 137.6, 123.5) to (147.5, 133.1)     yes        0            not drawn
(15, 13)  ( 147.5, 123.5) to (157.3, 133.1)     no         3            564
(16, 13)  ( 157.3, 123.5) to (167.1, 133.1)     no         6            794
( 9, 14)  (  88.5, 133.1) to ( 98.3, 142.6)     yes        8            668
(10, 14)  (  98.3, 133.1) to (108.2, 142.6)     yes        5            985
(11, 14)  ( 108.2, 133.1) to (118.0, 142.6)     yes        6            1043
(12, 14)  ( 118.0, 133.1) to (127.8, 142.6)     yes        11           953
(13, 14)  ( 127.8, 133.1) to (137.6, 142.6)     yes        6            701
(14, 14)  ( 137.6, 133.1) to (147.5, 142.6)     yes        1            357
(15, 14)  ( 147.5, 133.1) to (157.3, 142.6)     no         0            not drawn
(16, 14)  ( 157.3, 133.1) to (167.1, 142.6)     no         1            655
(17, 14)  ( 167.1, 133.1) to (177.0, 142.6)     no         4            948
(18, 14)  ( 177.0, 133.1) to (186.8, 142.6)     no         5            1018
( 4, 15)  (  39.3, 142.6) to ( 49.2, 152.1)     no         3            692
( 5, 15)  (  49.2, 142.6) to ( 59.0, 152.1)     no         3            782
( 8, 15)  (  78.7, 142.6) to ( 88.5, 152.1)     no         5            765
( 9, 15)  (  88.5, 142.6) to ( 98.3, 152.1)     yes        4            627
(10, 15)  (  98.3, 142.6) to (108.2, 152.1)     no         2            687
(14, 15)  ( 137.6, 142.6) to (147.5, 152.1)     yes        0            not drawn
(18, 15)  ( 177.0, 142.6) to (186.8, 152.1)     no         1            589
(19, 15)  ( 186.8, 142.6) to (196.6, 152.1)     no         1            594
(20, 15)  ( 196.6, 142.6) to (206.5, 152.1)     no         3            426
( 5, 16)  (  49.2, 152.1) to ( 59.0, 161.6)     no         0            not drawn
( 9, 16)  (  88.5, 152.1) to ( 98.3, 161.6)     no         0            not drawn
( 5, 17)  (  49.2, 161.6) to ( 59.0, 171.1)     no         0            not drawn
( 6, 17)  (  59.0, 161.6) to ( 68.8, 171.1)     no         0            not drawn
( 7, 17)  (  68.8, 161.6) to ( 78.7, 171.1)     no         3            716
( 8, 17)  (  78.7, 161.6) to ( 88.5, 171.1)     no         1            506
( 9, 17)  (  88.5, 161.6) to ( 98.3, 171.1)     no         1            496
( 5, 18)  (  49.2, 171.1) to ( 59.0, 180.6)     no         2            455
( 6, 18)  (  59.0, 171.1) to ( 68.8, 180.6)     no         0            not drawn
========  ====================================  =========  ===========  ===============

Six windows with new metal were never drawn, all in column 14 or beside it:
(14, 9) around g29, (14, 10), (13, 11), (14, 11), (14, 13) on the ``pause``
wire's way north, and (14, 15). Their new wires are covered only by the
router's own check, which found no violation on the whole layout. The
other seven undrawn windows hold only wire of touched nets that the ECO did
not move. The marker counts are of the 15 rules that stock blocks break
too, which sign-off does not judge; the same windows of release 1.4 were
not counted for comparison.
