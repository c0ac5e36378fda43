Mansoura-AE specification
=========================

Mansoura-AE is the header action engine of the flow-offload pipeline. The
match stage hands it a parsed header of at most 64 bytes together with a
10-bit action-list pointer and a 10-bit action-data index. The engine fetches
the action list, a sequence of up to six VLIW bundles, and runs it on a
128-byte working vector held in flip-flops. The last bundle may push an
encapsulation template into the header or pop bytes out of it, and the
rewritten header leaves for the deparser. The payload bus of the pipeline
crosses the block beside it in two register stages.

The block is one flat ASAP7 level, ``mansoura_ae``, with 18 SRAM macros,
timed at 1,000 ps (1.0 GHz, the speed grade of release 1.3) at the slow
corner; releases up to 1.2 were timed at 1,111 ps (0.9 GHz). A block that
meets 1,000 ps also serves the 0.9 GHz slot. The chip places four copies,
one per 100GbE port. Ports, the register map and the outcome of requests that
meet on one resource are given in :doc:`interface`. The floorplan is derived
in :doc:`floorplan` and the constraints in :doc:`constraints`.

Headers
-------

A header arrives as a 128-byte vector in exactly two beats of the 512-bit
header input link, with TLAST on the second beat. Byte ``j`` of the vector is
``tdata[8j+7:8j]`` of the first beat for ``j`` below 64. The header length
``L`` is the number of leading ones in the first beat's TKEEP, from 0 to 64.
The second beat carries no header bytes, and its TDATA and TKEEP are ignored.
TUSER is read on the first beat: bits 9:0 are the action-list pointer and
bits 19:10 the action-data index.

The working vector is 32 words of 32 bits. Word ``w`` holds bytes ``4w`` to
``4w+3`` in network order, so byte ``4w`` is bits 31:24 of the word and byte
``4w+3`` is bits 7:0. When a header is loaded, bytes 0 to ``L-1`` take the
header and every other byte of the vector becomes zero. Bytes from ``L`` to
127 (words 16 to 31 always among them) are scratch. Slots read and write
scratch like any other byte, but scratch never leaves the block.

Example: a 40-byte header loads words 0 to 9. Words 10 to 31 read as zero
until a slot writes them.

Action lists
------------

The action-list pointer addresses the bundle memory of 1,024 bundles. Bundle
``k`` of a list (``k`` from 0) is read from row ``(pointer + k) mod 1024``, so
a list may wrap from row 1,023 to row 0. The list length is held in the
control field of the head bundle (bundle 0). A length of 1 to 6 runs that many
bundles. A length of 0 runs one bundle and a length of 7 runs six, and both
count as a list-length error (see `Status counters`_).

Bundle format
~~~~~~~~~~~~~

A bundle has 192 bits. Bits 31:0 are the control field. The other 160 bits
are shared by the ``N_SLOTS`` slot fields, each ``W = floor(160 / N_SLOTS)``
bits wide. Slot ``i`` occupies bits ``32 + W*i + W - 1`` down to
``32 + W*i``. Bits above the last slot are reserved and ignored.

=========  =====  ==============================  ===============
N_SLOTS    W      slot i at bits                   unused bits
=========  =====  ==============================  ===============
3          53     ``32+53i +: 53``                191
4          40     ``32+40i +: 40``                none
5          32     ``32+32i +: 32``                none
6          26     ``32+26i +: 26``                191:188
=========  =====  ==============================  ===============

Control field:

========  ============  ==============================================================
bits      field         meaning
========  ============  ==============================================================
2:0       length        bundles in the list (head bundle only)
4:3       realign       0 none, 1 push, 2 pop, 3 none (last bundle only)
12:5      template      template row for a push
17:13     offset        position of the push or pop in 2-byte units (0 to 31)
23:18     size          bytes pushed or popped in 2-byte units (0 to 63)
31:24     reserved      ignored
========  ============  ==============================================================

The length field is read only from the head bundle and the realign fields
only from the last bundle. A one-bundle list reads both from the same bundle.

Slot format, for slot field ``s`` of width ``W``:

========  ==========  ===============================================================
bits      field       meaning
========  ==========  ===============================================================
3:0       opcode      operation (table below)
8:4       dest        destination word, 0 to 31
13:9      a           word of operand A, or the byte mask of MSET in bits 12:9
15:14     bsel        source of operand B: 0 vector word, 1 action-data word,
                      2 immediate zero-extended, 3 immediate sign-extended
W-1:16    b           vector word in b[4:0], action-data word in b[1:0], or the
                      immediate
========  ==========  ===============================================================

The immediate is the ``min(W-16, 32)`` low bits of ``b``: 32 bits for
N_SLOTS 3, 24 for 4, 16 for 5 and 10 for 6. Sign extension copies its top
bit. The action-data word ``k`` is bits ``32k+31:32k`` of the header's
128-bit action-data row.

Operations
~~~~~~~~~~

All arithmetic is modulo 2^32. ``A`` is vector word ``a``, and ``B`` is the
operand that ``bsel`` selects.

=======  ======  =====================================================
opcode   name    result written to word ``dest``
=======  ======  =====================================================
0        NOP     nothing is written
1        COPY    ``B``
2        ADD     ``A + B``
3        SUB     ``A - B``
4        AND     ``A & B``
5        OR      ``A | B``
6        XOR     ``A ^ B``
7        SHL     ``A << B[4:0]``
8        SHR     ``A >> B[4:0]`` (logical)
9        MSET    ``(V[dest] & ~M) | (B & M)``
10-15    NOP     nothing is written
=======  ======  =====================================================

MSET is the masked set. It reads the destination word itself in place of
``A``, and ``M`` is a byte mask built from field ``a``: bit 3 of ``a``
selects bits 31:24 (byte ``4*dest``), bit 2 bits 23:16, bit 1 bits 15:8 and
bit 0 bits 7:0. Bit 4 of ``a`` is ignored. For example, MSET with ``a`` =
0b00010 and an immediate of 0x4000 on word 2 sets byte 10 of the header to 0x40
and leaves bytes 8, 9 and 11 alone.

Bundle semantics:

* Every slot of a bundle reads the vector as it stood before the bundle.
* When two slots write the same word, the slot with the higher index wins.
* The next bundle sees every result of the previous one, with no bubble.

Push and pop
~~~~~~~~~~~~

After the last bundle, the realign network rewrites the vector ``V`` into the
output header. Let ``H = floor(L / 2)`` be the header length in whole 2-byte
units, and let ``offset`` and ``size`` be the fields of the last bundle.

Push inserts the first ``2p`` bytes of template row ``template`` at byte
``2o``, where ``o = min(offset, H)`` and ``p = min(size, 32)``. The output
length is ``L + 2p``. Output byte ``j`` is

* ``V[j]`` for ``j < 2o``,
* template byte ``j - 2o`` for ``2o <= j < 2o + 2p``,
* ``V[j - 2p]`` for ``2o + 2p <= j < L + 2p``,
* zero for ``j >= L + 2p``.

Pop removes ``2p`` bytes at byte ``2o``, where ``o = min(offset, H)`` and
``p = min(size, H - o)``. The output length is ``L - 2p``. Output byte ``j``
is ``V[j]`` for ``j < 2o``, ``V[j + 2p]`` for ``2o <= j < L - 2p``, and zero
beyond.

With realign 0 or 3 the output is ``V[j]`` for ``j < L`` and zero beyond, and
the length stays ``L``. In every case bytes at or beyond the output length are
zero, so scratch never leaves. Template byte ``t`` is bits ``8t+7:8t`` of the
512-bit template row.

The clamps give a defined result for every field value:

* An offset beyond the header moves to the last whole 2-byte position of
  the header. For an odd ``L`` that is one byte before the end.
* A push larger than 64 bytes pushes 64. The output is then at most 128
  bytes, the size of the vector, so a push never overflows.
* A pop that reaches past the header stops at its last whole 2-byte unit.
  The length never wraps, and an odd last byte always stays.

Examples, for a 20-byte header: a push of size 4 at offset 6 gives 28 bytes,
with the template's first 8 bytes at bytes 12 to 19 and header bytes 12 to 19
moved to 20 to 27. A pop of size 20 at offset 3 removes bytes 6 to 19 (p is
clamped to 7) and leaves 6 bytes. A push at offset 31 appends after byte 19.

Output headers
~~~~~~~~~~~~~~

