Run 31: where release 1.4's SLVT cells come from
=================================================

Release 1.4 holds 14,159 SLVT cells, 20.74% of its 68,282 standard cells,
against 8,597 (12.98%) in release 1.3. This run is a reading of the saved
stage databases of run 30's clean build of ``ef5368a``, not a new flow run.
Each database was read by the place-and-route tool in batch mode (4
threads), and its instances and masters were listed. A cell counts as
swapped at a stage when it keeps its name and its master changes to an
``_SL`` variant, and as added when its name is new. Ties count, while fill,
taps and macros do not, as in the project's SLVT check. Release 1.3 was
read the same way from its rebuild in run 30, whose DEF is
byte-identical to run 24's. The scripts are scratch work outside the
repository.

Stage by stage
--------------

=========================  ===========  ============  ===============  ========  ============
stage                      to SLVT:     lost:         SLVT after       leakage   release 1.3,
                           swapped /    swapped back                   after     SLVT after
                           added        / removed                      (mW)
=========================  ===========  ============  ===============  ========  ============
netlist                    -            -             1,841 (3.62%)    0.103     3.74%
global placement           6,679 /      186 / 95      10,687 (17.62%)  0.183     11.62%
                           2,448
detailed placement         543 / 1,364  3,987 /       7,468 (12.30%)   0.136     12.09%
                                        1,139
clock tree and repair      935 / 440    1,345 / 504   6,994 (10.83%)   0.139     7.27%
shift-mode hold            0 / 0        0 / 0         6,994 (10.78%)   0.139     7.23%
global route and repair    6,497 /      248 / 1,183   14,158 (20.74%)  0.270     13.01%
                           2,098
detailed route             0 / 0        0 / 0         14,158 (20.74%)  0.270     13.01%
routed repair              1 / 0        0 / 0         14,159 (20.74%)  0.270     12.98%
shift-mode routed repair   0 / 0        0 / 0         14,159 (20.74%)  0.270     12.98%
=========================  ===========  ============  ===============  ========  ============

(leakage: all standard cells at TT, the corner of sign-off's power
figures, from the kit's Liberty, each cell at its leakage without a state
condition)

The repair after the clock tree lowered the share. The whole rise comes
from the repair on global-route estimates, which swapped 6,497 cells to
SLVT (5,323 from LVT and 1,174 from RVT, 809 of them also resized) and
added 2,098 SLVT cells in rebuilt logic, while 1,183 SLVT cells left with
the cones that it replaced. Leakage of the three repairs after the tree,
each SLVT master against the cell that it replaced, and each added SLVT
cell against the same cell at LVT:

=========================  =============  ================  ===============  =============
step                       swaps to SLVT  added SLVT cells  swaps back and   standard-cell
                                          (above LVT)       removals         leakage
=========================  =============  ================  ===============  =============
clock tree and repair      +0.017 mW      +0.007 mW         -0.026 mW        +0.003 mW
                                          (+0.007)
global route and repair    +0.099 mW      +0.028 mW         -0.017 mW        +0.131 mW
                                          (+0.026)
routed repair              +0.00001 mW    -                 -                +0.00002 mW
=========================  =============  ================  ===============  =============

(the last column also holds the hold buffers and the changes of size)

Sign-off's own figures tell the same at its power corner. In run 30's power
check the standard cells leak 0.228 mW of the 2.548 mW in all, and the SLVT
cells 0.209 mW of that. As LVT cells they would leak about 0.021 mW, so
SLVT costs 0.188 mW, 0.26% of the 73.03 mW of the traffic window. Release
1.3's SLVT cells leak 0.134 mW of 0.158 mW, and cost 0.121 mW over LVT.

Path classes
------------

Each SLVT cell of the final database takes the class of the worst setup
path through its output, timed at SS in the functional mode on the views'
SPEF, with the classes of ``scripts/path_classes.py``. That timer reads
+66.2 ps where sign-off reads +68.3 ps. Clock gates have no data path
through their output and are counted apart.

======================  =============  ===========  ============  ==========  ========  ===========  ===========
class                   synthesis,     clock tree   global route  routed      release   leakage      release 1.3
                        placement      repair       repair        repair      1.4       above LVT
