Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each worked concrete cases through it and reported
only faults that a case could show. A second reading of the plan later added
two cases (D1 and D2). The table keeps each finding with its fix and the test
or run that covers it. Bench runs are named as in :doc:`verification`.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six-bundle header A is taken at edge 0 and B's first beat at edge 2.
       B's first read waits for A's last read at edge 6, so B's first output
       beat leaves at edge 19, 17 cycles after its first beat.
     - high
     - The receiver takes a first beat only at or after ``s + max(n-1, 2)``
       of the running list, so no header waits inside the block and every
       six-bundle header leaves in 13 cycles.
     - Bench run ``workload`` (worst latency over every header, goal at 15):
       13 cycles over 600 headers, passes.
   * - R2
     - With one header buffer, two-bundle lists start every three cycles,
       and a list holds its credit for 8 to 13 cycles, so a stream of one
       header per two cycles would need seven credits.
     - medium
     - Lists start at most every three cycles (300 Mpps for one to three
       bundles), and six credits match the six header slots from the realign
       input register to the skid buffer.
     - Bench runs ``short`` (header interval of 3 cycles) and ``stalls`` (no
       loss or reordering under long output stalls): both pass.
   * - R3
     - A slot writes word 20 of a 40-byte header. No output byte can ever
       show it.
     - medium
     - None to the structure. Bytes beyond the header length are scratch that
       later bundles read and write and that never leaves the block.
     - Bench run ``conflicts`` (a value computed into word 20 and copied into
       the header by a later bundle): passes.
   * - R4
     - tready is high at the edge where the synchronized reset first acts, so
       beat 1 of a header is taken and cleared. Its second beat is then taken
       as a first beat, and every later header is out of step.
     - high
     - ``hdr_in_tready``, ``hdr_out_tvalid`` and ``reg_ack`` are low in every
       cycle in which their domain's reset acts. The receiver frames on TLAST,
       and a malformed packet becomes an error header (see D1). The match
       stage and the deparser share ``rst_n``.
     - Bench runs ``core_reset`` (reset at each beat of an input and an output
       header) and ``malformed``: both pass.
   * - R5
     - The host writes words 0 to 4 of bundle row R. A core reset clears the
       staging buffer, and word 5 then commits R with five zero words.
     - medium
     - The staging buffer and the read-data register have no reset. An access
       that the core repeats after its reset is harmless.
     - Bench run ``core_reset`` (reset between staged words and during a
       read-back, then a read-back of the row): passes.
   * - R6
     - The management reset clears address and data while the core still sees
       the request level, so a waiting commit takes its row from a changing
       bus, or a stale access answers the next request.
     - medium
     - The request registers have no reset and stay stable while the request
       level is high. The core copies them on the request's rise, drops a
       pending access when the request falls, and raises done only while it
       sees the request. Minimum reset lengths are derived in
       :doc:`specification`.
     - Bench run ``mgmt_reset`` (reset in each cycle of a transfer, alone and
       with ``rst_n``, and an access in the first cycle after it ends):
       passes.
   * - R7
     - A register with a synchronous reset loads through a clock gate whose
       enable is low during reset, so it never sees an edge. Output TKEEP,
       TLAST and TUSER stay unknown after reset.
     - medium
     - Each gate in front of flops with a reset is enabled by the load
       condition or the reset.
     - Four-state simulation (``make xcheck``, which fails on the reset fault
       kept in ``tests/cases``) and bench run ``core_reset``: both pass.
   * - R8
     - An ICGx1 reaches the 60 ps clock-slew limit at about 12 flop clock
       pins. A 32-bit word under one gate gives 185 ps of transition and puts
       gated leaves about 45 ps deeper than free ones.
     - medium
     - ``mae_clock_gate`` is an ICGx4 in the RTL, and no gate clocks more
       than 32 flops. The gates are not built as leaf drivers: a gate's flops
       spread over 85 um (median), and as leaf drivers 247 of 314 ICGx4 gates
       would pass the 60 ps clock-slew limit at TT. The tree builder puts one
       or two buffer levels behind 269 gates (8,578 of 9,904 gated flops),
       and repair resizes the gates by load (164 are ICGx8DC).
     - Clock report on the final layout (run 10), one line for each gate:
       gated and free flops are six cells below the port, with a mean
       insertion of 230.2 and 229.3 ps at SS; flops 217.6 to 264.9 ps,
       macros 187.0 to 279.8 ps, skew 71.9 ps across flops and macros
       (28.7 ps across flops); sign-off's clock slew passes.
   * - R9
     - The registers of the plan add up to about 9,550 flops, not 8,000, so
       the cells take about 7,600 um2 and the core about 282 by 188 um.
     - low
     - The plan states these figures and the first synthesis fixes them.
     - First synthesis (run 01): 48,769 cells and 11,124 flops at ``N_SLOTS``
       5, core 282.96 by 187.92 um; the floorplan check passes.
   * - D1
     - Packets A, B and C arrive and header A has a gap in its TKEEP. The
       block drops A, but A's payload still crosses on the payload bus, so
       the deparser pairs header B with payload A, and every later packet is
       wrong until a reset.
     - high
     - A malformed packet is never dropped silently. An error header (first
       beat TKEEP all zero, second beat TKEEP all ones) takes its place in
       order, and the deparser drops it with its payload.
     - Bench run ``malformed`` (error headers in order with the others):
       passes.
   * - D2
     - A 40-byte header arrives and bundle 0 copies word 20 to word 0 before
       any bundle has written word 20. The plan does not say what scratch
       holds at the start, so old data from the previous header could leave.
     - medium
     - When the working vector loads, every byte at or beyond the header
       length becomes zero. The reference model and the RTL follow this rule.
     - Bench run ``conflicts`` (a bundle copies scratch and unused header
       bytes into the header before anything writes them): passes.

