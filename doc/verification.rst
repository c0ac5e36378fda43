Mansoura-AE verification
========================

The engine is verified at its top level by one self-checking testbench, written
from the specification and the interface description rather than from the RTL.
A SystemVerilog reference model of the action semantics serves as its
scoreboard. Given the contents of the three memories and an input packet, the
model predicts the output header byte for byte, and the bench compares every
output beat against that prediction, in order.

The same bench runs in Verilator, which the sign-off command uses, and in
the project's four-state simulator (see the tool notes in ``tools/``). A second, short bench checks in four states
that no control output is unknown once the resets have acted.

Testbench structure
-------------------

=================================  ==========================================================
file                               contents
=================================  ==========================================================
``model/mae_model.sv``             package ``mae_model_pkg``: bundle and slot encoders, the
                                   action semantics, push and pop, the error header, and the
                                   register map with its single staging buffer
``tb/mae_tb_pkg.sv``               random number generator, the packet class, and the state
                                   of the unit checks
``tb/mae_unit_checks.sv``          the unit checks, bound into ``mae_execute`` and
                                   ``mae_realign`` (see `Unit checks`_)
``tb/mansoura_ae_tb.sv``           the bench: clocks, source, sink, register host, checks,
                                   and the ten runs
``tb/models/*.v``                  behavioral models of the three fakeram macros
``tb/cells/ICGx4_ASAP7_75t_L.v``   behavioral model of the kit's clock gate, for our own
                                   simulations only (sign-off brings its own)
``tb/mae_sram_clock_checks.sv``    the macro clock-gate check, bound into the three SRAM
                                   wrappers (see `Release 1.2`_)
``tb/mae_reset_write_tb.sv``       the bench of resets during counter writes (see
                                   `Resets during counter writes`_)
``tb/mae_xcheck_tb.sv``            the four-state reset check
=================================  ==========================================================

The bench, the model, the unit checks and the macro models are locked as
they stand: ``signoff lock`` compares them with the locked copies, and new
tests go into benches beside them.

The bench loads every memory row that a run uses through the register port
before traffic starts, and mirrors each acknowledged write in the model. It
reads ``N_SLOTS`` from its register first and builds every bundle for that
value, so the same bench serves any ``N_SLOTS`` from 3 to 6. The list-length
field, realign fields, opcodes, operand sources and immediates are drawn at
random or set by hand, depending on the run.

Random numbers come from the bench's own xorshift generator, seeded with
``+seed=N``. Separate generators drive the core domain, the management domain
and the test sequence.

The macro models replace a row on a write, rather than OR the data into it as
the kit's models do. Read data is valid only in the cycle after a read and is
unknown otherwise, also after a write. An unknown enable, write enable or
address on an enabled macro corrupts the whole array.

Checks in every run
-------------------

Inputs are driven 50 ps after the rising edge and outputs are sampled at the
falling edge, so the bench is free of races in any simulator, also on a
netlist without delays. The following is checked in every cycle in which the
specification defines it:

* Every output beat (TDATA, TKEEP, TLAST, TUSER) equals the model's
  prediction for the next header in arrival order. A beat that moves when no
  header is expected fails.
* An offered output beat stays unchanged until it moves, and
  ``hdr_out_tvalid`` stays high between the two beats of a header.
* ``hdr_in_tready`` and ``hdr_out_tvalid`` are low from the second edge after
  ``rst_n`` falls until the second edge after it rises, and ``reg_ack`` is
  low over the same window of ``mgmt_rst_n``. Outside these windows no
  control output is unknown.
* ``pay_out_data`` and ``pay_out_side`` equal the payload inputs of two edges
  before, in every cycle, through both resets. The payload inputs carry new
  random data every cycle.
* The block never holds more than seven headers (six credits and the
  receiver's buffer).
* The register port follows the four-phase handshake: ``reg_ack`` rises only
  while the request is high, falls only after it falls, and read data stays
  stable while ``reg_ack`` is high. An access to a free memory is acknowledged
  within 16 ``mgmt_clk`` cycles, unless a reset acted within 200 ns of it.
  Bundle accesses during traffic may wait longer, as the specification allows.
* At the end of each run, the headers-sent, malformed-packet and list-length
  counters read back exactly what the bench counted since the last core
  reset. A run also fails if no header left the block.

Each run has a watchdog of 2 ms of simulated time, and every wait in the bench
has its own bound.

Unit checks
-----------

Two invariants of the pipeline cannot be seen at the ports until a header
comes out wrong, so we check them inside the units as well. They were
assertions in the RTL until its freeze, when they were removed because they
fired at the first edges of runs from a random start, before any reset had
acted. They now live in ``tb/mae_unit_checks.sv``, which binds one checker
module into each unit, so the frozen RTL is unchanged.

=================  ================================================================
unit               invariant, checked at every edge at which no core reset acts
=================  ================================================================
``mae_execute``    a load (``load``) that meets a bundle in execute (``dec_valid``)
                   meets the last bundle of its list (``dec_last``)
``mae_realign``    a load (``in_load``) finds the input register empty or moving on
                   (``!valid0 || ready1``)
=================  ================================================================

The bench arms both checks in the cycle after the first edge at which the
core reset acts, three edges after ``rst_n`` falls, because ``rst`` is the
second flop of the reset synchronizer. From then on every state is one that a
reset has cleared, and the checks stay off only in the cycles in which a later
reset acts. A failing check prints ``BENCH FAIL`` through ``$error`` with the
unit's name. These are the two messages, as Verilator prints them on the
fault cases below::

   %Error: mae_tb_pkg.sv:94: Assertion failed in mae_tb_pkg.unit_checks.fail: BENCH FAIL at 10402.849 ns: mae_execute check: a load met a bundle that is not the last of its list
   %Error: mae_tb_pkg.sv:94: Assertion failed in mae_tb_pkg.unit_checks.fail: BENCH FAIL at 12507.083 ns: mae_realign check: a load found the input register still holding a header

Verilator stops at the first failure. The four-state simulator goes on, and
the bench then counts the failures among its errors, so the run ends in
``BENCH FAIL`` in both. Before its verdict each run prints how many loads each
check saw. Where the file is compiled in, the run fails if either checker is
not bound or saw no load, so a renamed unit or signal cannot turn the checks
off unnoticed.

The sign-off command counts a ``bind`` as the bench reaching inside the
design, and its design check fails on it. The file is therefore not among the
bench files of ``design.json``. The simulation rules add it to ``make bench``
and ``make bench-4state``, which run every entry of ``design.json`` on the
RTL with the checks armed, and both are among the project's own checks of
``make signoff``, while CI runs ``make bench``. The sign-off bench,
gate-level and mutant runs build without it and print ``unit checks not
compiled in``. The sign-off configuration plants both fault cases below as
faults, so its faults check sees each unit check fail.

The two fault cases in ``tests/cases/`` each change one line of the
sequencer. ``execute_early_load.patch`` starts a list of four or more bundles
one edge early, so the next header loads while the last bundle but one
executes. ``realign_extra_credit.patch`` leaves reset with seven credits for
six header slots, so the seventh header of an output stall arrives at a full
input register. ``make bench-unit-faults`` applies each to a copy of the RTL,
runs the short or the stalls run on it in both simulators, and passes only if
every run fails with its check's own message. In both simulators the check
fires before any of the bench's other checks.

Runs
----

Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. The
bench configuration runs each with seed 1, and the random and conflicts runs
also with seed 2, twelve entries in all. The design review's findings are
cited by their numbers.

===============  ===============================================================  ==================
run              what it does                                                     covers
===============  ===============================================================  ==================
``workload``     600 back-to-back six-bundle lists of random actions, random      R1, throughput,
                 header lengths and data, the output always ready. Checks that    latency, power
                 each header leaves exactly 13 cycles after its first beat and    activity
                 that first beats come every 6 cycles. Prints ``FIGURE mpps``
                 and ``FIGURE latency_cycles``, and the window of traffic as
                 ``FIGURE traffic_start_ns`` and ``traffic_end_ns``.
``random``       Lists with every length field from 0 to 7, random slots,         action semantics,
                 operands, pushes and pops, random gaps before and between the    backpressure,
                 two input beats, and random output backpressure. Six more        R3
                 lists alternate bundles that write only scratch words with
                 bundles that copy them into the low header words. Over the six
                 lists each slot has each scratch word as its destination at
                 least once, so a result lost in any slot and scratch word
                 shows at the output.
``short``        Back-to-back lists of one to three bundles, then of four, of     R2, issue rules
                 five, then any mix. Checks that each first beat follows the
                 previous one by ``max(n, 3)`` cycles and that no header takes
                 fewer cycles than the pipeline or more than 15.
``stalls``       Output stalls of 150 to 400 cycles with traffic queued behind    R2, credits,
                 them. Checks that exactly six headers wait inside during a       skid buffer
                 stall, and that none is lost, duplicated or reordered. About a
                 third of the headers are 60 to 64 bytes long and run lists
                 whose last bundle pushes 64 bytes, so the headers held in the
                 skid buffer carry data up to byte 127.
``conflicts``    Directed lists: all slots writing one word, a swap, a read of    slot semantics,
                 a word that a lower slot writes, six-bundle forwarding chains,   R3
                 a scratch value built in word 20 and copied into the header
                 later, copies of scratch and unused header bytes before any
                 write (zeroing at load), opcodes 10 to 15, shifts, masked sets
                 and sign extension. Random lists crowded onto four words.
                 Thirteen operand lists, in which each slot XORs one word
                 after another into its own header word, so that every slot
                 reads every vector word as operand A and as operand B. Each
                 also runs on three 64-byte headers.
``realign``      Push and pop at offsets 0, 1, 9 and 31 with sizes 0, 1, 7, 32,   push and pop
                 33 and 63, on headers of 0 to 64 bytes (odd lengths, offsets     clamps
                 beyond the header, pops longer than the header, outputs of 128
                 bytes), realign codes 0 and 3, and a list whose realign fields
                 come from its last bundle only.
``malformed``    One-beat packets, packets of three to five beats, and first      R4, malformed
                 beats whose TKEEP has a hole, starts at bit 1, or has a stray    headers, counters
                 one, mixed with valid headers. Lists with length fields 0 and
                 7, and lists that wrap from row 1,023 to row 0. Reads the three
                 counters twice.
``registers``    Identification and ``N_SLOTS`` registers, reserved and           register map,
                 read-only addresses, reserved bundle words, the shared staging   commits during
                 buffer, read-back of every loaded row, then commits and          traffic, bank
                 read-backs of all three memories while lists run. A header       select
                 accepted around a commit may match either the old or the new
                 row, never a mix. Before the traffic, one row address in each
                 of the four banks of the bundle and action-data memories is
                 written in rising and then in falling bank order and read
                 back, so a write that also lands in another bank is seen.
``core_reset``   ``rst_n`` for 4 cycles right after each beat of an input and     R4, R5, R7
                 an output header (0 to 2 cycles later) and at random times,
                 then a header in the first cycle after the reset ends. Twelve
                 resets that act at a single edge, after each beat of a
                 six-bundle header (0 to 2 cycles later), each followed by a
                 one-beat packet and a header on exact edges (see `Resets
                 that act at one edge`_). A core reset in each clk cycle of a
                 register write and of a read, and between staged words and
                 their commit.
``mgmt_reset``   ``mgmt_rst_n`` for 8 cycles in each of the first 14 cycles of    R6
                 a staged write, a commit and a read, every third one together
                 with ``rst_n``, each followed by an access in the first cycle
                 after the reset ends. Traffic flows meanwhile.
===============  ===============================================================  ==================

Resets that act at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset run ends its traffic phase with twelve resets in which
``rst_n`` is low for one cycle, so that the reset acts at exactly one edge.
Each follows one beat of a header that runs a six-bundle list (its first or
second input beat, or its first or second output beat) by 0 to 2 cycles. If
the pin rises after edge ``r``, the reset acts for the last time at edge
``r + 2``. From the first cycle after that, with the output always ready, the
bench offers a one-beat packet and then a header of the same list, and checks
the edges at which they move:

=====================================  ================================
event                                  edge
=====================================  ================================
the one-beat packet moves              ``r + 4``
its error header's first beat moves    the packet's edge ``+ 7``
the header's first beat moves          the packet's edge ``+ 2``
the header's first output beat moves   its first beat's edge ``+ 13``
=====================================  ================================

The first row follows from the reading of the receiver after a reset (see
`Interpretations`_), the others from the issue rules and the pipeline table of
the specification. A reset that left any of the interrupted list's issue
spacing behind would move one of them later.

The four-state check starts both clocks with every input unknown, holds each
reset for its minimum length, and then checks in every cycle for 300 ns that
``hdr_in_tready``, ``hdr_out_tvalid``, ``hdr_out_tlast``, ``hdr_out_tkeep``
and ``reg_ack`` are known. The data inputs stay unknown throughout. This covers
R7 together with the core-reset run.

The same check holds the chip enable and write enable of all 18 macros known
and low in every cycle from three edges after the management reset has acted,
since no list starts and no register access commits in this run. A probe is
bound into each fakeram model and reports its path, and the check compares
them with a list of the 18 paths, so a missing, doubled or unlisted macro
fails it. Address and data pins are only counted: they are unknown in every
sample, always with the chip enable low, which the specification allows.
Until the management reset has acted, the request registers are unknown from
power-up, and both netlists show the enables unknown in cycles 9 to 18 after
``rst_n`` falls, where the RTL's ``if`` takes the known branch. The
specification explains why such an access is harmless, and the check judges
the enables only after both resets have acted.

The check runs on the RTL (``make xcheck``) and, with the kit's cell models
and ``scan_en`` at 0, on the synthesized netlist (``make xcheck-synth``) and
on the final routed netlist (``make xcheck-final``). All three give 18 of 18
macros and 4,410 enable samples with none unknown or active. ``make
xcheck-fault`` runs the RTL check on three damaged copies, each of which
must fail with its own message: the output TLAST flop without its reset
(``xcheck_missing_reset.patch``), the template write enable taken from the
unreset write flag (``xcheck_template_write_enable.patch``), and the template
macros under another instance name (``xcheck_macro_renamed.patch``).

Synthesis warns that in runs from power-up the netlist gives unknown values
at the action-data macros' inputs where the RTL has a value. We traced the
fan-in of every macro input on both netlists. The only unreset bundle bits
that reach a macro pin are the realign field of the last bundle
(``u_bundle_mem.g_bundle[0].word[4:3]``), through the sequencer's
``template_read``, the register port's busy and go terms and the row
multiplexer, and they reach ``ce_in``, ``we_in`` and ``addr_in`` of all 18
macros. A simulation of both netlists beside the RTL shows the enables
unknown only after a list has read a row that holds unknown data, which the
specification excludes. Giving the bundle words a reset does not remove the
warning, and the RTL was left as it is.

Running the benches
-------------------

The make targets are in the simulation rules under ``tools/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - action
   * - ``make bench``
     - builds the bench in Verilator and runs every run of ``design.json``, printing one line per run
   * - ``make bench-4state``
     - the same runs in the four-state simulator
   * - ``make xcheck``
     - the four-state reset check on the RTL
   * - ``make xcheck-synth``, ``make xcheck-final``
     - the same check on the synthesized and the final routed netlist, with the kit's cell models
   * - ``make xcheck-fault``
     - the reset check on four patched copies of the RTL, each of which must fail with its own message
   * - ``make bench-unit-faults``
     - the unit checks on three patched copies of the RTL, in both simulators, each run failing with its check's message
   * - ``make bench-reset-write``
     - the bench of resets during counter writes, seeds 1 to 3, in both simulators
   * - ``make bench-reset-write-fault``
     - the same bench on a copy whose lower counter gates lose their reset term, where every run must fail

``make bench`` and ``make bench-4state`` build the bench with the unit checks
(see `Unit checks`_), which the sign-off command's bench leaves out.

Results
-------

With ``N_SLOTS`` = 5, all twelve entries pass in both simulators. The
workload run reports 166.67 Mpps at 1,000 ps (one header every 6 cycles;
150.02 Mpps at 1,111 ps in releases up to 1.2) and a worst latency of 13
cycles, against the limits' 166.6 Mpps (148.8 Mpps up to release 1.2) and
15 cycles. All runs
together take about 2 s in Verilator and 5 s in the four-state simulator, plus about 100 s to
build the Verilator model. Copies of the RTL with ``N_SLOTS`` set to 3, 4 and
6 also pass all twelve entries in Verilator.

The sign-off command's function checks give the figures below, each from
``signoff run signoff/mansoura_ae.toml --only CHECK -j 4`` on the current RTL
and bench. The mutant check was also run with ``--seed 2`` and ``--seed 3``,
which draw other mutants, as a review of the bench.

====================  ===========================================  ==============  =========
check                 result                                       bar             wall time
====================  ===========================================  ==============  =========
bench                 12 of 12 runs, 3.9 s of simulation           every run,      0.8 min
                                                                   40 s in all
mutants               30 of 30 over all modules, 20 of 20 in       26 of 30,       1.8 min
                      control logic                                14 of 20
mutants, seed 2       30 of 30, 20 of 20                           same            2.1 min
mutants, seed 3       30 of 30, 20 of 20                           same            1.8 min
coverage              lines 371 of 371, branches 220 of 220        90% each        0.9 min
gatesim               24 of 24, the twelve runs on two netlists,   every run       5.3 min
                      each from three random starts and all ones
====================  ===========================================  ==============  =========

In CI the mutant check takes about 2 minutes of the budget of 20, and the
coverage check about 1.

Mutants
~~~~~~~

The first draw, on the bench as it stood before the tests below and the RTL
with ``N_SLOTS`` = 4, caught 27 of 30 over all modules and 20 of 20 in control
logic. The two review draws found two more weaknesses. Each survivor got a
test, listed here with the run that now fails on it:

==================================================  ==================================  ====================  ============
mutant                                              why the bench missed it             test added            caught by
==================================================  ==================================  ====================  ============
``mae_hdr_out``: the clock gate of skid entry 0,    no header held in the skid buffer   128-byte outputs in   stalls,
bits 992 to 1023, always enabled while entry 0 is   was longer than 124 bytes, so the   ``stalls``            random
the next to be written. A header waiting there      overwritten bytes were zero in
takes bytes 124 to 127 of a later one.              both headers
``mae_bundle_mem``: bank 0, slice 0 also enabled    every bundle row the bench used     bank test in          registers
for rows of bank 2, so a write to bank 2 also       was in bank 0 or 3                  ``registers``
writes bank 0.
``mae_execute``: bit 24 of slot 0's result lost     a scratch word leaves only by a     scratch lists in      random
in scratch word 25.                                 later copy, and no list copied      ``random``
                                                    word 25 after slot 0 wrote it
``mae_alu_slot``: bit 22 of word 13 stuck at 1 in   random lists seldom give one slot   operand lists in      conflicts
slot 2's operand B (seed 2).                        one word as operand B               ``conflicts``
``mae_realign``: unit 2 of the merge takes the      the realign run had no push of one  offset sweep in       realign
tail together with the template (seed 3).           or two units at offset 1 or 2       ``realign``
==================================================  ==================================  ====================  ============

Because the draw moved when ``N_SLOTS`` became 5, the first and the third are
no longer drawn. We planted them, and the last two, by hand in a copy of the
RTL. The runs named above fail on each of the four at ``N_SLOTS`` = 5, and
on the skid and scratch mutants also at 4, where the bench as it stood before
passes on both. The bank mutant is still drawn and caught.

The seed 3 draw also left the lost reset of ``issue_count`` in
``mae_sequencer``. The counter counts down at every edge, and its largest
reload is 4, from the head bundle of a six-bundle list. We first argued that a
power-up value of 5 to 7 would leave it at 1 or 2 after the first reset. That
missed the two synchronizer edges. From a start with ``rst_n`` low, a reset of
the minimum length ends six edges later whatever the synchronizer holds, so
even a 7 is down to 1, and a 1 runs out before the receiver's register can
open. A copy of the RTL with the mutant, its counter set to 7 at time 0
through the simulator, passed the core reset run as it then stood, with the
counter at 0 before ``hdr_in_tready`` rose. Any reset of four or more acting
edges leaves the mutant's counter at 1 or less, so no test within the minimum
length can catch it. The mutant check could not use a preset counter in any
case, because it simulates a flattened netlist with generated names from all
ones, and that start reloads the counter with 2 at the first edge.

A reset that acts at a single edge does show it. Right after a six-bundle list
starts, the mutant's counter still holds 2 to 4 when such a reset ends, so the
receiver takes the next first beat up to two edges late or holds a one-beat
packet for one edge. The core reset run now has twelve of these resets (see
`Resets that act at one edge`_), and they catch the mutant in the seed 3 draw.

Mutants that the command set aside by its rule (a macro's enable in scan mode,
one address bit inverted at every access) or proved equivalent (unit 63 of the
merge, which no push or pop can put in the template window) are not counted.

Coverage
~~~~~~~~

The coverage check counts 371 lines and 220 branches in the RTL, and the
bench reaches all of them. Before the bank test was added it missed the bank
select of the bundle memory for banks 1 and 2, because every list and every
read-back used rows in banks 0 and 3. The bank test of the registers run
covers both, and no exclusion is needed.

Gate-level runs
~~~~~~~~~~~~~~~

The gate-level check runs every entry on the synthesized netlist and on the
netlist of the final routed layout (``build/flow/mansoura_ae.def``, with its
scan chains stitched), which the sign-off configuration names. Both pass from
three random starts and from all ones, with ``scan_en`` held at 0 (24 of 24 in
the sign-off run 10).

Such starts fill every flop and macro with unknown values, so the bench judges
no output before the resets have acted and loads every memory row that a list
can reach, including the row after each list that the sequencer reads ahead.
The core and management reset runs hold the resets at exactly their minimum
lengths from time 0 (4 ``clk`` and 8 ``mgmt_clk`` cycles), so the gate-level
runs show that those lengths clear every start state. The other runs keep 6 and
10 cycles.

Counts that differ between the two simulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry passes in both simulators, but most of them end on another
cycle count, and two also on another header count. The figures come from
the closing line of each run (``N headers out, N cycles, N core resets``).
No ``FIGURE`` line differs. We ran ``make bench`` and ``make bench-4state``
on the bench and RTL of release 1.3, and again with ``SIM_PERIOD=1.111``
for the older core period:

==============  ================  ==========================  ==========================
run             simulator         1,000 ps                    1,111 ps
==============  ================  ==========================  ==========================
``registers``   Verilator         3,792 headers, 50,485       1,695 headers, 41,823
                                  cycles                      cycles
``registers``   four-state        3,736 headers, 50,341       2,010 headers, 42,815
                                  cycles                      cycles
``core_reset``  Verilator         374 headers, 30,948 cycles  374 headers, 29,459 cycles
``core_reset``  four-state        377 headers, 30,948 cycles  372 headers, 29,542 cycles
==============  ================  ==========================  ==========================

The workload and management reset runs print the same lines at both
periods. The ``registers`` counts of the run 20 record (3,027 and 2,472 at
1,111 ps) were not reproduced with these sources.

The simulators' own seeds play no part. The bench draws only from its
xorshift generators. The four-state run of ``registers`` with the
simulator's seed 2 instead of 1 again gives 3,736 headers, and a Verilator
run with random initial values (``+verilator+rand+reset+2``) again gives
3,792. A scratch test shows that both simulators draw the same words from
the same seed. We found two causes with scratch copies of the bench that
print every register request and every header sent.

The main cause is the order in which a call's arguments are evaluated.
Verilator evaluates them from the last to the first, and the four-state
simulator from the first to the last. Concatenations go from left to right
in both. SystemVerilog does not define this order, so neither simulator is
wrong. Many calls of the bench draw in more than one argument, for example
``slot_field`` in ``random_slot``, ``control_field`` in
``random_control``, the second beat in ``make_header`` and the length, list
and action row in ``random_header``. The same numbers then land in other
fields. In the ``registers`` run the first 119 register requests are the
same in both simulators, because no call before them draws in more than
one argument. The 120th, a write of word 0 of bundle row 16, carries
another word after the same 229 draws of the test generator, and from there
the lists, the headers and the traffic timing part.

The second cause is a fault of Verilator 5.046. It drops the test of the
class handle ``src_cur`` from two conditions of the bench:

==========================================  ==================================================
condition                                   effect in Verilator
==========================================  ==================================================
the loop of ``drain``, which waits while    ``drain`` returns 8 to 10 cycles early when the
``src_cur != null``                         source holds the only header left. This happens
                                            6 times in ``registers`` (the single event of each
                                            carry sequence). The 100-cycle wait that follows
                                            covers it, so the checks are the same, but later
                                            requests move.
the arming of a core reset after the        The reset is armed at the first beat that moves,
second input beat, which requires           so all 8 such resets of ``core_reset`` (5 of
``src_cur == null``                         4 cycles and 3 single-edge ones) act after the
                                            first beat, at both periods.
==========================================  ==================================================

The generated C++ shows the term missing in all 81 inlined copies of
``drain``. With Verilator's bit-operation tree optimization turned off
(``-fno-const-bit-op-tree``) both terms are kept. A scratch copy of the
bench in which every call that draws in several arguments takes its draws
in separate statements, built in Verilator with that option, gives the
same output as the four-state simulator in all twelve runs at 1,000 and
1,111 ps (3,736 and 2,010 headers in ``registers``). The only other
difference we saw is harmless. Where a register request lands exactly
50 ps after a ``clk`` rise, the two simulators order it and the source's
drive of that time step differently, which changed one line of our own
print-out and nothing that the bench reports.

For coverage this means the following:

* The argument order is an expected difference. Each simulator runs a
  valid workload of its own that the model checks in full, so the two
  together run two workloads per seed. A seed that fails in one simulator
  does not replay the same workload in the other, and any figure that
  depends on the draws (header and cycle counts, the ``EVENTS`` lines)
  belongs to one simulator. The sign-off command runs the bench in
  Verilator and so sees Verilator's workload.
* The dropped terms change what Verilator checks. In ``make bench`` and in
  CI no core reset acts right after the last input beat of a header,
  although the core reset run is written to place one. Only
  ``make bench-4state`` covers that case, and line and branch coverage
  cannot show its absence. Sign-off's own Verilator builds miss the case
  too (below).

The bench is left as it is. Since release 1.4 the project's Verilator
builds (``make bench`` and the benches built the same way) turn the
optimization off, which keeps both terms in the generated code. The twelve
runs pass with it at 1,000 ps, and ``core_reset`` then ends on 370 headers
(374 without it, 377 in the four-state simulator, the rest of the gap
being the argument order). We did not instrument that build to watch the
resets after the last beat themselves.

Sign-off builds the bench with Verilator itself, and its builds keep the
fault. We read what run 30's sign-off left in its bench check's folder: the
command line of the build, the generated C++ and the log of each run. The
command line has no ``-fno-const-bit-op-tree``, and neither have those of
its coverage, mutant, netlist and activity builds. In the generated C++ all
79 inlined copies of ``drain`` test ``src_q``, ``exp_q`` and ``out_beat``
but not ``src_cur``, and the second term of the arming condition is
``arm_event == 1`` alone. The project's own build (``make bench``) in run
30 keeps the term in all 81 copies of ``drain`` and in the arming
condition. The closing lines of the runs differ the same way:

==============  ========================  ===========================
run             sign-off's bench check    project's Verilator build
==============  ========================  ===========================
``core_reset``  374 headers, 30,948       370 headers, 30,948 cycles
                cycles
``registers``   3,792 headers, 50,485     3,793 headers, 50,485 cycles
                cycles
==============  ========================  ===========================

Sign-off's release run and its netlist, coverage and mutant runs of
``core_reset`` also end on 374 headers. Its bench check passed in run 30
(SIGNOFF PASS), so it passes without the two tests, and we list this as a
weakness rather than a fault of the tool. Only the project's own Verilator
build, which keeps the term, and ``make bench-4state`` can arm a core reset
right after the last input beat.

Interpretations
---------------

Where the specification leaves room, the bench takes the reading below.

* After a core reset, the first packet from the match stage is a new header
  and is processed normally. The receiver does not drop beats up to the next
  TLAST after a reset, because the match stage shares ``rst_n`` and starts
  with a first beat.
* During the acting window of a core reset the source keeps TVALID high with
  random beats, to show that none is taken. In the two cycles between the
  pin falling and the reset acting, it holds TVALID low.
* Writes to bundle words 6 and 7 neither stage nor commit anything.
* An error header takes at least the timing of a one-bundle list from the
  packet's last beat. Its exact latency is not checked.
* With the output always ready, a list of ``n`` bundles is taken to leave no
  earlier than ``n + 6`` cycles after its last input beat, and six-bundle
  lists exactly 13 cycles after their first beat.
* The specification derives the core reset's minimum length from one edge in
  which the reset acts, and every flop with a reset is reset from the
  synchronizer's output. We therefore take a reset that acts at a single edge
  (``rst_n`` low for one cycle) to leave the core exactly as a longer one
  does. Such resets appear only in the core reset run.
* After a core reset no list runs and all six credits are free, so nothing
  holds ``hdr_in_tready`` low once the reset stops acting. Because it is a
  register, it rises at the first edge after the last edge at which the reset
  acts, and a first beat offered from the first cycle after the reset ends
  moves at the second. Nothing stalls a list that has started, so with the
  output always ready an error header leaves exactly ``1 + 6`` cycles after
  the packet's last beat.

Status counters
---------------

The model returns the revision word at 0x4005, and the bench keeps 32-bit
expected counters, which a write loads. The sign-off command allows twelve
runs, so the counter tests run at the end of ``registers`` (``+test=counters``
runs them alone):

* Access edge. The interface document fixes the clk edge of a status access
  only from the core's synchronizer on. The bench calibrates the rest by
  reads during steady streams of events. The request level rises at the
  first ``mgmt_clk`` edge after ``reg_req``, and a read leaves out the event
  of a port transfer at that edge's first clk edge plus 2 (headers sent and
  list-length errors) or plus 3 (malformed packets). Reads whose access edge
  is clear of a clk edge by 50 ps are checked exactly, the others between
  the counts before the request and at ``reg_ack``.
* Management clock. From release 1.3 on, each ``mgmt_clk`` period is
  4.0 ns plus or minus 20 ps, in ramps of 200 periods up and 200 down, so
  that its phase against ``clk`` sweeps the whole core period at any core
  period and the crossing is simulated at every alignment; the bench
  predicts every edge and fails on an edge or a period (over 1% from
  4.0 ns) that it did not predict. With a fixed 4.0 ns clock the access
  edge never settled at 1,000 ps and 13 other periods between 800 and
  1,200 ps (design review S1). Where two candidate edges lie a whole
  number of core cycles apart, the calibration takes them as one only if
  each fits every read and they agree wherever both are clear.
  ``make bench-period-sweep`` runs ``registers`` at every core period from
  800 to 1,200 ps in 10 ps steps (run 20: 41 of 41 pass).
* Each counter gets a write with one of its events one edge before, on and
  one edge after the write's edge, which tells a dropped event from one
  counted on top of the written word and from a lost write.
* Presets of 0x0000FFF0 and 0xFFFFFFF0, reads placed exactly on the carry
  into bit 16 and on the wrap, 24 exact reads while counting, the revision
  word, writes to 0x4005 to 0x4007 that change nothing, and each reset alone
  in mid-count with the counters preset high, followed by a read and a write
  in the first cycle after the reset.
* Event rates. The run measures back-to-back short lists, one-beat
  fragments, two-beat malformed packets with fragments, length-0 lists and
  the release after a 300-cycle stall, and fails on events closer than the
  interface document allows or a burst above it. Measured: 298.9 to
  301.3 M/s sustained, 2-cycle intervals for headers sent and malformed
  packets only, bursts of at most three events above one in three cycles.

These tests came with release 1.1 and were written from the specification
change by someone other than the author of the RTL change. All twelve runs
pass in both simulators (workload 150.02 Mpps, 13 cycles), sign-off's
function checks catch 30 of 30 and 20 of 20 mutants for the default seed
and seeds 2 and 3, and coverage is 380 of 380 lines and 225 of 225
branches. The counter tests fail, each with its own message, on five
damaged copies of the RTL: carry into bit 16 dropped, an event counted on
top of a write, an event winning over a write, a wrong revision word, and
the upper halves kept through a core reset (release 1.1, runs 11 to 13).

Resets during counter writes
----------------------------

``tb/mae_reset_write_tb.sv`` is a bench of its own beside the locked one,
written from the interface document. It writes each counter and 0x4006 and
lets a core reset act from 3 cycles before the core's access cycle to 12
after it, at the reset's minimum length, and a management reset from the
``mgmt_clk`` edge before the request edge to 3 edges after it, with events
flowing. It then reads the counters and 0x4006 back, counts ``reg_ack``
pulses, requires ``reg_ack`` low and known while the management reset acts,
and checks that the counters count on from what they hold. The sign-off
configuration lists it as an extra bench for mutants and coverage. ``make
bench-reset-write`` runs seeds 1 to 3 in both simulators, at the core period
of ``design.json`` and at 1,111 ps.

The core reset's first acting edge decides every outcome, as the interface
document gives it. A reset that acts at the access edge or earlier must
leave the written word in the counter (or ``pause`` at the written bit),
and one whose first acting edge comes later must leave the counter at 0 (or
``pause`` at 0), whatever the phase of ``mgmt_clk``.

Each run also reads through a core reset in 32 cases. Sixteen read 0x4002
after a write of a random word with bit 17 set, and sixteen read 0x4006
after a write of 1. Each applies a core reset of exactly 4 cycles whose
first acting edge falls from 3 edges before the read's access edge ``X`` to
12 edges after it. From ``X+1`` on the done level has risen before the
reset acts, so the host must read the word loaded at ``X`` (the written
word, or 3 for 0x4006). With the first acting edge at ``X`` or earlier the
core does the read after the reset, and the host must read 0, or 2 for
0x4006. Every case requires exactly one ``reg_ack`` pulse and a known
``reg_rdata``, and after the read 0x4006 must read 2, the intake must take
packets and the counters must count on from 0. A run makes 1,057 checks.

Every run fails on two damaged copies of the RTL. In
``tests/cases/reset_write_lower_gate.patch`` the lower counter gates lose
their reset term, for example "core reset acting from 3 cycles before the
access cycle, write 7ab60ebf to 4002: counter 4003 read 00007034, expected
00000000". ``tests/cases/reset_write_done_cleared.patch`` is the register
port of releases 1.0 to 1.5, whose core reset cleared the request
synchronizer and the done level. After a short reset that core served a
finished access again, so the first failures at 1,000 ps, seed 1, are
"core reset acting from 1 cycle after the access cycle, write 47372580 to
4004: counter 4004 read 47372580, expected 00000000 (the other outcome)"
and "..., read of 4002 after a write of 8a7f51db: the host read 00000000,
expected 8a7f51db (the other outcome)", and 0x4006 reads 2 where 3 is
expected. At 1,000 ps the read cases failed at ``X+1`` in every run, and at
1,111 ps also at ``X+2`` and ``X+3``. The write cases failed from ``X+1`` to
``X+3`` at 1,000 ps and to ``X+5`` at 1,111 ps. The bench as it stood
before these cases passed all 12 runs on that copy. ``make
bench-reset-write-handshake-fault`` and a ``[[fault]]`` of the sign-off
configuration require the failure.

The four-state reset check also judges the counters. The core may take one
access from the unknown request registers before the management reset
acts, and that may be a write that loads a counter (interface document,
"Status counters"), so the check applies a second core reset once the
management reset has acted and judges the counters after it, by reads of
0x4002 to 0x4005 through the register port that must give 0, 0, 0 and
0x101, all bits known, on the RTL and on both netlists. It fails, as it
must, on a copy whose upper halves lose their reset.

Release 1.1 judged the netlists at the 96 counter flops instead, because
status reads through the port, tried on the netlists without the second
core reset, left ``reg_ack`` unknown. The cause is the simulator's
four-state arithmetic, not the design: the port's two state flops
(``u_reg_port.state[0]`` and ``state[1]``) go unknown when the core, out of
reset before the management reset, samples the unknown request level, and
each flop's enable-feedback multiplexer (AO32 cells ``_081419_`` and
``_076357_`` of the synthesized netlist, fed by the enable OR4 ``_076355_``
and its inverter ``_076356_``) computes ``x & ~x``, which stays unknown.
With the request level low the next state is 0 for every value of the
state, which the 56-cell cone of both D pins, cut from the netlist, shows
for all 16,384 values of its 14 unknown leaves in two states; five two-state
runs of the whole netlist from random starts all give a known ``reg_ack``
at the same times and the right reads. The second core reset clears the
state, and the port reads then pass on both netlists.

Phase of the management clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to run 21 this bench ran ``mgmt_clk`` at a fixed 4.0 ns. At a
1,000 ps core period every management edge then came 870 ps after a
``clk`` rise (2.37 + 4m ns against 0.5 + k ns), so the register port's
crossings were simulated at one alignment only. The bench now makes
``mgmt_clk`` from the main bench's sequence: each period is 4.0 ns plus or
minus 20 ps, in ramps of 200 long and 200 short periods, and the edges sweep
the whole core period at any core period. It predicts every edge from the
same sequence and fails if an edge is not where predicted or a period is
more than 1% from 4.0 ns.

The phase of a management edge is the time since the last ``clk`` rise,
counted in 50 ps bins. The last bin takes the rest of the period, so there
are 20 bins at 1,000 ps and 22 at 1,111 ps. Each case places one of its
edges in a bin drawn from a shuffled deck, and every bin is drawn once
before any is drawn again:

* A core reset case places its write edge, the ``mgmt_clk`` edge at which
  the request level rises. Its reset edge is the first ``mgmt_clk`` edge
  after the core reset starts to act. The core reset pin is still driven
  50 ps after a ``clk`` rise, because the core's synchronizer samples it like
  data and only the management side's phase against it can matter.
* A management reset case places its reset edge, the ``mgmt_clk`` edge from
  which the reset acts.

A case waits at most two whole ramps (800 ``mgmt_clk`` cycles) for its
edge and fails if none comes. At the end of a run the bench prints how many
write and reset edges fell in each bin, and a ``FIGURE`` line with the
number of bins hit.

Two details changed with the moving clock. Request edges need only be
20 ps clear of a ``clk`` edge instead of 100 ps, so that the first and last
bins can be reached. Any gap orders the two edges in a zero-delay
simulation. Finally, the phase of each edge is taken 1 ps after the edge, so
that a ``clk`` rise at the same instant is counted alike in both simulators.

The results:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target and runs
     - Result
   * - ``make bench-reset-write``: seeds 1 to 3 in both simulators at
       1,000 and 1,111 ps
     - 12 of 12 pass, and both simulators print the same case lines. Every
       run hits all 20 bins with its write and its reset edges at 1,000 ps,
       and all 22 at 1,111 ps. A run simulates 58 to 63 us in 0.4 to 1.6 s.
   * - ``make bench-reset-write-period-sweep``: seeds 1 to 3 in Verilator
       at every core period from 800 to 1,200 ps in 10 ps steps
     - 123 of 123 pass. The write and the reset edges of every run hit
       every bin. The target fails if a
       run's write edges miss a bin, if a run at the core period of
       ``design.json`` misses a bin with either kind of edge, or if the
       seeds together miss a reset bin.
   * - ``make bench-reset-write-fault``: the lower counter gates without
       their reset term, at both periods in both simulators
     - 12 of 12 runs fail (messages above).
   * - ``make bench-reset-write-handshake-fault``: the register port of
       releases 1.0 to 1.5, at both periods in both simulators
     - 12 of 12 runs fail, with 16 to 23 failures each (messages above).
   * - ``make bench-reset-write-clock-faults``: seeds 1 to 3 in Verilator
       at 1,000 ps on two damaged copies of the bench
     - 6 of 6 runs fail. With the fixed 4.0 ns clock
       (``tests/cases/reset_write_fixed_mgmt_clock.patch``) the first case
       finds no edge in its bin within 800 cycles, and the bin check reports
       the write edges in 0 of 20 bins. With every period 60 ps longer than
       predicted (``tests/cases/reset_write_mgmt_clock_stretched.patch``)
       the bench reports edge 1 at 6,450 ps instead of 6,390 ps and a
       period of 4,080 ps.

Bins hit at 1,000 ps, seed 1 (``make bench-reset-write``), counted from the
``clk`` rise:

===========  ==========================================================
edges        cases in each 50 ps bin, from 0 to 950 ps
===========  ==========================================================
write        3 3 3 2 3 4 3 2 4 2 3 4 2 4 2 5 4 3 3 4
reset        4 3 2 2 2 6 2 4 2 3 1 4 1 5 2 4 3 7 3 3
===========  ==========================================================

Weaknesses that remain:

* A run has 15 management reset cases, fewer than the bins at 800 ps and
  above. In the last sweep every run hit every reset bin, but away from
  1,000 ps nothing in a single run forces it, and only the target's check
  of the seeds together does.
* Only the placed edge of a case is aimed at a bin. The write edges of the
  management reset cases and the reset edges of the core reset cases fall
  where the sequence puts them.
* Edges within 20 ps of a ``clk`` edge are never used as request edges,
  and a zero-delay simulation says nothing of metastability there (see
  `Not covered`_).
* The sweep runs Verilator only. The four-state simulator runs the bench at
  1,000 and 1,111 ps alone.
* Sign-off's mutant and coverage checks, which use this bench, were not run
  again with the changed bench.

Release 1.2
-----------

Each SRAM wrapper gates its macro's clock by the macro's chip enable
(:doc:`specification`, "Memories"). Since an edge without an enable only
turns the model's read data unknown, and nothing reads it then, the locked
bench cannot see the gate; a gate tied on passes it. A check bound into the
three wrappers for the project's RTL runs (``tb/mae_sram_clock_checks.sv``,
with the unit checks) therefore requires one macro clock edge in each cycle
in which ``ce`` is high at the clock edge and none in any other, outside
scan shift. It fails on ``tests/cases/sram_gate_always_on.patch`` ("a macro
clock edge without its enable").

Each changed unit, the three SRAM wrappers, is proved sequentially equal to
its release 1.1 form from power-up (``make sequential-equivalence``). Sign-off's
equivalence compares the netlist with the new RTL only, and a register by
register comparison with 1.1 would fail on the new gate in states that
power-up never reaches, so the proof runs both wrappers side by side in one
miter with the same inputs, ``scan_en`` free. The macros are proof copies
of the bench's models (``tests/equivalence/fakeram_models.v``): the bench's
models test their inputs with ``===`` and assign unknowns, which the proof
tools do not read as intended, and the copies are proved to do what they
do for inputs of 0 and 1 (see `Macro model copies`_). Every unknown of the
models is a free value, and release 1.1's read data is compared only where
its model holds a value, so an unknown of 1.1 may be anything. The clock gate is the bench's cell model, kept as a latch
on one time base with ``clk``. The proof then proves each read-data bit's
sequential cone equal. The team's equivalence checker gave no answer on the
256x64 wrapper in 900 s with the unknowns made free, so the open tools
stand in (``tools/README.rst``). All three wrappers are equal: 64 of 64,
128 of 128 and 256 of 256 bits in 45, 103 and 219 s at four jobs. The
proof finds a wrapper whose gate takes its enable from ``we``
(``tests/cases/sram_gate_enable_wrong.patch``) not equal, as it must
(``make sequential-equivalence-case``). Only the gate's zero-delay model is
proved; its timing is sign-off's.

The gated macro keeps its read data after an idle edge, where the model of
an ungated one turns it unknown. A register that wrongly sampled read data
two cycles after a read would therefore see old data in release 1.2 instead
of unknowns in four-state runs; the bench's comparison of every output
with the model still catches any such use that changes an output.

Macro model copies
~~~~~~~~~~~~~~~~~~

Each proof copy is proved equal to the locked bench model of its size
(``make macro-model-equivalence``, script
``tests/equivalence/prove_models.sh``). A two-state proof cannot take the
bench model as it is, so we read it in four states. Yosys's own Verilog
reader turns its row array into registers, its one clock becomes the
global clock, and the ``xprop`` pass splits every port and register into a
value and an unknown mask. The pass stops the run if a cell cannot be
encoded, and the script then requires that no ``x`` constant is left and
that exactly 514 registers remain (256 rows and ``rd_out``, value and mask
each). The input masks are tied to 0, so the inputs are two-state. The bench
model starts as in simulation, with every row and ``rd_out`` unknown, and
the copy starts from its declarations, with no row written.

For every input sequence and at every cycle, the miter requires for each
bit ``i``:

==========================================  ==================================
bench model's ``rd_out[i]``                 proof copy
==========================================  ==================================
unknown                                     ``read_known`` is 0 and
                                            ``rd_out[i]`` is its own
                                            ``unknown_data[i]``
0 or 1                                      ``read_known`` is 1 and
                                            ``rd_out[i]`` has the same value
==========================================  ==================================

The encoding marks a bit known only when it has the same value for every
value of every unknown, the rows' start contents included. So where the
copy holds a value, the bench model gives that value from any start
contents, and where it does not, the bench model gives ``x`` and the copy a
value that the wrapper proofs leave free at every step, which covers every
value the ``x`` could take. Because release 1.1's read data is compared
only where ``read_known`` is 1, the ``read_known`` half of the table also
means that the wrapper proofs compare at exactly the edges where the bench
would see known read data, never at fewer. Every branch condition of the bench model
depends on its inputs alone, and these are two-state here, so the encoding
gives the same result as four-state simulation, although it would be more
cautious than the simulator under an unknown condition. For example, a read
of a row that was never written gives ``x`` in the bench and ``read_known``
0 in the copy, and a read of a written row gives its data in both until the
next edge.

Each read data bit's cone is proved separately, as in the wrapper proofs,
with three jobs and a budget of 600 s per bit. The results of one run of
``make macro-model-equivalence`` are:

=================  ============  =========  ======================  =================
model              bits proved   wall time  of which miter build    miter build peak
=================  ============  =========  ======================  =================
fakeram_256x64     64 of 64      88 s       49 s                    3.1 GB
fakeram_256x128    128 of 128    220 s      110 s                   6.0 GB
fakeram7_256x256   256 of 256    471 s      233 s                   11.7 GB
=================  ============  =========  ======================  =================

The miter build peak is from Yosys's log. Each bit was proved by induction
in under 1 s, and the rest of the wall time goes mostly into reading the
miter once per bit.

``make macro-model-equivalence-case`` applies
``tests/cases/fakeram_copy_bit_dropped.patch``, which makes the 256x128
copy store bit 127 of every write as 0, and passes only if ``rd_out[127]``
is found not equal and the other 127 bits are proved. It passed in 210 s,
with a counterexample in frame 2. In a scratch run that was not kept as a
case, a 256x64 copy that held ``read_known`` over an idle edge was found not
equal in frame 3 at both bits tried (0 and 5).

Yosys's own reader is used for the bench model because ``read_slang``
leaves a memory with 257 write ports (one per row from the loop that
corrupts every row), over which Yosys's memory passes ran for 1,507 s on
the 256x64 model. The team's equivalence checker was not used: it refuses
an ``x`` in the candidate, and with the bench model as the golden design
its ``x`` can only be read as a free value or a don't care, which checks the
second row of the table above but not the first.

The proof does not cover inputs with ``x`` (the bench model's branch that
corrupts every row, which the copies leave out) or a start state other
than power-up, since the bench never loads the macros directly. The bench
model is read by Yosys's Verilog reader rather than by the simulators, and
its four-state reading is Yosys's encoding, not the simulator's.

Release 1.5: intake pause
-------------------------

Release 1.5 added the intake control and status word at 0x4006 and the
revision word 0x00000102, as a metal-only ECO of the 1.4 layout, and release
1.6 keeps them. The locked 1.4 model and bench stay as they are. Their
changes are two patches, ``eco/model.patch`` and ``eco/tb.patch``, which
``make bench-src`` applies to copies of the locked files in
``build/bench/``, and every bench run and sign-off read those copies. The
patches' sections for the other benches (the reset-write bench and the
four-state check) are in ``tb/`` itself. Both patches were written from the specification
("Intake pause", "Resets") and the interface document ("Intake control and
status", "Requests that meet") by someone other than the author of the RTL
change, without reading that change.

Model and checks in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model keeps ``pause`` and the edges at which it took each value, that is
the access edge ``A`` of each write and every edge at which the core reset
acts.
Where the bench does not know an access edge to the edge, the change is held
as either value from the request to ``reg_ack``. From this history the model
gives the intake rule. A first beat may move at edge ``e`` only if ``pause``
stood at 0 after edge ``e-2``, and ``hdr_in_tready`` must be low after edge
``e`` if ``pause`` stood at 1 after ``e-1`` and no packet has begun. These
are the edges of the interface table, so first beats still move at ``A`` and
``A+1`` after a write of 1, and none moves at ``A`` or ``A+1`` after a write
of 0.

The bench applies both rules to every first beat and every cycle of every
run. It predicts ``idle`` from the port events alone. A read with access
edge ``X`` must return 1 exactly when every packet whose first beat moved
before ``X`` has had its last beat before ``X`` and its second output beat at
``X-2`` or earlier. The access edge is the malformed counter's calibrated
event edge (see `Status counters`_), because that counter counts a packet at
the edge of its last beat. A read of 0x4006 with a clear access edge and no
reset near it is checked to the bit, and any other read only for bits 31:2
and a ``pause`` that cannot have changed.

Because the spurious access at power-up may set ``pause``, every run writes 0
to 0x4006 after both resets, as the host does. The registers run no longer
treats 0x4006 as reserved (0x4008 takes its place in the list), reads the
revision 0x00000102, and writes 0xFFFFFFFF and then 0xFFFFFFFE to 0x4006,
which must read back 3 and 2.

Tests
~~~~~

Sign-off allows twelve runs, and ``design.json`` already has twelve. The
pause tests therefore run at the end of ``registers``, where the access edge
is already calibrated, and ``+test=pause`` runs them alone. The power-up test
is the start of ``mgmt_reset``, and ``+test=power_up`` runs it with a short
traffic phase.

=================================  ===================================================================
test                               what it checks
=================================  ===================================================================
write at a first beat              a write of 1 with a header's first beat placed from ``A-2`` to
                                   ``A+3``. Beats up to ``A+1`` move on their edge, later ones wait,
                                   and after a placed write of 0 at ``A'`` the held beat moves at
                                   exactly ``A'+2``.
write inside a packet              the write lands while a header waits 5 cycles for its second beat,
                                   during a five-beat drop run, and while a one-beat packet taken at
                                   the earliest edge after a six-bundle header is held. The packet runs
                                   to its end and leaves, and the header behind it waits.
idle at the exit                   a header held at the closed output, then let go so that its second
                                   output beat moves at ``L``. Reads with access edges ``L-2`` to
                                   ``L+3`` and ``L+8`` give ``idle`` 0 up to ``L+1`` and 1 from
                                   ``L+2``, paused (3) and not paused (2). A read during the hold gives
                                   0, and with ``pause`` at 1 ``idle`` stays 1 with a header offered.
idle inside a packet               ``idle`` is 0 while a header waits for its second beat and during a
                                   drop run, with every credit back
pause in traffic                   16 pauses of 5 to 80 cycles in mixed traffic (one-beat, drop and
                                   holed packets, gaps) with 70% output ready, each with a read
list rewrite                       three rounds of 40 headers on a six-bundle list, in which the host
                                   pauses, polls until 3, rewrites all six rows and opens. Bundle
                                   ``k`` XORs its own tag into word ``k``, so a header that mixed old
                                   and new bundles would differ from the model. The header waiting at
                                   the intake moves at ``A+2``.
core reset while paused            in mid-traffic with headers inside, followed by a read and, in a
                                   second case, a write of 1 in the first cycle after the reset ends.
                                   ``pause`` reads 0, and the next first beat moves at the fourth edge
                                   after the pin rises.
management reset while paused      ``pause`` reads 1 in the first cycle after the reset ends, and no
                                   first beat moves until a write of 0, after which the waiting one
                                   moves at ``A+2``
power-up                           the management reset comes 24 ``mgmt_clk`` cycles after time 0,
                                   with the port holding a write of 0xFFFFFFFF to 0x4006 meanwhile.
                                   After both resets the host writes the counters, reads 0x4006
                                   (``idle`` 1, ``pause`` either), offers a header, which must wait
                                   while ``pause`` reads 1, and writes 0, after which it must move.
=================================  ===================================================================

Verilator starts the management side from zeros, takes the spurious write
and reads ``pause`` 1 after both resets. The four-state simulator holds the
management side unknown until its reset, takes no access and reads 0. Both
outcomes are allowed.

The bench of resets during counter writes adds 16 core reset cases (the reset
acting from 3 cycles before the access cycle to 12 after it) and 10
management reset cases during a write of 0x4006, judged by the three
outcomes of a counter write. A read of 0x4006 must give ``idle`` 1 and the
expected ``pause``, and with ``pause`` at 1 ``hdr_in_tready`` must stay low
for 100 cycles with a first beat offered, before a write of 0 opens the
intake and traffic must flow.

The four-state reset check reads 0x4002 to 0x4006 after its second core reset
(0, 0, 0, 0x102 and 2), writes 0 to 0x4006 and reads 2 again. It judges
``hdr_in_tready`` only from the first edge at which the second core reset
acts, since the spurious access before the management reset may leave
``pause`` unknown, and nothing clears it before the core reset acts again.
Every other control output is judged as before.

Results
~~~~~~~

The figures come from the simulation rules (``make bench``,
``bench-4state``, ``bench-reset-write`` and ``xcheck``), run in release 1.5
on copies of ``rtl/``, ``model/`` and ``tb/`` patched as ``make eco-src``
patched them at ``f7a0568``.

===================================  ==========================================================
run                                  result
===================================  ==========================================================
``make bench``, twelve entries       12 of 12 pass. The workload prints 166.67 Mpps and 13
                                     cycles, as in release 1.4. Its traffic window starts and
                                     ends 28 ns later (11,087 and 14,738 ns) because of the
                                     host's write of 0x4006.
``make bench-4state``                12 of 12 pass
``+test=pause``, seeds 1 to 3        all pass in both simulators, each with 104 writes and 52
                                     reads of 0x4006 at exact access edges
``make bench-reset-write``           12 of 12 pass, every phase bin hit
``make xcheck``                      passes, with 18 of 18 macros and 7 of 7 status accesses
===================================  ==========================================================

The 1.4 bench fails on the patched RTL, as it should. Its ``registers`` run
reads revision 00000102 where it expects 00000101 and 0x4006 as 00000003 after
its write to a reserved address, after which the paused intake leaves 299
headers unsent. The 1.4 reset check and reset-write bench fail on the
revision word alone (four-state simulator).

Every new check was seen to fail on a damaged copy of the patched RTL. The
main bench ran in the four-state simulator with ``+test=pause``,
``registers`` and ``mgmt_reset``:

=================================  ==============================================================
damaged copy                       first failures
=================================  ==============================================================
``eco_intake_term_missing``        ``hdr_in_tready is high after edge ... with the intake paused
                                   and no packet begun`` (pause, registers)
``eco_pause_one_edge_late``        the same message at ``A+1`` (pause, registers)
``eco_pause_blocks_second_beat``   ``the packet offered at edge ... moved from ... to -1``, a
                                   split header (pause, registers)
``eco_idle_one_edge_early``        ``intake register read 00000003 at access edge L+1, not
                                   00000001`` (pause, registers)
``eco_idle_without_receiver``      ``intake register read 00000002 while a header waits for its
                                   second beat, not 00000000`` (pause, registers)
``eco_pause_kept_by_core_reset``   ``core reset acting from 8 cycles after the access cycle, write
                                   97be5de5 to 4006: 0x4006 read 00000003, expected 00000002``
                                   in the reset-write bench in both simulators,
                                   ``hdr_in_tready x`` after the second core reset in the reset
                                   check, and in the main bench ``hdr_in_tready is unknown``
                                   (pause, registers) and the power-up check (mgmt_reset)
=================================  ==============================================================

The copies are made by the patches of these names in ``tests/cases/``, which
apply to the patched RTL. In order, the ready register loses the ``pause``
term, samples ``pause`` through an extra flop, also takes ``pause`` for the
second beat and the drop run, and ``idle`` is taken from the sequencer's next
credit count, drops the receiver's state, and ``pause`` loses its reset.

Sign-off's function checks on the ECO configuration passed in run 33:
bench 16 of 16, lines and branches covered 100% by the bench alone, and
every mutant of the patched RTL caught (100% of all and of control), so no
test had to be added for a survivor.

What remains open:

* The main bench's damaged copies ran in the four-state simulator only. A
  Verilator build of the bench takes about 5 minutes.
* ``mgmt_reset`` passes on every damaged copy except the one that keeps
  ``pause`` through the core reset, so the pause checks rest on ``registers``.
* With twelve runs allowed, the pause tests run with seed 1 only in
  ``design.json``. Seeds 2 and 3 were run by hand.
* A held one-beat packet is read as not idle, but no read is placed on the
  single edge of the hold. A core reset during a write of 0x4006 is judged in
  the reset-write bench only, and the main bench counts ``pause`` as either
  value from such a write until the next one.

Not covered
-----------

* Scan shift and scan chains. ``scan_en`` is held at 0 and ``scan_in``
  carries random data, and ``scan_out`` is not checked, since the layout flow
  stitches the chains. The scan shift simulation is a separate script.
* A template commit landing exactly between the edge where a header's list
  starts and the edge where its template is read is accepted as either the
  old or the new row, so the exact edge is not pinned down.
* The bench judges the register port's acknowledge bound only for accesses
  with no reset near them. Accesses after a reset are only held to the
  watchdog.
* The bound unit checks run only in ``make bench`` and ``make bench-4state``
  and in the sign-off command's faults check, not in its bench, gate-level
  or mutant runs (see `Unit checks`_).
* Verilator 5.046 miscompiled a local variable of the reference model (the
  last bundle's control field read as 0 after its loop). The model keeps that
  field in a class member instead, and both simulators agree on 300 random
  headers. A scratch test also showed the four-state simulator giving a
  different 32-bit result for a product (``acc * 33``) than Verilator. The
  bench uses no multiplication, and this was not looked into further.
* Resets shorter than one cycle at the pin, and pins that change close to a
  clock edge, are left out. Zero-delay simulation cannot show what the
  synchronizer makes of them.

Scan shift simulation
---------------------

The layout flow replaces every flop with a scan flop after the floorplan and
stitches the 32 chains after global placement, so the chains exist only in the
layout database. We write a netlist from the placed database (from the routed
one once it exists) and shift patterns through it in the four-state simulator,
with the kit's cell models and with path delays and timing checks off. Both
clock pins take the tester's 10 ns clock in phase, and ``scan_en`` is held at 1
from time 0. Every other input takes new random values each cycle, the resets
included, because shifting must not depend on them.

The flow writes a chain list beside the database, one line per element: the
chain, the position, the instance, and whether the element's output is the
complement of the bit shifted in. The scan flop (SDFH) has only an inverted
output, so this flag alternates along a chain. The lockup latch behind the
management flops of chain 0 keeps the flag of the flop before it and adds no
cycle, so the length of a chain is its number of flops.

The kit models only its RVT cells. The build writes a copy outside the
repository in which every module also appears under its LVT and SLVT name, and
every flop and latch output has a delay of 10 ps. The clock buffers and gates
have no delay in this simulation, so without it the new output of one flop
could reach the next flop of its chain before a clock edge that comes through
more gates.

Every chain sees four phases, each eight cycles longer than the longest chain:
a 0011 pattern, zeros with a single one in the middle of the phase, random
bits, and ones. The bench checks the following:

=====================================================  ===================  ==================================
check                                                  when                 catches
=====================================================  ===================  ==================================
``scan_out[i]`` equals the bit on ``scan_in[i]`` as     every cycle once     a wrong length or inversion, a
many cycles before as the chain has flops,             the first bit can    broken or crossed chain, an
complemented where the list says                       have arrived         unknown value
the single one leaves after exactly the listed length  once per chain       a length that differs from the
                                                                            list
the output pin of every listed element carries the     every cycle          an order that differs from the
bit expected at its position                                                netlist's
``ce_in`` and ``we_in`` of all 18 macros are 0         on every change      an enable that ``scan_en`` does
                                                                            not gate, or an unknown one
=====================================================  ===================  ==================================

The run passes only when no check fails and each kind of check was made at
least once.

=========================  ==========================================================
target                     action
=========================  ==========================================================
``make scan-sim``          writes the netlist from the placed database, builds the
                           cell models and the chain map, and runs the simulation
``make scan-sim-case``     the same run on damaged copies of the chain list and the
                           netlist, which must fail with each of the three faults
=========================  ==========================================================

Another database is given as ``SCAN_ODB=FILE SCAN_CHAINS=FILE``.

On the placed design of the current flow (``N_SLOTS`` = 5) the run passes:

==============================  ========================================
figure                          value
==============================  ========================================
chains                          32, of 347 to 348 flops, 1 lockup latch
cycles shifted                  1,780
checks at ``scan_out``          45,868
checks of chain elements        17,874,482
faults                          0
time                            about 12 s, 10 s of it in simulation
==============================  ========================================

The damaged copies are made by ``tests/cases/scan_shift/damage_chains.awk``,
which swaps elements 100 and 101 of chain 3 and removes element 50 of chain 9
in the list, and ``tests/cases/scan_shift/damage_netlist.awk``, which connects
``ce_in`` of the first macro to ``reg_req``. The run reports all three faults,
for example::

   SCAN FAIL chain 3 depth 101 u_decode.g_gate[10].data[19]$_DFF_P_: 1, expected 0 at cycle 103
   SCAN FAIL chain 9: measured length 348, listed 347; inverted 0, listed 0
   SCAN FAIL u_action_mem.g_bank[0].u_sram.u_macro ce_in=1 we_in=0 at 20000
   SCAN chains failing 1, length faults 1, element faults 111915, macro enable faults 433

The simulation covers shifting only. Capture cycles, shift timing and the skew
between the two clock trees that the lockup latch absorbs are left to static
timing in the shift mode. The placed netlist has no clock tree yet, so the run
must be repeated on the routed database.