A header leaves on the header output link in exactly two beats, with TLAST on
the second, in the order in which headers arrived. Output length ``L'`` runs
from 0 to 128. The first beat carries bytes 0 to 63 and the second bytes 64
to 127, with TDATA as on the input link. TKEEP marks exactly bytes 0 to
``L'-1``: the first beat's TKEEP has ``min(L', 64)`` leading ones and the
second beat's ``max(L' - 64, 0)``. Every TDATA byte not marked by TKEEP is
zero. TUSER on both beats repeats the input header's TUSER.

Malformed headers
~~~~~~~~~~~~~~~~~

The receiver frames on TLAST. An input packet is every beat up to and
including the next beat with TLAST. A packet is malformed when

* its first beat has TLAST (a one-beat packet),
* its second beat has no TLAST (the packet is three beats or longer), or
* the first beat's TKEEP is not contiguous from bit 0 (not of the form
  ``2^L - 1``).

A malformed packet is never dropped silently, because the payload bus knows
nothing of the drop and the deparser pairs headers with payloads by order. In
its place the block sends an error header, in order with the other headers:

======  ===========  ================  ======  ==============================
beat    TDATA        TKEEP             TLAST   TUSER
======  ===========  ================  ======  ==============================
1       all zero     all zero          0       first beat's TUSER
2       all zero     all ones          1       first beat's TUSER
======  ===========  ================  ======  ==============================

No valid header has this TKEEP pattern, since a valid header marks the
second beat only when the first beat is full. The deparser drops the error
header together with its payload, so one bad header costs one packet (see
:doc:`integration`). The malformed-header counter counts each one. An error
header runs no action list and reads no memory. It takes the timing of a
one-bundle list that starts at the edge that accepts the packet's last beat,
or at the first later edge that the issue rules allow. A one-beat packet
taken at the earliest edge for a first beat therefore waits one edge.

Pipeline and timing
-------------------

One bundle issues per cycle. Edge numbers below count from the edge that
accepts the first input beat of a six-bundle list, with no backpressure.

=======  ========================================================================
edge     stage
=======  ========================================================================
0        first beat and TUSER into the header buffer
1        second beat (list start ``s``); bundle memory samples the pointer,
         action-data memory samples the index
2        bundle register holds bundle 0; bundle memory samples pointer+1
3        predecode register holds bundle 0; working vector loads the header
4 to 9   bundles 0 to 5 execute, one per edge; bundle 5's result goes to the
         realign input register
8        template memory samples the template row of bundle 5
10, 11   realign network, two register stages
12       output register drives the first beat
13       first output beat accepted
=======  ========================================================================

For a list of ``n`` bundles that starts at edge ``s``, bundle ``k`` is read at
edge ``s+k``, executes at edge ``s+3+k``, and the template is read at edge
``s+n+1``. The first output beat is accepted at edge ``s+n+6`` at the
earliest, and so 13 cycles after the first input beat for a six-bundle list.
The bound is 15.

The bundle memory reads ``pointer+1`` at edge ``s+1`` before the list length
is known. For a one-bundle list that read is discarded.

Issue rules
~~~~~~~~~~~

The next list starts at the edge after the running list's last read, and no
earlier than three edges after the running list started:
``s_next >= s + max(n, 3)``. The receiver holds ``hdr_in_tready`` low so
that no header waits inside the block. It accepts a first beat only at an
edge at or after ``s + max(n - 1, 2)`` of the running list, so the second
beat arrives on the edge where the next list can start. For a six-bundle list
that is the edge of its last read, and for short lists it is the edge at
which the buffered header moves into the working vector. Every six-bundle
header therefore leaves in 13 cycles. The receiver takes a first beat at the
first edge that the issue rules, the credits, the intake pause and the
resets allow, and ``hdr_in_tready`` is high at exactly those edges.

This gives these sustained rates at 1.0 GHz with the output always ready:

=================  ================  ==========
list length        header interval   rate
=================  ================  ==========
1, 2 or 3          3 cycles          333 Mpps
4                  4 cycles          250 Mpps
5                  5 cycles          200 Mpps
6                  6 cycles          166.7 Mpps
=================  ================  ==========