Release 1.1 findings
--------------------

The plan's section on release 1.1, the wider counters made as an ECO, was
read the same way. Runs are numbered as in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO script wires an upper half's carry from the wrong counter. The
       resynthesized patched RTL is right, so a proof of it against the RTL
       passes while the layout ships the wrong carry.
     - not a fault
     - None needed: sign-off's equiv and rtl checks compare the final
       netlist of the layout, register by register, with the resynthesized
       netlist and with the patched RTL, so the ECO's own netlist is the one
       proved. The plan now says what is compared.
     - Sign-off's equiv and rtl checks of ``signoff/mansoura_ae_eco.toml``
       (run 11).
   * - E2
     - Bit 16 of headers sent first changes after 65,536 headers, the wrap
       after 2^32, so no simulation reaches the upper half and a mutant that
       drops the carry into bit 24 survives.
     - high
     - A register write loads a counter, so every run can preset
       0x0000FFF0 or 0xFFFFFFF0 and check the carry and the wrap. A write and
       an event in one cycle load the written word and drop the event.
     - Bench run ``counters`` on the patched copy, mutants and coverage of the
       patched RTL (``--only lock,design,bench,mutants,coverage`` of the ECO's
       configuration, in CI), and gate-level runs of the ECO's netlist in
       sign-off's gatesim (run 11).
   * - E3
     - The wrap times were computed at the six-bundle rate (437 us, 28.6 s);
       short lists send 300 Mpps, so a 16-bit counter wraps in 218 us and a
       32-bit one in 14.3 s.
     - medium
     - The interface document gives each counter's worst event rate and wrap
       time at 300 M/s sustained, with 14 s as the longest poll period.
     - The ``counters`` run measures the intervals of back-to-back short
       lists, one-beat fragments and length-error lists and fails above the
       table's rates.
   * - E4
     - Sixteen more flops on each 1.0 counter gate would raise its delay and
       slew under a frozen tree, which forbids the only repairs.
     - medium
     - Each upper half has its own new gate, hung on the net that clocks the
       1.0 gate; the 1.0 gates keep their 16 flops. The frozen table excepts
       only the new gates and their sinks, and the clock shift of every 1.0
       sink is bounded.
     - The ECO's clock report (each gate on its own line) and clock shift
       comparison against the 1.0 database, and sign-off's clocks and slack
       checks of the ECO's configuration (runs 11 and 12). Case seen: the
       new gates' clock pins load the 1.0 gates' leaf net, which carries
       only those three gates, so the new gates are ICGx5, the kit's gate
       with the lightest clock pin that synthesis may use (run 12, 4.95 ps
       against the 5 ps bound).

