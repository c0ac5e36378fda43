Runs
====

One line for each run of the flow that decided something. WNS and TNS are
setup at SS, hold is the worst hold slack at FF, both in ps and in the
functional mode. Cell area is standard cells without taps and fill, in um2.
Placement and clock tree figures rest on estimated wires, and every path
through a fakeram is an estimate, since the macros have a typical view only.
The record of each run is in the file of the same number. Run 01b, the
first placement at ``N_SLOTS`` 4, has no file of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Note
   * - 01
     - synthesis
     - +13 (estimate)
     - not timed
     - not timed
     - not run
     - not run
     - 7,354.1
     - N_SLOTS 3 to 6 synthesized; 5 chosen, 48,769 cells nearest the
       estimate of 50,000
   * - 01b
     - detailed placement
     - -68.9
     - -68.9
     - -11.6
     - trial, 7% of the die over 100%
     - not run
     - 8,419.5
     - N_SLOTS 4, 54,714 cells, utilization 53.67%; only miss
       ``scan_in[0]``, core logic +51.3; no record of its own, its figures
       stand beside run 02's in that record
   * - 02
     - detailed placement
     - -615.7
     - -615.7
     - -12.7
     - trial, 8% of the die over 100%
     - not run
     - 8,887.9
     - N_SLOTS 5, 58,136 cells, utilization 53.63%; only miss ``scan_in[0]``,
       core logic +74.2
   * - 03
     - clock tree
     - -761.0
     - -865.2
     - +2.9
     - not run
     - not run
     - 9,568.2
     - stock tree with a buffer for each macro, kept over two other forms;
       skew 65.1 at SS (estimated); core logic +116.0; 3,690 hold cells
   * - 04
     - ECO, GDS
     - -760.1
     - -897.1
     - +5.0
     - 0
     - 0
     - 9,763.2
     - first routed DEF; partial sign-off: core logic +78.5, misses
       ``scan_in[0]`` and the lockup latch (constraints), shift hold -105.7,
       slew on ``scan_en``; second DEF with shift hold repaired, core
       logic +25.7, 9,727.0 um2
   * - 05
     - ECO, GDS, views
     - -770.7
     - -948.9
     - +5.6
     - 0
     - 0
     - 9,806.1
     - ``scan_en`` tree repaired at every stage; core logic +52.9; clock
       skew 63.8 at SS; hold cells 5.27%; not yet judged by sign-off
   * - 06
     - whole sign-off
     - -761.1
     - -897.4
     - -105.7 (shift)
     - 0
     - 0
     - 9,763.2
     - sign-off of run 04's first DEF: FAIL on slack, electrical and
       record; ``scan_in[0]`` and lockup constraints, ``scan_en`` slew,
       shift hold; everything else passed
   * - 07
     - whole sign-off
     - +72.3
     - 0
     - +5.1
     - 0
     - 0
     - 9,886.0
     - ``make signoff``: SIGNOFF PASS, 28 checks; every own check passes;
       clock skew 71.9 at SS, hold cells 4.17%, SLVT 8.75%, IR 1.82%
   * - 08
     - whole sign-off, clean clone
     - +72.3
     - 0
     - +5.1
     - 0
     - 0
     - 9,886.0
     - ``make signoff`` in a clean clone of ``fe25b06``: SIGNOFF PASS, 29
       checks with the record; every figure equal to run 07's
   * - 09
     - whole sign-off, clean clone
     - +72.3
     - 0
     - +5.1
     - 0
     - 0
     - 9,886.0
     - ``make signoff`` in a clean clone of ``8dec4c9`` (the pin order now
       judged as rebuilt, the clock report split by macro and flop): SIGNOFF
       PASS, 30 checks; every own check passes
   * - 10
     - whole sign-off and release, clean clone
     - +72.3
     - 0
     - +5.1
     - 0
     - 0
     - 9,886.0
     - ``make signoff`` with ``--record`` and ``signoff run --release`` in a
       clean clone of ``743e18e`` (release 1.0): SIGNOFF PASS, 30 checks
       with faults and the die-area goal, pending list empty; final DEF
       byte-identical to run 09's; every own check passes
   * - 11
     - release 1.1 ECO on the run 10 database, whole ECO sign-off
     - +54.1
     - 0
     - +4.2
     - none (no global route)
     - 0
     - 9,955.1
     - Eight placements and routes of the ECO in one session; the last
       routed clean. ``make eco-signoff``: SIGNOFF PASS for the ECO's
       configuration (30 checks, record written); every own check passes
       but the clock shift of the 1.0 sinks, 10.6 ps against 5 ps
   * - 12
     - release 1.1 ECO again, whole ECO sign-off
     - +57.5
     - 0
     - +5.1
     - none (no global route)
     - 0
     - 9,953.9
     - The clock path of the worst 1.0 sinks read stage by stage; new gates
       of ICGx5 east of the leaf buffer, nets with a port held through the
       route. Clock shift 4.95 ps against 5 ps, nets rerouted 1,538.
       ``make eco-signoff``: SIGNOFF PASS (30 checks, record written)
   * - 13
     - release 1.1: whole sign-off of both releases and release run, clean
       clone
     - +57.5
     - 0
     - +5.1
     - none (no global route)
     - 0
     - 9,953.9
     - ``make signoff`` and ``signoff run signoff/mansoura_ae_eco.toml
       --release`` in a clean clone of ``676d575`` (release 1.1): SIGNOFF
       PASS for 1.0 and 1.1 (31 checks each), pending list empty, every own
       check passes; both final DEFs byte-identical to those of run 12's
       checkout
   * - 14
     - release 1.2 baseline: the 1.1 function through the release 1.0
       flow, whole sign-off with the power window on the traffic
     - +74.2
     - 0
     - +7.1
     - 0
     - 0
     - 9,798.6
     - Power 104.77 mW over the traffic window (22.72 standard cells,
       46.06 macros' Liberty figures, 36.00 macro estimates), IR drop 1.73%;
       skew 75.2 ps at SS, macros at both ends. 29 checks passed; faults
       failed on a working-tree change during the run and passed on a clean
       checkout of ``c4dad50``
   * - 15
     - power measures judged at route (trial a) and global route (trials
       b, c)
     - +71.4 (a)
     - 0
     - +4.8 (a, before the final repair)
     - a: 0; c: 11% of the die over, up to 151%
     - a: 0; b: 6 shorts
     - 9,918.2 (a)
     - a: macro clock gates, power 68.97 mW (``--only power``); b: both
       payload stages in strips by their pins, 1,680 more hold cells and 6
       router shorts; c: the second stage alone in a strip, global route
       overflow in the south row. Trial a chosen

   * - 16
     - release 1.2: whole sign-off and every own check in the working
       checkout
     - +80.4
     - 0
     - +6.9
     - 0
     - 0
     - 9,922.5
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``3f7a0e4``: SIGNOFF PASS
       (30 checks), power 68.97 mW against the 94.29 mW goal, IR 1.55%,
       skew 66.0 ps at SS; every own check passes once the renamed-macro
       case patch was made again for the gated wrapper
   * - 17
     - release 1.2: whole sign-off and release run, clean clone
     - +80.4
     - 0
     - +6.9
     - 0
     - 0
     - 9,922.5
     - ``make signoff`` and ``signoff run signoff/mansoura_ae.toml
       --release`` in a clean clone of ``872b6e1``: SIGNOFF PASS (31 checks
       each), pending list empty, every own check passes; final DEF
       byte-identical to run 16's
   * - 18
     - release 1.2's routed database timed at 1,000 ps
     - -30.6
     - -627.3
     - +6.9
     - 0
     - 0
     - 9,922.5
     - ``signoff run --only timing`` at ``042f955``: slack fails on setup
       (111 endpoints, decode through the ALUs), seven timing checks pass;
       path classes and the 20 worst paths in the record
   * - 19
     - the 1.2 flow from synthesis at 1,000 ps, routed and repaired
     - +50.0
     - 0
     - -4.4
     - 0
     - router 0; deck not run
     - 9,985.4
     - ``make synth && make final`` at ``042f955`` in an empty build (183 s),
       then ``--only timing``: setup closes by itself; hold fails in the shift
       mode at FF on four register-port bits; SLVT 12.98%, hold buffers 4.69%
   * - 20a
     - run 19 with a routed shift-mode hold repair, margin 5 ps
     - +48.2
     - 0
     - +3.4
     - 0
     - router 0; deck not run
     - 10,053.2
     - ``--only timing``: 8 of 8 pass, but hold under the 5 ps goal; 889 hold
       cells, mostly before scan-in pins
   * - 20b
     - the same repair at a margin of 8 ps (``34c8966``)
     - +50.5
     - 0
     - +8.0
     - 0
     - router 0; deck not run
     - 10,126.5
     - ``--only slack``: pass, setup and hold goals met; 1,816 hold cells;
       the whole ``make signoff`` at 1,000 ps has not run yet
   * - 21
     - first whole sign-off at 1,000 ps, fresh clone
     - +50.5
     - 0
     - +8.0
     - 0
     - 0
     - 10,127
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``71bf2fd``: SIGNOFF PASS
       (30 checks), every goal met: power 72.74 mW, IR 1.50%, 166.67 Mpps,
       13 cycles; own checks in the record
   * - 22
     - bench only (``registers`` run, nine core periods, seeds 1 to 3)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - exact access-edge checks counted in instrumented copies: 42 at
       every period with the current bench, as many as release 1.2's bench
       at 1,111 ps; release 1.2's bench fails its calibration at the other
       eight periods
   * - 23
     - stage 14 again on run 21's ``13_eco.odb``, repair of missed ends only
     - +49.96
     - 0
     - +7.3
     - 0
     - router 0; deck not run
     - 9,987.6
     - ``--only slack``: 36 of 36 pass; 28 shift-stage hold cells instead
       of 1,816, hold buffers 4.71%; whole workload run 56.52 mW
   * - 24
     - release 1.3 from a clean clone of ``34384d3``
     - +49.96
     - 0
     - +7.3
     - 0
     - 0
     - 9,987.6
     - ``make signoff`` (exit 0, 7,035 s) and ``--release`` (exit 0,
       3,864 s): SIGNOFF PASS, 31 checks each, every own check passes;
       power 72.68 mW, IR 1.50%, 166.67 Mpps, 13 cycles
   * - 25
     - first layout with 59 spare groups, routed
     - +22.1
     - 0
     - +4.1
     - 0
     - router 0; deck not run
     - 10,187.0
     - sign-off stopped early: tie nets named like their cells, so the
       netlist could not be read; hold under the 5 ps goal on the register
       port's write data inputs
   * - 26
     - tie nets renamed, routed repair at 25 ps setup and 8 ps hold margins
     - +40.6
     - 0
     - +4.1
     - 0
     - 0
     - 10,182.6
     - sign-off stopped after routing: 110 spare flops undecided in
       ``equiv``; hold still +4.1 ps, because sign-off took a spare flop's
       clock pin as the ``mgmt_clk`` reference, 4.5 ps earlier than the
       flow's
   * - 27
     - 5 ps more ``mgmt_clk`` hold in the routed repair, spare flops' D
       held in ``equiv``
     - +40.6
     - 0
     - +6.1
     - 0
     - 0
     - 10,183.2
     - SIGNOFF PASS (30 checks), but the clock report fails: all sinks
       82.9 ps at SS, the bundle macros' ICGx4 gates taking 59 to 74 ps
   * - 28
     - macro clock gates ICGx8DC (``2d75ef4``), the release 1.4 layout
     - +68.3
     - 0
     - +6.7
     - 0
     - 0
     - 10,190.1
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS (30 checks),
       every own check passes (58 min); skew 63.2 ps, SLVT 20.74%, hold
       buffers 4.50%, power 73.03 mW, IR 1.30%
   * - 29
     - trial metal-only change on a copy of run 28's layout
     - +68.3
     - 0
     - +6.7
     - 0
     - 0 (router); deck 0
     - 10,190.1
     - 8 spare cells, 19 nets rerouted, 189.1 um of wire; ``frozen`` with
       the base layers kept, ``equiv`` and ``rtl`` against the patched RTL
       pass, and fail against the unpatched one
   * - 30
     - release 1.4 from a clean clone of ``ef5368a``; release 1.3 rebuilt
       from ``34384d3`` in a clone made in an empty directory
     - +68.3
     - 0
     - +6.7
     - 0
     - 0
     - 10,190.1
     - 1.4: ``make signoff`` (exit 0, 3,686 s) and ``--release`` (exit 0,
       1,798 s), SIGNOFF PASS 31 checks each, every own check passes, DEF
       byte-identical to run 28's; 1.3: ``make signoff`` exit 0 (3,674 s),
       DEF byte-identical to run 24's
   * - 31
     - reading of run 30's saved stage databases (no new run)
     - +68.3
     - 0
     - +6.7
     - 0
     - 0
     - 10,190.1
     - SLVT share by stage: the repair on global-route estimates swapped
       6,497 cells to SLVT and added 2,098 (12.98% to 20.74% against 1.3);
       0.19 mW above LVT at TT
   * - 32
     - release 1.5 ECO on a copy of run 30's database; sign-off without the
       function checks; 12 further DRC draws
     - +64.3
     - 0
     - +6.7
     - 0
     - 0 (router); deck 0 in 13 draws
     - 10,190.1
     - 21 spare cells, 44 nets rerouted, 510.2 um of wire, no cell changed;
       frozen, equiv, rtl, timing, LVS pass; 12 mask layers differ; 51 of
       64 windows of the touched nets drawn, 6 with new metal never
   * - 33
     - the ECO configuration's function checks, then the whole configuration
       with ``--record``, on run 32's layout
     - +64.3
     - 0
     - +6.7
     - 0
     - 0
     - 10,190.1
     - SIGNOFF PASS 31 checks (2,429 s); mutants and coverage 100%, no
       survivor; nets_rerouted 44 of 44; power 73.03 mW, IR 1.30/1.04%;
       own checks pass
   * - 34
     - release 1.5 from a clean clone of ``f7a0568``: release 1.4 rebuilt
       from synthesis and the 1.5 ECO on it
     - +64.3
     - 0
     - +6.7
     - 0
     - 0
     - 10,190.1
     - ``make signoff`` exit 0 (7,073 s), SIGNOFF PASS for both
       configurations, every own check passes; ``--release`` of the ECO
       (exit 0, 2,496 s) and of 1.4 (exit 0, 1,991 s) SIGNOFF PASS; 1.4
       DEF byte-identical to run 30's, ECO DEF to run 33's
   * - 35
     - the 1.5 function with the mended core reset (``fe3432a``), laid
       out afresh from synthesis; whole sign-off with ``--record``
     - +45.6
     - 0
     - +7.0
     - 0
     - 0
     - 10,278.6
     - SIGNOFF PASS, 29 checks (4,648 s); 74.67 mW, IR 1.72/1.32%; mutants
       100%, coverage 388 of 390 lines; the reset-write bench fails on the
       old register port in every run
   * - 36
     - release 1.6 from a clean clone: ``make signoff
       SIGNOFF_FLAGS=--release``, first on ``529bac4`` (lock failed, the
       bench had been folded into locked files), then on ``2fc6c16``
     - +45.6
     - 0
     - +7.0
     - 0
     - 0
     - 10,278.6
     - SIGNOFF PASS with the release bars (31 checks); every own check
       passes but ``lib-budgets``: ``pay_out_data[201]`` 14.2 ps before
       the mean clock arrival at SS, so not signed off (a fault of that
       check, mended in run 37); DEF equal to run 35's
   * - 37
     - release 1.6 from a clean clone of ``761298a`` (the budget check of
       the Liberty views mended): ``make signoff SIGNOFF_FLAGS=--release``
       from synthesis
     - +45.6
     - 0
     - +7.0
     - 0
     - 0
     - 10,278.6
     - SIGNOFF PASS with the release bars (31 checks), every own check
       passes (lib-budgets 18 of 18 groups, payload out hold +100.2 ps
       SS, +47.3 ps FF), so release 1.6 is signed off; exit 0 in
       10,155 s; DEF equal to run 35's
