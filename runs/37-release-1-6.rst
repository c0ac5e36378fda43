Run 37: release 1.6 signed off from a clean clone
=================================================

Release 1.6 is commit ``761298a``: run 35's function and layout, with our
own check of the Liberty views against the port budgets mended
(``scripts/lib_budgets.py``). We cloned the commit into ``/work/rel16b``,
beside the folder of locked files, with ``build/`` linked to an empty
folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That command runs
every stage from synthesis to GDS, the views and pictures, the sign-off
command with the release bars and every own check. It exited 0 after
10,155 s.

Why the check changed
---------------------

Run 36 signed off release 1.6's layout with SIGNOFF PASS, but ``make
lib-budgets`` reported ``pay_out_data[201]`` changing 14.2 ps (SS) to
44.6 ps (FF) before the mean clock arrival. The 107.4 ps of minimum
clock-to-output that it printed at FF could not be right. At FF the clock
reaches that output's flop about 133 ps after the ``clk`` pin.

The cause was in the check. The views index each output table by the
total net capacitance, and the first index is the output pin's own
capacitance, which is its port net inside the block (57.79 fF for
``pay_out_data[201]``). The check read the tables at the constraints'
external load alone (4 fF) and extrapolated 54 fF below the first index
without a warning. That made the hold figures too low. The same fault made
every maximum clock-to-output of an output with a port net too low: the
worst header output at SS read 545.6 ps, where the table gives 565.7 ps.

The mend (``4d3efba``, ``761298a``):

* Every output table is read at the pin's capacitance plus the external
  load, as a timer does.
* Every lookup outside a table's first and last point fails the check
  ("lookup outside a table").
* The driving cells. The constraints give them an ideal input edge, and
  the kit's tables start at 5 ps, so the check reads them at 5 ps. Between
  the kit's 5 and 10 ps rows the slews change by at most 0.05 ps at these
  loads. A port that loads its driver below the kit's smallest load (1.44 fF
  for BUFx2, 2.88 fF for BUFx4) takes the worst case over a slew span from
  0 up to the slew at that load. The slew grows with the load (checked on
  the table), so this span holds the true slew. A load above the table
  fails the check.
* A table whose rows do not match its indices fails the check. So does a
  group that lacks its arcs, where the old check crashed.

``make lib-budgets-case`` runs two new hand-made views as well as the old
one, whose short header input still fails:

* ``tests/cases/lib_budgets/port_net/``: a payload output whose tables start
  at its 30 fF port net. The mended check passes it, reading at 34 fF
  (312.9 ps, 82.7 ps after the mean arrival). On the old script the case
  fails, because that script reports a false 13.8 ps hold miss at 216.3 ps.
* ``tests/cases/lib_budgets/beyond_table/``: a 95 fF output pin, so a
  99 fF load against a table that ends at 92.16 fF. The mended check fails
  it ("lookup outside a table"). The old script passed it.

Independent reading. OpenSTA 3.1.0 read the SS and FF views of this layout
with the constraints' drivers and loads and a propagated clock
(``report_dcalc``, a one-off session, not a committed check). It gives the
same clock-to-output figures to 0.01 ps on the four ports compared:
``pay_out_data[201]`` at FF (61.79 fF; 319.55 and 321.88 ps early, 327.06
and 329.59 ps late), ``pay_out_data[55]`` (357.15 ps SS, 199.36 ps FF
early), ``hdr_out_tdata[80]`` (565.70 ps SS late) and ``pay_out_data[29]``
(558.46 ps SS late). Its setup requirement of ``hdr_in_tvalid`` at SS is
206.59 ps against the check's 206.4 ps. OpenSTA's slew at the ``clk`` pin
from the BUFx8 driver is 34.49 ps there, against 35.56 ps from the kit's
table, and we did not trace why. At FF the two slews agree (16.95 and
16.96 ps).

Result
------

=====================================  ==============================
result                                 run 37
=====================================  ==============================
sign-off command, release bars         SIGNOFF PASS, 31 checks (lock
                                       3 of 3, record 19 of 19 against
                                       run 35's figures); frozen,
                                       antenna, levels not applicable
setup, SS / hold, worst corner         +45.6 ps / +7.0 ps
power, IR drop VDD / VSS               74.67 mW, 1.72 / 1.32%
throughput, latency                    166.67 Mpps, 13 cycles
synthesized, placed cells              48,961, 68,578
clock report                           pass: latest 300.2 ps flops,
                                       300.7 ps macros; skew 35.5 /
                                       53.0 ps SS, 37.0 ps FF; hold
                                       buffers 5.16%
SLVT share                             18.31%
Liberty views against port budgets     PASS, 18 of 18 groups (below)
every other own check                  pass
final DEF                              sha1 ``f4d98a77``, equal to runs
                                       35 and 36
pictures                               byte-identical to the committed
                                       ``runs/units.png`` and
                                       ``runs/routed.png``
=====================================  ==============================

``make lib-budgets`` on the release layout, ps. The columns are the worst
setup requirement or clock-to-output, the mean arrival, what is left of the
period against the budget, and the hold margin at the mean arrival::

   SS     header in     clk   206.4  256.9   536.7    445   66.6  ok
   SS     header out    clk   565.7  256.9   691.2    500  105.5  ok
   SS     payload in    clk    19.2  256.9   723.9    610   58.4  ok
   SS     payload out   clk   558.5  256.9   698.4    500  100.2  ok
   SS     register in   mgmt  69.7   143.6  3786.7   1600   75.0  ok
   SS     register out  mgmt  662.2  143.6  3481.4   1600  161.4  ok
   TT     payload out   clk   415.7  189.4   773.7    500   67.2  ok
   FF     payload out   clk   347.8  152.0   804.3    500   47.3  ok
   lib budgets: PASS, 18 groups within their budgets

All 18 lines are in ``runs/37-release-excerpt.txt``.
``pay_out_data[201]`` now reads a minimum clock-to-output of 469.3 ps at SS
and 319.6 ps at FF. The earliest payload output is ``pay_out_data[55]``,
100.2 ps (SS) and 47.3 ps (FF) after the mean arrival.

CI from a fresh clone of ``761298a`` (``.ci/run``, empty home), run beside
the release run at a lower priority: 31 steps passed in 3,719 s. The
lib-budgets case step took 1 s.