Release 1.2 findings
--------------------

The plan's section on release 1.2, a new implementation of the 1.1 function
for lower power at full traffic, was read the same way before any work on
it (P1 to P3). The macro clock gates that run 15 then chose were described
to a second reviewer, who had only the requirements, the plan and a note
of the change with its figures (G1 to G3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock table gave macro pins 187.0 to 279.8 ps at SS, read as
       92.8 ps of skew against 80; the range joined the earliest early
       arrival to the latest late one, while the skew (71.9 ps) is the
       spread of nominal arrivals. The macros set both ends, so a tree cut
       for power at the flops alone moves them against the macros.
     - medium
     - The clock report gives each group's range of nominal arrivals (the
       midpoint of early and late) beside the latest late arrival, and
       states that skew is the spread of nominal arrivals. A tree change
       must bring the macro branches with it.
     - The clock report of run 14 (macros 209.3 to 284.5 ps nominal, 75.2
       ps of skew at SS) and of run 16; sign-off's clocks and slack checks.
   * - P2
     - The whole-run average hides the traffic; if the idle core drew
       60 mW, the window would draw about 205 mW and the static drop reach
       about 3.9%, and no measure touches the grid.
     - high
     - Sign-off's power window is the traffic; run 14 measures the drop
       there before any measure is chosen, and a grid measure stands ready.
     - Sign-off's ir check with the traffic window: 1.73% at 104.8 mW in run
       14, so the grid stays; run 16.
   * - P3
     - An RTL gating change is proved only against the new RTL; a
       register-by-register comparison with 1.1 fails on a new enable in
       states that reset never reaches.
     - medium
     - Each changed unit is proved sequentially equal to its 1.1 RTL from
       reset; a change whose proof does not decide waits.
     - The sequential proofs of the three SRAM wrappers (verification
       document, "Release 1.2"); the locked bench, mutants and coverage on
       the new RTL.
   * - G1
     - The saving of the macro clock gates lies wholly in the fakeram
       Liberty's clock-pin power (2.42 mW a macro, the same for every
       size and above the whole estimate of a 256x64), on top of which
       sign-off adds the 36 mW of estimates. The standard cells do not
       move.
     - high
     - The run records and the README give the power split into macro
       estimates, the macros' Liberty figures (an estimate of the kit's
       abstract model) and standard cells, and the figure with each macro
       counted once. The goal stays on sign-off's figure, as the plan
       measures it.
     - Runs 15 and 16 and the README's power rows.
   * - G2
     - Nothing tests the gate's enable: tied to 1, the macro is clocked at
       every edge again, and the bench, the proof (which takes the model's
       unknown read data as free) and sign-off's equivalence all pass.
     - medium
     - A check bound into each SRAM wrapper for the project's RTL runs
       requires one macro clock edge in each enabled cycle and none in any
       other.
     - ``tb/mae_sram_clock_checks.sv`` in ``make bench`` and
       ``bench-4state``; it fails on ``sram_gate_always_on`` (``make
       bench-unit-faults``).
   * - G3
     - The 1.1 clock row (macros 187.0 to 279.8 ps, skew 71.9 ps) mixes
       early and late arrivals, so a before-and-after table on it compares
       unlike figures.
     - low
     - The 1.1 database was measured again by the new clock report, and the
       tables use those figures.
     - Runs 14 and 16 (release 1.1: macros 187.6 to 261.6 ps nominal,
       latest 282.7 ps, skew 74.0 ps at SS).