A six-bundle list sustains 166.7 Mpps (150 Mpps at 0.9 GHz), above the
148.8 Mpps of a 100GbE port at minimum frame size; the sign-off limits hold
the workload to at least 166.6 Mpps.

Every value that belongs to a header (its action-data row, template, length,
TUSER, error flag and realign fields) moves with it from stage to stage, so
no stage reads a register that the next header has already overwritten.

Credits and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~

Once a list has started, nothing stalls it. From the realign input register
to the output there are six header slots: the realign input register, the two
realign stages, the output register and the two-entry skid buffer. Each holds
its header for as long as the output link is stalled. The sequencer holds six
credits, takes one when a list starts, and gets it back when the header's
second output beat is accepted. A list starts only when a credit is free, and
the receiver accepts a first beat only when a credit is free. A credit
returns at the edge after the header's second output beat moves, so a credit
that returns at ``L+1`` admits a first beat at ``L+2``. A stall of any
length therefore loses or reorders no header. ``hdr_out_tready`` reaches only
the output register and the skid buffer.

Memories
--------

=============  =========================  ====================================  ==================
memory         macros                     arrangement                           list reads
=============  =========================  ====================================  ==================
bundle         12 fakeram_256x64          4 banks of 256 rows, 3 macros give    one row per cycle
                                          192 bits; bank = row[9:8]              while lists run
action data    4 fakeram_256x128          4 banks of 256 rows; bank = row[9:8]  once per header
template       2 fakeram7_256x256         both macros give one 512-bit row      once per push
=============  =========================  ====================================  ==================

The bundle macros of slice ``t`` hold bundle bits ``64t+63:64t``. Template
half 0 holds bits 255:0 and half 1 bits 511:256. A macro's read data is valid
only in the cycle after the read, so every read is captured into a register
at once. Each macro's clock passes through a clock gate of its own,
enabled by the macro's chip enable, so a macro sees a clock edge only in a
cycle in which it reads or writes. Its clock pin draws power at every edge,
and at full traffic 15 of the 18 macros are idle in over 93% of the cycles. The memories have no reset and power up unknown, so the host loads
every row that a list can reach before traffic starts.

Once both resets have acted, a macro's chip enable and write enable are low
in every cycle in which no list reads its memory and no register access
commits to it or reads it back, so no row is ever written by accident.
Address and data pins that are unknown only while the chip enable is low
are harmless, because the macro ignores them then. At power-up the
management request registers are unknown until the management reset has
acted, so a core that leaves reset earlier may take one spurious access from
their power-up values. It lands before the host loads the memories, and that
load writes every row that a list can reach. A core reset whose last
acting edge comes before the core has seen the cleared request level (up to
one ``clk`` edge after the management reset's first acting edge) can also
leave a spurious done level instead. That starts no access and falls once
the core sees the cleared request. A four-state netlist simulation shows the
register port's state unknown in that case until the next core reset (see
:doc:`integration`).

Register port
-------------

The register port is a four-phase request and acknowledge port on
``mgmt_clk``. All three memories are loaded and read back through it, and
the register map is in :doc:`interface`. Each memory row is a group of
32-bit words. A write to any word but the row's highest stores the word in a
staging buffer of 15 words in the core domain, at the word's position. (The
longest row has 16 words, and its highest word is never staged.) A write to
the row's highest word commits the row: the staged words below it and the
written word go to every macro of the row's bank in one cycle. A list
therefore sees a bundle either wholly old or wholly new.

A commit or a read-back takes a memory cycle only when no list reads that
memory in that cycle. List reads keep priority, and the access waits. A
header whose first beat has a contiguous TKEEP and that waits for its second
beat also holds off accesses to the bundle
and action-data memories, because its list may start on the edge of that
beat.
``reg_ack`` rises only when the access is done. Under sustained back-to-back
six-bundle lists the bundle memory is read in every cycle, so a bundle access
waits for the first cycle without a list read. At the line rate of 148.8 Mpps
about one cycle in 9 is free at 1.0 GHz (one in 125 at 0.9 GHz).

The handshake crosses the clock domains as a request level and a done level,
each through a two-flop synchronizer. The management side holds the address,
write data and write enable stable while its request level is high. The core
copies them when it sees the request rise, drops a pending access if the
request falls first, and raises done only while it sees the request.

