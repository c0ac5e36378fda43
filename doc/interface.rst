Mansoura-AE interface
=====================

The block has two header links in AXI4-Stream form, the payload pass-through,
a register port on its own clock, and the clock, reset and scan pins. All that
a verification engineer needs to predict the ports is below or in
:doc:`specification`.

Ports
-----

=====================  =====  ======  ==========  ==================================================
port                   dir    width   clock       function
=====================  =====  ======  ==========  ==================================================
``hdr_in_tdata``       in     512     clk         header input data
``hdr_in_tkeep``       in     64      clk         byte enables; the first beat's give the length
``hdr_in_tuser``       in     20      clk         9:0 action-list pointer, 19:10 action-data index
``hdr_in_tlast``       in     1       clk         last beat of a packet
``hdr_in_tvalid``      in     1       clk         beat valid
``hdr_in_tready``      out    1       clk         beat accepted (a register output)
``hdr_out_tdata``      out    512     clk         header output data
``hdr_out_tkeep``      out    64      clk         output byte enables
``hdr_out_tuser``      out    20      clk         the input header's TUSER
``hdr_out_tlast``      out    1       clk         second beat of a header
``hdr_out_tvalid``     out    1       clk         beat valid
``hdr_out_tready``     in     1       clk         beat accepted by the deparser
``pay_in_data``        in     512     clk         payload bus from the parser
``pay_in_side``        in     16      clk         payload sideband
``pay_out_data``       out    512     clk         payload bus to the deparser, two cycles later
``pay_out_side``       out    16      clk         payload sideband, two cycles later
``reg_req``            in     1       mgmt_clk    request level
``reg_we``             in     1       mgmt_clk    1 write, 0 read
``reg_addr``           in     16      mgmt_clk    word address
``reg_wdata``          in     32      mgmt_clk    write data
``reg_ack``            out    1       mgmt_clk    acknowledge level
``reg_rdata``          out    32      mgmt_clk    read data, valid while ``reg_ack`` is high
``clk``                in     1                   core clock, 1,000 ps
``rst_n``              in     1                   core reset, active low, asynchronous
``mgmt_clk``           in     1                   management clock, 4.0 ns
``mgmt_rst_n``         in     1                   management reset, active low, asynchronous
``scan_en``            in     1                   scan shift enable, 0 in functional mode
``scan_in``            in     32                  scan chain inputs
``scan_out``           out    32                  scan chain outputs
=====================  =====  ======  ==========  ==================================================

The header and payload inputs enter on the west edge, their outputs leave on
the east edge, and the register port, clocks, resets and scan pins are on the
north edge.

Header links
------------

Both links follow the AXI4-Stream rules: a beat moves on a rising edge of
``clk`` at which TVALID and TREADY are both high, and a source that raises
TVALID holds it and the beat's signals until the beat moves.

On the input link the block

* takes a first beat only at the edges that the issue rules of
  :doc:`specification` allow, so ``hdr_in_tready`` may be low between
  packets. From a packet's first beat until its last beat it stays high,
  except while the core reset acts,
* takes no first beat while the intake is paused (see `Intake control and
  status`_), but always takes the second beat of a header whose first beat
  has moved,
* holds ``hdr_in_tready`` low in every cycle in which the core reset acts,
* never needs TVALID to stay high between the two beats of a header. A gap
  between beats only delays the list start.

On the output link the block

* sends headers in the order in which their packets arrived, each as two
  beats with TLAST on the second,
* keeps ``hdr_out_tvalid`` high from the first beat until the second beat
  moves,
* holds ``hdr_out_tvalid`` low in every cycle in which the core reset acts.

The output TKEEP, TDATA zeroing and the error header are defined in
:doc:`specification`. With ``hdr_out_tready`` held high, a six-bundle header
leaves its first beat exactly 13 cycles after its first input beat moved.

Register port
-------------

A transfer is a four-phase handshake on ``mgmt_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid from the same edge and stays valid while
   ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises the next request only after
   it sees ``reg_ack`` low.

An access to a status or reserved address, or to a memory that no list
reads and no waiting header holds off from the request until ``reg_ack``,
raises ``reg_ack`` within 16 ``mgmt_clk`` cycles of the request. ``reg_ack`` stays low while the management reset acts.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words. A row word ``k`` holds bits ``32k+31:32k`` of
the row.