Release 1.3 findings
--------------------

The plan's section on release 1.3, the same function at a 1,000 ps core
clock in the same slot, was reviewed once before any work on it, by one
reviewer who had only the requirements, the plan, the released figures and
the locked limits as they would become (S1 to S4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 1,000 ps the core clock rises at 0.5 + k ns and the 4.0 ns
       management clock at 2.37 + 4m ns, so the host's request, 0.10 ns
       after a management edge, always lands 30 ps before a core edge,
       inside the bench's 50 ps edge margin, and the calibration of the
       counter access edge never settles. The registers run fails the same
       way at 800, 980, 999 and 1,001 ps, and the register-port crossing is
       only ever simulated at one alignment.
     - high
     - The bench's management clock generation or its calibration changes
       so that the bench decides the access edge at any core period, every
       other check kept; the bench is locked again before the release.
     - The ``registers`` run at every core period from 800 to 1,200 ps in
       10 ps steps (``make bench-period-sweep``), all twelve runs at 1,000
       and 1,111 ps, and the bench's damaged copies (run 20's record).
   * - S2
     - Setup at placement and after the clock tree has differed from the
       routed figure by 93 to 120 ps, and the flow's timer from sign-off's
       by 56 ps, against a gap of 31 ps to zero and 51 ps to the repair
       margin.
     - medium
     - Placement and clock-tree figures only rank the options; a run is
       judged on its routed database with sign-off's slack check.
     - Runs 18, 19 and 20, each with sign-off's slack figures on the routed
       database and the path classes on sign-off's parasitics. Run 19
       showed the point again: its class estimates at the clock tree and at
       global route read the forwarding loop 120 to 165 ps below its routed
       figure.
   * - S3
     - With clock gates driving their flops directly, 247 of 314 gates
       exceed the 60 ps clock-pin slew; one level less takes about 3.5 ps of
       OCV from a path, against 45 to 65 ps needed.
     - medium
     - The closure budget counts nothing from the clock structure; a gate
       drives its flops directly only where they are placed together and
       the slew is met at placement.
     - The clock report and sign-off's clocks and slack checks of runs 19
       and 20 (the clock structure is release 1.2's; no gate was made a
       leaf driver, since no class needed it).
   * - S4
     - Under the 1.3 lock, older releases fail their lock check: at
       872b6e1 the committed limits hold 1.111 ns, and at 743e18e and
       676d575 the bench differs from the present lock.
     - medium
     - An older release is signed off again in a clone made in an empty
       directory, where sign-off finds no lock and holds it to the limits
       and bench committed with it.
     - The README's rebuild commands.
   * - S5
     - The bench of resets during counter writes keeps a fixed 4.0 ns
       management clock, so at 1,000 ps every management edge comes 870 ps
       after a core clock rise and its resets and writes cross at one
       alignment only. Found after the review, in run 20.
     - medium
     - The bench takes the main bench's phase-sweeping management clock,
       checks every edge against its prediction, and places each case's
       write or reset edge in a 50 ps phase bin drawn in turn, with its
       access edges still computed exactly.
     - ``make bench-reset-write`` (12 of 12 at 1,000 and 1,111 ps, all 20
       bins hit at 1,000 ps), ``make bench-reset-write-period-sweep`` (123 of
       123 from 800 to 1,200 ps), ``make bench-reset-write-fault`` and
       ``make bench-reset-write-clock-faults`` (verification document,
       "Phase of the management clock").
   * - S6
     - The routed shift-mode hold repair (stage 14) spent 1,816 cells to
       mend six ends, the D pins of the register port's request copies in
       the core, because by default the repair also pads ends that meet its
       margin narrowly, nearly all of them scan-in pins. Found after the
       review, in runs 20 and 21.
     - low
     - The stage repairs only the ends that miss its 8 ps margin, in two
       calls of the routed repair. The D-pin check is kept: it is not
       exercised while ``scan_en`` is 1, but a capture cycle takes the same
       path from one tester clock on both trees.
     - Run 23: 28 cells instead of 1,816, hold buffers 4.71% (6.01%), and
       sign-off's slack check on the routed layout (setup +49.96 ps, hold
       +7.3 ps in both modes, the request copies +10 ps or more in the
       shift mode at FF); the scan shift simulation on the final layout;
       release 1.3's sign-off (run 24) on the same layout.
   * - S7
     - The standalone SDC named one reference pin per clock for every
       corner, so 41 port-group figures lay 1.0 to 1.4 ps from the
       project's constraints against the 1 ps tolerance. Found after the
       review, in run 21.
     - low
     - The standalone SDC lists the reference pin of each clock at each
       corner and takes the one named by ``mansoura_ae_corner``, which the
       reader sets before the file.
     - ``make sdc-compare`` and ``make sdc-compare-case`` (all 114 figures
       0.00 ps apart on run 21's layout and again on release 1.3's, run
       24).