Status counters
~~~~~~~~~~~~~~~

Three counters in the core domain count headers sent, malformed packets and
list-length errors. They are 32 bits wide and wrap. A register write loads a
counter, and a core reset clears it. Beside them, a read-only revision
register at 0x4005 reads 0x00000102 from release 1.5 (0x00000101 in
releases 1.1 to 1.4). :doc:`interface` gives the register map, the event
rates and wrap times, what each reset does to the counters, and how earlier
releases differ.

The lower half of each counter (bits 15:0) is clocked through its own clock
gate, enabled by the counter's event, by a write to the counter or by the
core reset. The upper half (bits 31:16) has a gate of its own, enabled by the
lower half's carry together with the event (the event in a cycle in which
bits 15:0 are all ones), by a write to the counter or by the core reset, so
it is clocked once in 65,536 events. Each gate drives 16 flops. A write loads
both halves from the written word in the same cycle.

The core reset takes priority over a write, and a write over the event. In a
cycle in which the core reset acts the counter clears. Otherwise a write
loads the written word, and otherwise the event counts.

Intake pause
~~~~~~~~~~~~

From release 1.5 the word at 0x4006 lets software stop the intake of new
headers, for example to rewrite a list of several bundle rows in place. A
list spans up to six rows and each row commit is atomic, so a header that
runs while its list is rewritten can see some old and some new bundles. The
host sets ``pause``, polls ``idle`` until it reads 1, rewrites the rows and
clears ``pause`` again.

====  ========  ======  ======================================================
bit   name      access  meaning
====  ========  ======  ======================================================
0     pause     R/W     1 stops the intake of first beats; cleared by the core
                        reset
1     idle      R       1 when the receiver waits for a first beat and all six
                        credits are back
31:2  reserved  R       read 0, writes are ignored
====  ========  ======  ======================================================

While ``pause`` is 1 the receiver takes no first beat. A header whose first
beat has moved still takes its second beat, and a malformed packet that is
being dropped still runs to its TLAST, so no header is split. Lists that have
started finish, and headers inside the block leave as usual, after any output
backpressure. The payload bus is not affected. With ``pause`` at 0 the block
behaves as release 1.4 did, except where a core reset meets a register
access (see `Resets`_).

The ready register of the input link takes ``first_allowed`` and not
``pause`` at every edge at which the receiver will wait for a first beat, so
``pause`` acts one edge after it is written. For a write to 0x4006 whose
access edge (see :doc:`interface`) is ``A``:

* Writing 1: a first beat can still move at ``A`` and at ``A+1``, and none
  moves at ``A+2`` or later while ``pause`` stays 1. ``hdr_in_tready`` is
  low from ``A+1`` on except while the receiver waits for a second beat or
  drops a malformed packet.
* Writing 0: ``hdr_in_tready`` can rise at ``A+1`` at the earliest, so the
  first first beat moves at ``A+2`` or later, as the issue rules allow.

``idle`` is read at the access edge ``X`` of the read from the state before
that edge: the receiver waits for a first beat (it is not inside a header, a
drop run or a held one-beat packet) and the sequencer holds six credits. A
header holds a credit from its list start until the edge after its second
output beat moves. If the last header's second output beat moves at edge
``L`` and no first beat moves after it, a read with access edge ``L+1``
still reads 0 and every read with access edge ``L+2`` or later reads 1.
Software therefore polls ``idle``. With ``pause`` at 1, ``idle`` read as 1
stays 1 until ``pause`` is cleared.

The core reset clears ``pause`` at every edge at which it acts, and a
management reset alone leaves it as it is. A write to 0x4006 that meets a
core reset has the two outcomes of a counter write (see :doc:`interface`),
so software writes 0x4006 again after a core reset. At power-up the core may
take one spurious access from the unknown request registers (see `Resets`_),
and that access can set ``pause``. After both resets the host therefore
writes 0x4006 as part of loading the memories (0 opens the intake), and until
that write the intake may be shut.

Resets
------