======================  =============  ===========  ============  ==========  ========  ===========  ===========
realign                 2,294          556          4,318         0           7,168     0.110 mW     4,666
decode to execute       1,138          208          1,839         0           3,185     0.050 mW     1,405
forwarding loop         697            126          1,972         0           2,795     0.042 mW     1,877
register port           71             77           166           0           314       0.005 mW     200
payload, in and out     132            16           121           0           269       0.004 mW     119
header input            85             13           64            1           163       0.003 mW     112
clock-gate enables      8              33           34            0           75        0.001 mW     39
clock gates             0              59           0             0           59        0.006 mW     66
header output           4              5            9             0           18        0.000 mW     16
hold buffers            0              0            2             0           2         0.000 mW     0
other paths             7              34           70            0           111       0.001 mW     97
all                     4,436          1,127        8,595         1           14,159    0.221 mW     8,597
======================  =============  ===========  ============  ==========  ========  ===========  ===========

(columns 2 to 5: the step that last made each cell SLVT; leakage above LVT
from the Liberty at TT; no clock-tree buffer is SLVT)

The three core classes hold 13,148 of the 14,159 SLVT cells (93%, against
92% in release 1.3), and 91% of their leakage above LVT. None of them is
short of setup now. Of the 14,089 SLVT cells on timed data paths, 20 lie on paths
with 50 to 75 ps of slack at SS, 1,074 at 75 to 100 ps, 10,255 at 100 to
150 ps and 2,740 above that. The global-route repair worked against
estimates that routing did not bear out:

.. code-block:: text

   grt_before_repair: setup WNS -50.7 ps, TNS -1016.2 ps at slow
   grt: setup WNS 41.1 ps, TNS 0.0 ps at slow
   eco_before: setup WNS 68.7 ps, TNS 0.0 ps at slow

Release 1.3 started its global-route repair further behind (WNS -65.5 ps,
1,156 endpoints under the repair's margin against 479) and still swapped
fewer cells. The repair's log for the stage counts 16,146 resized cells,
8,901 of them by threshold voltage, for those 479 endpoints. Before
detailed routing the repair sizes all cells together for slack and area,
most of them on paths that already meet timing. In release 1.4 it also
rebuilt 1,340 cones of logic, mostly into SLVT cells (2,087 of 2,377 new
cells), where release 1.3's rebuilt none. The clock-tree repair also gave
back fewer SLVT cells in release 1.4 (net 474 against 2,612).

What a later release can do
---------------------------

Release 1.5 keeps the base layers, and the threshold voltage is drawn in
them, so it keeps these cells. A release that may change the base layers
can take most of them back, in two steps:

* Confine the repair before detailed routing to the cells of failing
  paths, so that it no longer sizes cells on paths that meet timing. The
  Tools document names the option, under "Commands behind the run
  records".
* After the routed repair, swap SLVT cells back to LVT of the same size,
  in order of slack, while setup at SS keeps the routed repair's 25 ps
  margin on extracted parasitics, then repair again and sign off. Clock
  gates stay as they are, since they move clock arrivals. The power
  recovery of ``repair_timing`` changed no cell of a routed layout in run
  15, so the pass is a plain swap of masters with a timing check rather
  than that option.

We sized the second step with a timer what-if on the final database, not a
layout. The SLVT cells on timed data paths were set to LVT in batches of
decreasing slack, with a batch taken back where setup at SS fell under the
margin. The parasitics stay valid, since the kit's LVT and SLVT cells share
their footprint and pins.

====================================  ============  ============  ============
figure                                release 1.4   keep 25 ps    keep 45 ps
====================================  ============  ============  ============
cells set to LVT                      -             12,584        11,968
SLVT share                            20.74%        2.31%         3.21%
setup, SS / TT / FF, functional       +66.2 /       +25.0 /       +45.0 /
                                      +185.2 /      +155.7 /      +165.2 /
                                      +222.0 ps     +214.8 ps     +214.8 ps
hold, FF, both modes                  +6.7 ps       +6.7 ps       +6.7 ps
slew and capacitance at SS            no violation  no violation  no violation
leakage saved (Liberty at TT)         -             0.191 mW      0.181 mW
leakage saved (sign-off's weights)    -             0.163 mW      0.155 mW
====================================  ============  ============  ============

(the project's timer on the views' SPEF; the shift mode's setup stays
above +660 ps at SS)

Open and unchecked
------------------

* The what-if wrote no database. Its swaps were not routed, extracted by
  sign-off or checked for DRC, LVS, IR drop or power. The greedy order is
  ours and not what a repair command would choose.
* A cell swapped to SLVT and later swapped back or removed appears in the
  stage table but has no class. Classes come from the final layout alone.
* The class of a cell is that of the worst path through it. A cell on
  paths of several classes is counted once.
* The leakage per stage uses each cell's leakage without a state
  condition, which gives 0.246 mW for the final SLVT cells where sign-off's
  weighting by activity gives 0.209 mW.