===============  =======================  ===========================================
address          target                   access
===============  =======================  ===========================================
0x0000-0x1FFF    bundle memory            row = addr[12:3], word = addr[2:0];
                                          words 0 to 5 (word 5 commits), 6 and 7
                                          are reserved
0x2000-0x2FFF    action-data memory       row = addr[11:2], word = addr[1:0];
                                          word 3 commits
0x3000-0x3FFF    template memory          row = addr[11:4], word = addr[3:0];
                                          word 15 commits
0x4000           identification           read only, 0x4D414531
0x4001           ``N_SLOTS``              read only
0x4002           headers sent             read and write, 32 bits, wraps
0x4003           malformed packets        read and write, 32 bits, wraps
0x4004           list-length errors       read and write, 32 bits, wraps
0x4005           revision                 read only, 0x00000102 (major 1, minor 2)
0x4006           intake control and       bit 0 ``pause`` read and write, bit 1
                 status                   ``idle`` read only, bits 31:2 read 0
all others       reserved                 writes are ignored, reads return 0
===============  =======================  ===========================================

A write to a memory word below the commit word stores it in the staging
buffer at position ``word``. A write to the commit word writes the row from
staging words 0 to ``word - 1`` and the written word. A read of a memory
word reads the row from the macros and returns that word. A read of a
reserved bundle word (6 or 7) returns 0 without a memory cycle. Writes to read-only and
reserved addresses are acknowledged and have no effect.

Status counters
~~~~~~~~~~~~~~~

The headers-sent counter counts every header, error headers included, whose
second output beat has moved. The malformed counter counts every malformed
packet when its last beat moves. The list-length counter counts every list
whose head bundle holds a length of 0 or 7, when the bundle is read. A
header is counted at the edge after its second output beat moves, a
malformed packet at the edge at which its last beat moves, and a list-length
error at the edge after its list starts.

Each counter is 32 bits wide and wraps. The core does every read and write of
0x4000 to 0x4007 at the second ``clk`` edge after the one at which its
synchronizer first shows the request level high. We call it the access edge
below.

* A write to 0x4002, 0x4003 or 0x4004 loads the counter with the whole
  written word at the access edge. Software clears a counter by writing 0.
  An event at the same edge is not counted, so the counter holds exactly the
  written word afterwards and counts on from it with the next event.
* A read captures all 32 bits into the core's read-data register at the
  access edge, as they stood before that edge, and holds them while the done
  level crosses back. The value read therefore leaves out an event counted
  at the access edge, and the two halves of one read always come from the
  same cycle.

Each counter counts at most one event a cycle, since its register is clocked
once per event. The event rates that the block can reach are lower. The
issue rules of :doc:`specification` start one list, and so one header or one
error header, at most every three cycles, and the six credits bound what can
pile up behind a stalled output:

=====================  ========================================  ==========
counter                worst event rate, and what reaches it     wrap time
=====================  ========================================  ==========
headers sent (0x4002)  one in 3 cycles sustained, 333 Mpps       12.9 s
                       (back-to-back lists of 1 to 3 bundles).
                       Two events may come 2 cycles apart, and
                       after a stall the held headers leave one
                       in 2 cycles.
malformed (0x4003)     one in 3 cycles sustained, 333 M/s        12.9 s
                       (one-beat fragments, each of which
                       starts an error header). Two events may
                       come 2 cycles apart.
list-length errors     one in 3 cycles sustained, 333 M/s        12.9 s
(0x4004)               (back-to-back lists whose head holds 0,
                       run as one bundle), never closer than 3
                       cycles
=====================  ========================================  ==========

A wrap time is 2^32 events at the sustained rate with ``clk`` at 1,000 ps.
Closer events come only in
bursts, which add at most six events (the six credits) over any stretch of
one event in three cycles, and that changes no figure above. Software that
reads a counter at least once every 12 s sees every wrap, and the difference
of two reads taken modulo 2^32 is then exact. At the 166.7 Mpps of the
six-bundle workload the headers-sent counter wraps after 25.8 s.

Each reset alone acts on the counters as follows:

* The core reset clears all 32 bits of every counter, at every edge at
  which it acts. A counter write that meets it lands either before the
  reset, and is cleared with the counter, or after it, and the counter then
  holds the written word. The host sees one acknowledge either way. The
  reset's first acting edge decides which:

  - A reset that acts at the access edge or earlier finds the write not
    done. The core does it when it leaves reset and sees the request still
    high, and the counter holds the written word after the reset.
  - A reset whose first acting edge is after the access edge finds the write
    done. The core keeps the access's done level through the reset until the
    request falls, so the write is not done again and is lost with the
    cleared counter.

  A read that meets the core reset is decided the same way. One whose access
  edge comes before the reset's first acting edge returns the word loaded at
  that edge, and the core reset never reloads the read-data register while
  the done level is high. Any other read is done after the reset and returns
  the counter as it then stands. Software that resets the core therefore
  writes each counter again after the reset before it relies on it.
* A management reset alone does not touch the counters, which go on
  counting. A write whose request fell before the core did the access has no
  effect, and a write that the core had done stays done.

The first access after either reset ends is served as any other access. A
read returns the counter as it stands when the core does it, and a write
loads it.

After power-up the request registers hold unknown values until the
management reset acts, so the core may take one access from them (see
:doc:`specification`, "Resets"). That access may be a write that loads a
counter, so software writes each counter (0 clears it) after both resets
before it relies on the count.

Revision register
~~~~~~~~~~~~~~~~~

The revision register at 0x4005 reads 0x00000102, and a write to it is
acknowledged and changes nothing. The word names the revision of the
function (major 1, minor 2), not the release of the layout. Release 1.0
reads 0 at this address, releases 1.1 to 1.4 read 0x00000101 and releases
1.5 and 1.6 read 0x00000102, so software tells a release with the intake
pause from the earlier ones by reading this register. Releases that read the
same word cannot be told apart by software. They need not be, because they
behave identically at the ports, except where release 1.6 keeps a finished
access through a core reset, which software handles the same way in every
release (see `Releases`_). 0x4007 is reserved and reads 0.

Intake control and status
~~~~~~~~~~~~~~~~~~~~~~~~~

0x4006 holds ``pause`` in bit 0 and ``idle`` in bit 1. Bits 31:2 read 0 and
a write ignores them, and a write to bit 1 changes nothing. The core does
reads and writes of 0x4006 at the access edge, as for the counters. A host
that rewrites a list in place writes 1, polls until a read returns 3
(``pause`` and ``idle``), rewrites the rows and writes 0.

With ``pause`` written at access edge ``A``, the input link behaves as
follows (``A+k`` is the ``k``-th ``clk`` edge after ``A``):

===========================  ================================================
write                        first beats on ``hdr_in``
===========================  ================================================
1, ``pause`` was 0           may still move at ``A`` and ``A+1``; none at
                             ``A+2`` or later until ``pause`` is 0 again
0, ``pause`` was 1           none at ``A`` or ``A+1``; may move from ``A+2``
                             on, at the edges that the issue rules allow
same value as ``pause``      no change
===========================  ================================================

A second beat of a header whose first beat has moved, and every beat of a
malformed packet up to its TLAST, are taken as in release 1.4 whatever
``pause`` is. ``hdr_in_tready`` is a register output, so it shows the
intake's state one edge after the ready register decides it: it is low in
the cycle after ``A+1`` unless the receiver waits for a second beat or drops
a packet.

A read with access edge ``X`` returns ``idle`` = 1 exactly when, before
``X``, the receiver waited for a first beat (not inside a header, a drop run
or a held one-beat packet) and all six credits were back. A header returns
its credit at the edge after its second output beat moves. If the last
header's second output beat moves at ``L``, reads with access edge ``L`` or
``L+1`` return ``idle`` = 0 and reads from ``L+2`` on return 1, as long as
no first beat moves in between. Output backpressure holds a header, and its
credit, for as long as it lasts, so ``idle`` stays 0 until that header has
left.

Each reset alone acts on ``pause`` as follows:

* The core reset clears ``pause`` at every edge at which it acts, so the
  intake is open after a core reset unless a write of 1 lands after it. A
  write to 0x4006 that meets the core reset has the two outcomes of a
  counter write (see `Status counters`_): done after the reset and in force
  if the reset acts at the access edge or earlier, and otherwise done before
  the reset and cleared. Software writes 0x4006 again after a core reset.
* A management reset alone leaves ``pause`` as it is, so a paused intake
  stays shut through it. A write whose request fell before the core did the
  access has no effect.