Release 1.4 findings
--------------------

The plan's section on release 1.4, release 1.3's function laid out afresh
with spare cells for metal-only changes, was reviewed once before any work
on it, by one reviewer who had only the requirements, the plan and the
released design's documents and scripts (W1 to W4). The reviewer also
found the group's area understated: one of each planned cell came to
0.96% of the standard-cell area for 50 groups, so the group now holds two
of each logic cell (3.35 um2, floorplan document, "Spare cells").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Spare flops with their clock and D tied give 100 register pins with
       no clock and 100 endpoints with no clocked arrival, which the flow's
       gate after global placement, sign-off's ``constrained`` check and
       the clock report all fail.
     - high
     - Each spare flop is a sink of an ungated leaf of its clock and holds
       its value through its D, its own output through an inverter of the
       group.
     - The flow's gate in ``make ci-flow`` (no unconstrained endpoint),
       sign-off's ``constrained`` and ``slack`` checks and the clock report
       with the spare flops among the sinks (run 28); ``make
       check-spares`` (flop clocks, hold loops).
   * - W2
     - With the groups kept out of the channels, their mouths and the
       port-register strips, cells in the template channel's rows lie
       40.6 um from any allowed site, and cells in the register port's
       north-west strip 48 um.
     - high
     - Groups go on every standard-cell row, the south channels' rows and
       the corner and management strips included. Only the rowless bundle
       channels and the 8 um in front of each channel mouth stay clear.
     - ``make check-spares`` (reach) on the legalized placement in CI and
       on the final layout in ``make signoff`` (worst 17.80 um, run 28),
       and ``make check-spares-case`` with group g30 moved 40 um.
   * - W3
     - Plain spare flops are either swapped by scan insertion into
       unplaced scan flops or, placed after it, break the rule that no
       plain flop remains, and a bit added later would not be scanned.
     - medium
     - The spare flops are SDFH scan flops of the kind scan insertion
       uses, placed after it and stitched by location like every other
       flop.
     - ``make check-floorplan`` (no plain flops, every scan flop on a
       chain, chains of 352 and 353), the scan shift simulation through
       every chain, and ``make check-spares`` (scan chains, scan enable).
   * - W4
     - Most flops near the counters sit behind clock gates, so a bit hung
       on the nearest leaf would load only with an unrelated enable, and
       the ``mgmt_clk`` domain had no spare flop.
     - medium
     - Spare flops hang on ungated leaves of their own clock, the two
       groups in the management strip hold one flop on ``mgmt_clk``, and
       an ECO gives a bit its enable through a hold multiplexer of a spare
       AND-OR cell.
     - ``make check-spares`` (flop clocks, management strip), and the
       trial change of run 29, in which a spare flop takes a D through a
       spare AO22 hold multiplexer.

