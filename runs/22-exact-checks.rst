Run 22: exact access-edge checks of the status reads, release 1.2's bench beside the current one
================================================================================================

A status counter read returns the count before its access edge, the clk
edge at which the core's synchronizer first shows the request. The bench
does not know which mgmt_clk edge after ``reg_req`` raises that level, so
the ``registers`` run first calibrates it. Each candidate (0 is ``reg_req``
itself, j the j-th mgmt_clk edge after it) is narrowed by calibration reads
until one fits every read. After that, a read whose access edge is clear of
the 50 ps margin must equal the count before that edge (the exact check).
Any other read is only held between its counts before the request and at
``reg_ack`` (the bound check). The current bench joins candidates that no
clear read tells apart (calibration ties). A request then counts as clear
only where every tied candidate is clear and gives the same edge, so we
wanted to know whether fewer requests get the exact check than with the
bench of release 1.2.

How it was measured
-------------------

``make SIM_DIR=build/h_exact exact-checks`` (tools commit ``172f06f``)
builds two instrumented copies in Verilator, two-state, with the current
RTL (unchanged since release 1.2), the macro models and the unit checks:

* release 1.2's bench, with every bench file taken from commit ``872b6e1``;
* the current bench, from the working tree.

The sed script ``tests/instrument/exact_checks.sed`` only adds counters to
``status_read`` and a ``final`` block that prints one line, for example::

   STATUS READS 156: 42 exact, 0 bound only, 114 calibration, 31 phases

A read is counted as exact where the bench runs the exact comparison, bound
only where it is calibrated but the access edge is not clear, and as a
calibration read where it narrows the candidates. Phases are the distinct
10 ps bins of the access edge's place in the clk period over the exact
checks, a rough measure of how many request alignments the exact checks
cover. Each copy ran the ``registers`` run (``+test=registers``) at seeds 1,
2 and 3 and at 1,111, 1,000, 810, 890, 960, 970, 980, 990 and 1,140 ps
(``+period_ns=``), 54 runs in all. ``tests/instrument/exact_table.py`` judges
each run as the ``bench`` target does and writes the table below.

The table script fails if a log has no count line or one it cannot parse,
if the counts add up to more than the status reads (or to anything else in
a passing run), or if a copy counts no exact check at 1,111 ps, where both
benches calibrate on one edge. ``make SIM_DIR=build/h_exact
exact-checks-case`` builds the current bench with its exact counter taken
out (``tests/cases/exact_checks_uncounted.sed``), and it passes only if the
table script then fails on the missing exact checks. It did::

   EXACT CHECKS FAIL: 1111 ps, seed 1, bench uncounted: 0 exact, 0 bound only and 18 calibration reads against 60 status reads
   EXACT CHECKS FAIL: 1111 ps, seed 1, bench uncounted: counted no exact check at 1111 ps
   exact checks case: the uncounted copy fails with no exact check at 1111 ps, as it must

Results
-------

The table was written by ``make SIM_DIR=build/h_exact exact-checks``
(``build/h_exact/exact/table.rst``) and is copied here unchanged.
Candidates lists the candidates that the calibration took as the access
edge, several where it joined a tie.