After power-up the spurious access from the unknown request registers (see
`Status counters`_) may set ``pause``. After both resets the host writes
0x4006 while it loads the memories, 0 to open the intake, and until then the
intake may be shut.

Requests that meet
------------------

==============================================  ==============================================================
case                                            outcome
==============================================  ==============================================================
commit and list read of the same memory in      the list read goes first and the commit waits for a cycle
one cycle                                       with no list read of that memory
commit of row R and a list that reads R         the list sees the bundle wholly old or wholly new: new if the
                                                commit's cycle came before the read's edge, old otherwise
commit to a template row while a header waits   the template is read at the edge given in the pipeline table,
to push it                                      and a commit done before that edge is seen
read-back during traffic                        waits for a free memory cycle like a commit, and returns the
                                                row as it stood at that cycle
staged words from different memories            one staging buffer serves all three memories, so a word
                                                keeps whatever was last staged at its position; the host
                                                writes every word of a row before its commit word
two slots of one bundle write one word          the higher slot's result is written
a slot writes a word that another slot of the   the reader sees the word as it stood before the bundle
same bundle reads
a counter read while the counter increments     the read leaves out an event counted at its access edge
a counter write and the counter's event in one  the written word is loaded and the event is not counted
core cycle
management reset during an access               the access is done or not done as a whole; the host repeats
                                                it after the reset
core reset during an access                     an access whose done level rose before the reset's first
                                                acting edge keeps it until the request falls and is not
                                                done again, and a read returns the word of its access edge;
                                                any other access is done again after the reset (see "Status
                                                counters" for a counter write); the host sees one
                                                acknowledge; staged words survive
a write of ``pause`` = 1 at the edge at which   the first beat moves and its header runs; one more first beat
a first beat moves                              may move at the next edge, and none after it
a read of ``idle`` while the last header        reads with access edge up to ``L+1`` return 0 and later
leaves (second output beat at edge ``L``)       reads return 1
management reset while paused                   ``pause`` stays 1 and the intake stays shut
core reset while paused                         ``pause`` is cleared and the intake opens after the reset
core reset during a write to 0x4006             the two outcomes of a counter write: done again after the
                                                reset and in force if the reset acts at the access edge or
                                                earlier, otherwise done before it and cleared; software
                                                writes 0x4006 again
==============================================  ==============================================================

Payload pass-through
--------------------

``pay_out_data`` and ``pay_out_side`` equal ``pay_in_data`` and
``pay_in_side`` of two ``clk`` edges earlier, in every cycle and through
either reset.

Scan
----

In functional mode ``scan_en`` is 0 and ``scan_in`` has no effect. In the
RTL ``scan_out`` is tied low. The layout flow stitches the 32 chains and
connects ``scan_in[i]`` and ``scan_out[i]`` to chain ``i``. The chain order
is written by the flow for the scan shift simulation.

Releases
--------

The releases share the outline, pins, pin order and supply pins, and differ
in function only at the register port.

=======  ========  ============================  =================================================
release  commit    implementation                register port
=======  ========  ============================  =================================================
1.0      743e18e   original layout               counters 16 bits wide and read only, bits 31:16
                                                 read 0, and writes to the counters have no
                                                 effect. 0x4005 is reserved and reads 0. A
                                                 counter wraps in 218 us at the sustained rate,
                                                 so only polls at most 218 us apart see every
                                                 wrap.
1.1      676d575   ECO of the 1.0 layout         as described in this document, except that
                                                 0x4006 is reserved and reads 0, the revision
                                                 reads 0x00000101, and a core reset can repeat a
                                                 finished access as in release 1.5
1.2      872b6e1   new layout for lower power    unchanged from 1.1
1.3      34384d3   new layout at 1,000 ps        unchanged from 1.1
1.4      ef5368a   new layout with spare cells   unchanged from 1.1
1.5      f7a0568   metal-only ECO of the 1.4     intake control and status at 0x4006, revision
                   layout                        0x00000102. A core reset whose first acting edge
                                                 comes after an access's done level rose can make
                                                 the core do the access again, and a read can then
                                                 return a word that changed under the management
                                                 side's capture edge.
1.6      current   new layout of the 1.5         as described in this document
                   function with the core
                   reset's handshake mended
=======  ========  ============================  =================================================
