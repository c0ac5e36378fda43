Mansoura-AE verification
========================

The engine is verified at its top level by one self-checking testbench, written
from the specification and the interface description rather than from the RTL.
A SystemVerilog reference model of the action semantics serves as its
scoreboard. Given the contents of the three memories and an input packet, the
model predicts the output header byte for byte, and the bench compares every
output beat against that prediction, in order.

The same bench runs in Verilator, which the sign-off command uses, and in
Poppy, our four-state simulator. A second, short bench checks in four states
that no control output is unknown once the resets have acted.

Testbench structure
-------------------

=================================  ==========================================================
file                               contents
=================================  ==========================================================
``model/mae_model.sv``             package ``mae_model_pkg``: bundle and slot encoders, the
                                   action semantics, push and pop, the error header, and the
                                   register map with its single staging buffer
``tb/mae_tb_pkg.sv``               random number generator and the packet class
``tb/mansoura_ae_tb.sv``           the bench: clocks, source, sink, register host, checks,
                                   and the ten runs
``tb/models/*.v``                  behavioral models of the three fakeram macros
``tb/cells/ICGx4_ASAP7_75t_L.v``   behavioral model of the kit's clock gate, for our own
                                   simulations only (sign-off brings its own)
``tb/mae_xcheck_tb.sv``            the four-state reset check
=================================  ==========================================================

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
                 operands, pushes and pops, random gaps before and between the    backpressure
                 two input beats, and random output backpressure.
``short``        Back-to-back lists of one to three bundles, then of four, of     R2, issue rules
                 five, then any mix. Checks that each first beat follows the
                 previous one by ``max(n, 3)`` cycles and that no header takes
                 fewer cycles than the pipeline or more than 15.
``stalls``       Output stalls of 150 to 400 cycles with traffic queued behind    R2, credits
                 them. Checks that exactly six headers wait inside during a
                 stall, and that none is lost, duplicated or reordered.
``conflicts``    Directed lists: all slots writing one word, a swap, a read of    slot semantics,
                 a word that a lower slot writes, six-bundle forwarding chains,   R3
                 a scratch value built in word 20 and copied into the header
                 later, copies of scratch and unused header bytes before any
                 write (zeroing at load), opcodes 10 to 15, shifts, masked sets
                 and sign extension. Random lists crowded onto four words.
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
                 buffer, read-back of every loaded row, then commits and          traffic
                 read-backs of all three memories while lists run. A header
                 accepted around a commit may match either the old or the new
                 row, never a mix.
``core_reset``   ``rst_n`` for 4 cycles right after each beat of an input and     R4, R5, R7
                 an output header (0 to 2 cycles later) and at random times,
                 then a header in the first cycle after the reset ends. A core
                 reset in each clk cycle of a register write and of a read, and
                 between staged words and their commit.
``mgmt_reset``   ``mgmt_rst_n`` for 8 cycles in each of the first 14 cycles of    R6
                 a staged write, a commit and a read, every third one together
                 with ``rst_n``, each followed by an access in the first cycle
                 after the reset ends. Traffic flows meanwhile.
===============  ===============================================================  ==================

The four-state check starts both clocks with every input unknown, holds each
reset for its minimum length, and then checks in every cycle for 300 ns that
``hdr_in_tready``, ``hdr_out_tvalid``, ``hdr_out_tlast``, ``hdr_out_tkeep``
and ``reg_ack`` are known. The data inputs stay unknown throughout. This covers
R7 together with the core-reset run. The case in
``tests/cases/xcheck_missing_reset.patch`` removes the reset of the output
TLAST flop, and the check must fail on it.

Running the benches
-------------------

The make targets are in the simulation rules under ``tools/``:

=====================  ============================================================
target                 action
=====================  ============================================================
``make bench``         builds the bench in Verilator and runs every run of
                       ``design.json``, printing one line per run
``make bench-poppy``   the same runs in Poppy, in four states
``make xcheck``        the four-state reset check
``make xcheck-fault``  the reset check on a copy of the RTL patched with the
                       fault case, which must fail
=====================  ============================================================

Results
-------

With ``N_SLOTS`` = 4, all twelve entries pass in both simulators. The
workload run reports 150.02 Mpps (one header every 6 cycles at 1,111 ps) and a
worst latency of 13 cycles, against 148.8 Mpps and 15 cycles. All runs
together take about 2 s in Verilator and 7 s in Poppy, plus about 80 s to
build the Verilator model. Seeds 2 to 4 also pass
in Poppy, and so do copies of the RTL with ``N_SLOTS`` set to 3, 5 and 6 for the
random, conflicts, realign and registers runs.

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

Not covered
-----------

* Scan shift and scan chains. ``scan_en`` is held at 0 and ``scan_in``
  carries random data, and ``scan_out`` is not checked, since the layout flow
  stitches the chains. The scan shift simulation is a separate script.
* The counters' 16-bit wrap, which needs 65,536 events.
* A template commit landing exactly between the edge where a header's list
  starts and the edge where its template is read is accepted as either the
  old or the new row, so the exact edge is not pinned down.
* The bench judges the register port's acknowledge bound only for accesses
  with no reset near them. Accesses after a reset are only held to the
  watchdog.
* Gate-level runs and the mutation check are made by the sign-off command.