Release 1.5 findings
--------------------

The plan's section on release 1.5, the intake pause and idle status as a
metal-only ECO of release 1.4, was reviewed once before any work on it, by
one reviewer who had only the requirements, the plan and the released
design's documents, scripts and sign-off reports (Q1 to Q5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The core may take one spurious access from the unknown request
       registers at power-up, which can set ``pause``. In the four-state
       reset check ``pause`` and the ready register's D are then unknown,
       and ``hdr_in_tready`` is unknown until the second core reset; in
       silicon the intake can stay shut after both resets.
     - high
     - The reset order stays free. After both resets the host writes
       0x4006 while it loads the memories, and until then the intake may
       be shut (specification, "Intake pause"). The four-state check
       judges ``hdr_in_tready`` from the second core reset, with its reason
       in the bench.
     - ``make xcheck``, ``xcheck-synth`` and ``xcheck-final`` on the RTL,
       its synthesis and the final netlist, and the power-up case at the
       start of the ``mgmt_reset`` run (also ``+test=power_up``).
   * - Q2
     - A core reset that meets a write of 0x4006 can find it done and
       clear it, or find it not done and repeat it after the reset, so
       ``pause`` can be 1 after the reset, against a rule that the intake
       opens after a core reset.
     - medium
     - The table of requests that meet gives a write of 0x4006 the
       counter writes' outcomes, and software writes 0x4006 again after a
       core reset (interface, "Intake control and status"). From release
       1.6 the reset's first acting edge decides the outcome (row V1).
     - The reset-write bench's 16 core-reset and 10 management-reset cases
       on writes of 0x4006, in ``make bench-reset-write`` and sign-off's
       extra bench.
   * - Q3
     - The four-state reset bench and the reset-write bench also expect
       revision 0x101 and fail on the 1.5 netlist, and the latter would
       fail sign-off's mutant check.
     - low
     - The change covers every bench that reads the register port: the
       main bench, the reset-write bench and the four-state check.
     - Sign-off's bench, extra bench and mutant checks, and the four-state
       check on the final netlist.
   * - Q4
     - Sign-off's DRC draws a fifth of the 10 um windows, and the ECO's
       wires cross about 20 or more of them, so one run is unlikely to
       draw them all.
     - medium
     - Sign-off's DRC is run again with further seeds, each with its own
       output folder, at most 12, and the windows drawn and not drawn are
       recorded. Those never drawn are covered only by the router's check.
     - ``make eco-drc-draws`` at ``f7a0568`` and the DRC-window table of
       the ECO's run record (run 32).
   * - Q5
     - The credit comes back at the edge after the last output beat moves,
       so a read whose access edge is that edge reads ``idle`` 0 while the
       output register is already empty.
     - low
     - ``idle`` is defined by the framing state and the six credits, and
       the specification gives the edge from which it reads 1 (``L+2``);
       software polls it.
     - The ``registers`` run's reads of ``idle`` at access edges ``L-2`` to
       ``L+3`` and ``L+8`` around a header held by output backpressure
       (also ``+test=pause``).

Release 1.6 findings
--------------------

