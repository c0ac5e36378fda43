Run 01: first synthesis and the choice of N_SLOTS
=================================================

The plan sized the block at about 50,000 cells with four ALU slots per
bundle and left ``N_SLOTS`` open between 3 and 6 until a trial synthesis gave
the area. We synthesized the full RTL at every value, at the slow corner with
LVT first, registers kept by name and polarity, and the functional SDC
(``make synth N_SLOTS=n``, one run each, 4 threads, about 7 s a run).

=======  ======  =========  =======  ================  ==========
N_SLOTS  cells   no buffer  flops    cell area (um2)   SLVT share
=======  ======  =========  =======  ================  ==========
3        41,838  41,664     10,762   not recorded      2.5%
4        45,996  45,840     10,951   6,954.8           1.4%
5        48,769  48,557     11,124   7,354.1           2.1%
6        51,794  51,512     11,293   not recorded      2.5%
=======  ======  =========  =======  ================  ==========

Each slot adds about 3,000 cells: its operand selects over 32 vector words,
its ALU, and its share of the per-word write select. The realign network
(about 20,000 cells with its 1,024-bit rotator and merge) and the output
register with its skid buffer (three slots of 1,053 bits) are the same at
every value.

We set ``N_SLOTS`` to 5, the value nearest the estimate of 50,000 cells. The
plan's size is corrected to 48,769 synthesized cells. With five slots each
slot field has 32 bits and the immediate 16 bits.

The synthesis estimate of the layout meets 1,111 ps with 13 ps to spare at
N_SLOTS 5. Its latest path is the forwarding loop, from a predecode register
(``u_decode``) through operand select, ALU and write select into a working
vector word (``u_execute.g_word[3].data[27]``), at 1,045 ps of arrival. The
next paths in the list end in the realign input register and, from
``hdr_out_tready``, in the output register's keep bits. The ideal-wire slacks
that the same report prints before repair (worst -148 ps) are not a layout
figure.

The flop count (11,124) is above the plan's 9,550. The output side holds
three full header slots, where the plan counted two, and the predecode
register holds one-hot selects for five slots.