===========  ====  =======  ============  =====  ==========  ===========  ======  ==========  =======
period (ps)  seed  bench    status reads  exact  bound only  calibration  phases  candidates  verdict
===========  ====  =======  ============  =====  ==========  ===========  ======  ==========  =======
1,111        1     1.2      156           42     0           114          31      1           PASS
1,111        2     1.2      96            42     0           54           33      1           PASS
1,111        3     1.2      98            42     0           56           31      1           PASS
1,000        1     1.2      160           0      0           160          0       none        FAIL
1,000        2     1.2      160           0      0           160          0       none        FAIL
1,000        3     1.2      160           0      0           160          0       none        FAIL
810          1     1.2      160           0      0           160          0       none        FAIL
810          2     1.2      160           0      0           160          0       none        FAIL
810          3     1.2      160           0      0           160          0       none        FAIL
890          1     1.2      160           0      0           160          0       none        FAIL
890          2     1.2      160           0      0           160          0       none        FAIL
890          3     1.2      160           0      0           160          0       none        FAIL
960          1     1.2      160           0      0           160          0       none        FAIL
960          2     1.2      160           0      0           160          0       none        FAIL
960          3     1.2      160           0      0           160          0       none        FAIL
970          1     1.2      160           0      0           160          0       none        FAIL
970          2     1.2      160           0      0           160          0       none        FAIL
970          3     1.2      160           0      0           160          0       none        FAIL
980          1     1.2      160           0      0           160          0       none        FAIL
980          2     1.2      160           0      0           160          0       none        FAIL
980          3     1.2      160           0      0           160          0       none        FAIL
990          1     1.2      160           0      0           160          0       none        FAIL
990          2     1.2      160           0      0           160          0       none        FAIL
990          3     1.2      160           0      0           160          0       none        FAIL
1,140        1     1.2      160           0      0           160          0       none        FAIL
1,140        2     1.2      160           0      0           160          0       none        FAIL
1,140        3     1.2      160           0      0           160          0       none        FAIL
1,111        1     current  60            42     0           18           35      1           PASS
1,111        2     current  86            42     0           44           36      1           PASS
1,111        3     current  60            42     0           18           38      1           PASS
1,000        1     current  202           42     0           160          26      1, 2, 3     PASS
1,000        2     current  270           42     0           228          28      1, 2, 3     PASS
1,000        3     current  202           42     0           160          28      1, 2, 3     PASS
810          1     current  202           42     0           160          28      1, 2        PASS
810          2     current  122           42     0           80           30      1           PASS
810          3     current  202           42     0           160          34      1, 2        PASS
890          1     current  202           42     0           160          33      1, 3        PASS
890          2     current  202           42     0           160          31      1, 3        PASS
890          3     current  202           42     0           160          32      1, 3        PASS
960          1     current  202           42     0           160          22      0, 1        PASS
960          2     current  74            42     0           32           31      1           PASS
960          3     current  202           42     0           160          28      0, 1        PASS
970          1     current  202           42     0           160          33      0, 1        PASS
970          2     current  202           42     0           160          33      0, 1        PASS
970          3     current  234           42     0           192          32      0, 1        PASS
980          1     current  202           42     0           160          28      0, 1, 2     PASS
980          2     current  202           42     0           160          33      0, 1        PASS
980          3     current  211           42     0           169          31      0, 1        PASS
990          1     current  202           42     0           160          29      0, 1, 2     PASS
990          2     current  354           42     0           312          32      0, 1, 2     PASS
990          3     current  202           42     0           160          34      1, 2        PASS
1,140        1     current  202           42     0           160          30      1, 3        PASS
1,140        2     current  202           42     0           160          33      1, 3        PASS
1,140        3     current  202           42     0           160          30      1, 3        PASS
===========  ====  =======  ============  =====  ==========  ===========  ======  ==========  =======

Every run of release 1.2's bench that failed, failed with "status counter
reads did not settle on one access edge", between 30,419 and 37,722 ns::

   1,000 ps, seed 1, bench 1.2: BENCH FAIL at 35001.500 ns: status counter reads did not settle on one access edge
   960 ps, seed 1, bench 1.2: BENCH FAIL at 35083.680 ns: status counter reads did not settle on one access edge

At those eight periods it spent its whole calibration (80 reads in each of
its two phases, 160 in all) without settling, and the counter tests that
follow are skipped, so none of its status reads got an exact or a bound-only
check after the calibration. Its only passing runs are at 1,111 ps.

At 1,111 ps the current bench checks exactly as many requests as release
1.2's: 42 exact checks at each of seeds 1, 2 and 3 with either bench, and no
bound-only read. Both calibrate on mgmt_clk edge 1 alone there. By this
count the locked bench is not weakened at 1,111 ps. The current bench's
exact checks there also cover more alignments (35, 36 and 38 phase bins
against 31, 33 and 31).

The current bench passes all 27 runs and makes 42 exact checks in every one
of them, tie or not. That figure is fixed by how the run is written: every
status read after the calibration waits for a request time whose access
edge is clear (24 reads while counting, 12 reads at a carry or wrap, 4
before a reset and 2 in the first cycle after one). A tie therefore leaves
the number of exact checks unchanged and narrows the request times that the
bench accepts instead. The phase bins show this only weakly: 22 to 34 bins
in the runs with a tie, against 30 and 31 bins in the two runs at other
periods that calibrated on edge 1 alone, and 35 to 38 at 1,111 ps. The
fewest are 22 bins at 960 ps, seed 1 (candidates 0 and 1 tied).

No period gives the current bench few exact checks. Release 1.2's bench
gives none at 1,000, 810, 890, 960, 970, 980, 990 and 1,140 ps, at all three
seeds, because it fails its calibration there.

The ties for seed 1 match those listed in run 20's record (section "The
bench at any core period"): 810, 890, 960 to 990 and 1,140 ps, besides
1,000 ps. With seeds 2 and 3, 810 and 960 ps sometimes
calibrate on edge 1 alone, and 990 ps at seed 3 ties edges 1 and 2 without
``reg_req``.

Weaknesses and what was not run
-------------------------------

* The number of exact checks cannot show a weakening by the calibration
  ties, since the bench places every request where its access edge is
  clear. What a tie costs is request alignments, and the phase bins are only
  a rough measure of that. No measure of which alignments go unchecked was
  made.
* The bound-only branch after the calibration was never taken in either
  bench (0 reads in all 30 calibrated runs), so the ``registers`` run does
  not exercise it.
* Only the ``registers`` run, two-state in Verilator, was counted. The
  four-state simulator was not run on the copies, and the counter writes
  (which must have a clear access edge, or the bench fails) were not
  counted.