Row V1 is the failing case that started release 1.6. The change that mends
it, a core reset that keeps a done level until the request falls, was then
reviewed by one reviewer who had only the documents and the RTL. The
reviewer simulated the register port alone, as RTL and as a synthesized
netlist in four states, at 1,000 and 1,112 ps with the management clock's
phase swept: a core reset alone against status reads, counter writes,
memory reads, commits and 0x4006 (3,168 runs, first acting edge from 4
edges before the access edge to 14 after, resets of 1, 4 and 20 edges),
both resets together in either order (3,360 runs), a long core reset with a
new request inside it (612 runs) and the request falling within 20 ps of the
edges around the core reset's release (1,056 runs). No read data changed
after done rose, every access got one acknowledge, and the outcomes matched
the documents. The reviewer found V2 and V3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``clk`` at 1,000 ps, no traffic. The host writes 0x12345678 to
       0x4002 and reads it. At the read's access edge ``X`` the core loads
       its read data and raises done. A 4-cycle core reset acts at ``X+1``
       to ``X+4`` and clears done after one cycle, which the management
       side has already sampled. The core leaves reset with the request
       still high, reads the cleared counter again and reloads the read
       data at ``X+8``, 0.1 to 0.9 ns before the management edge that
       loads ``reg_rdata``. The host reads 0 (2 for 0x4006 after a write
       of 1), and in silicon the 32 flops can catch a changing word.
     - high
     - The core's request synchronizer has no reset, and the core reset
       keeps the done level and the done state while the request is high,
       so a finished access is never served again and the read data hold
       (specification, "Resets"). A write that meets a core reset then has
       one outcome, set by the reset's first acting edge.
     - The reset-write bench's 32 read cases and its strict write cases
       (verification, "Resets during counter writes"), and its damaged
       copy with the old register port, on which every run fails.
   * - V2
     - Four-state netlist, everything unknown at the start. ``mgmt_rst_n``
       acts from 12.3 ns, ``rst_n`` acts at 10.5 to 13.5 ns. At the core
       reset's last acting edge the request synchronizer, which has no
       reset, still holds the unknown power-up request, so ``done_held`` is
       unknown and the state flops take DONE or IDLE as ``xx``. Their enable
       loop holds them unknown, and the first access after both resets
       gives unknown macro enables and ``reg_ack``. The netlist before the
       change stays known there.
     - medium
     - None in the RTL. In silicon the state is DONE or IDLE, a DONE falls
       to IDLE once the core sees the cleared request, and no access
       starts, so the order of the resets stays free. The specification
       ("Memories") and the integration notes ("Resets") give the window
       and tell a chip-level four-state simulation to let the core reset
       act until three ``clk`` cycles after the management reset starts.
     - The reviewer's netlist runs. The project's four-state check applies
       a second core reset after the management reset and does not run
       this order (a weakness in the README).
   * - V3
     - A commit whose access edge is the core reset's first acting edge
       writes its row at that edge and again after the reset, while the
       specification said that such an access is dropped.
     - low
     - The specification ("Resets") says that an access at the first
       acting edge takes effect there and again after the reset, which is
       harmless.
     - The reviewer's runs. The reset-write bench's cases at that edge check
       the outcome, not the number of macro writes.

Suspected, not shown
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Fix
     - Covered by
   * - The forwarding loop estimates at about 1,130 ps in RVT and 830 ps in
       LVT.
     - Synthesis maps to LVT first, with SLVT on critical paths within the
       25% share.
     - Sign-off setup slack +72.3 ps at the worst corner (run 10); SLVT share
       8.75% (run 10).
   * - Static IR drop may near 3% where the bundle macros draw 18 mW over
       their row.
     - The M8 and M9 mesh is sized for the bundle row, and the sign-off feed
       points model each bump as the strap points under a 16 um pad on a
       50 um pitch.
     - Sign-off's ir check: 1.82% (run 10), an estimate on the macros'
       stated powers.
   * - A pop longer than the header could wrap the length.
     - The specification clamps it to the header's last whole 2-byte unit.
     - Bench run ``realign``: passes.
   * - Scan shift would write random rows.
     - The SRAM wrappers gate ``ce_in`` and ``we_in`` with ``scan_en``.
     - Scan shift simulation, which watches every macro's enables while
       shifting: passes on the final layout.
   * - The kit's fakeram models OR each write into the old row.
     - The project simulates with its own models of the three macros, named
       in the sign-off configuration.
     - Bench run ``registers`` (rewrite of a row, then read-back): passes.