Each domain has its own reset: ``rst_n`` for the core domain on ``clk`` and
``mgmt_rst_n`` for the management domain on ``mgmt_clk``. Both are active low
and asynchronous at the pin. Each passes through a two-flop reset
synchronizer in its own domain, and every flop with a reset is reset
synchronously from the synchronizer's output. The synchronizer's output is
high from the second edge after the pin falls to the second edge after it
rises, so the reset acts (clears the flops it resets) at each edge from the
third after the fall to the second after the rise, and a pin low for one
cycle acts at exactly one edge. After a core reset ``hdr_in_tready`` rises at
the first edge after the last acting edge.

The payload stages, the working vector data, the staging buffer, the
read-data register, the management request registers (address, write data,
write enable) and the core's request synchronizer have no reset.

================  ====================  =====================================================
reset             minimum length        what it clears
================  ====================  =====================================================
``rst_n``         4 cycles of ``clk``   receiver, sequencer, credits, pipeline valid flags,
                                        output register and skid buffer, counters, intake
                                        pause, core side of the handshake except a done
                                        level whose request is still high
``mgmt_rst_n``    8 cycles of           request level, acknowledge, management side of the
                  ``mgmt_clk``          handshake
================  ====================  =====================================================

A core reset alone abandons every header inside the block and any header in
flight on either link. ``hdr_in_tready`` and ``hdr_out_tvalid`` are low in
every cycle in which the core reset acts, so no beat is taken or offered by
logic in reset. The match stage and the deparser share ``rst_n`` with the
block. The memories and the staging buffer keep their contents.

An access on the register port whose done level has not risen before the
reset's first acting edge is done again when the core leaves reset and sees
the request still high. An access whose access edge is the reset's first
acting edge takes effect at that edge too (a commit then writes its row
twice), and any later one is dropped at the reset. Repeating a staged write,
a commit or a read is harmless. An access whose done level has risen keeps that level
through the reset until the request falls, because the management side may
already have seen it and be about to take the read data. Such an access is
never done again, and the read-data register keeps the word loaded with the
done level. The core's request synchronizer runs through the reset for this,
so the core sees the request fall while it is in reset. The host sees one
acknowledge either way.

The core reset's minimum length covers the two synchronizer flops and one
edge in which the reset acts, with one cycle of margin for the pin's arrival
against the clock. A reset that acts at a single edge therefore leaves the
core domain exactly as a longer one does.

A management reset alone drops the request level, so the core drops a
pending access. ``reg_ack`` is low in every cycle in which the management
reset acts. An access whose request fell before the core committed it has no
effect, and one that the core had done stays done. The management side
raises a new request level only when it sees the done level low, so an
access in the first cycle after the management reset ends waits until the
core has dropped the old one. The minimum length of eight ``mgmt_clk``
cycles covers the synchronizer (2), the request level's trip into the core
(2 cycles of ``clk``, under one ``mgmt_clk`` cycle) and the done level's trip
back (2), with two cycles of margin.

The payload stages keep running through either reset.

Payload pass-through
--------------------

``pay_out_data`` and ``pay_out_side`` repeat ``pay_in_data`` and
``pay_in_side`` exactly two ``clk`` cycles later. The two register stages
have no reset and no enable. They belong to the payload path but sit in this
netlist and take ``clk``.

Clocks, scan and test
---------------------

``clk`` (1,000 ps) clocks the whole core domain, the 18 macros (each
through its own clock gate) and the payload stages. ``mgmt_clk`` (4.0 ns, asynchronous to ``clk``) clocks the
management side of the register port. Wide registers load through clock
gates, at most about 32 flops to a gate, and a gate that feeds flops with a
reset is enabled by the load condition or the reset.

The block has full scan with 32 chains balanced within 10%. In shift mode
``scan_en`` is held high and both clock pins carry the tester's 10 ns clock.
The management flops lead one chain, which enters the core domain through a
lockup latch. While ``scan_en`` is high, the SRAM wrappers hold every
macro's chip enable and write enable low, so shifting never writes or reads
a macro. The clock gates take ``scan_en`` as their test enable.

Sizing parameter
----------------

``N_SLOTS`` (3 to 6) sets the ALU slots per bundle. It was planned at 4 and
is 5, the value whose first synthesis came nearest the estimate of 50,000
cells (48,769 cells, against 45,996 at 4 and 51,794 at 6). The run records
keep the counts. At 5 each slot field is 32 bits wide and the immediate has
16 bits.
