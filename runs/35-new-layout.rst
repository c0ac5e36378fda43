Run 35: the 1.5 function with the mended core reset, laid out afresh
=====================================================================

Release 1.5's core reset could make the core serve a finished register
access again. A 4-cycle core reset that first acted one edge after a status
read's access edge ``X`` cleared done after one cycle, which the management
side had already sampled, and cleared the core's request synchronizer. The
core left reset with the request still high, read the cleared counter again
and reloaded ``core_rdata`` at ``X+8``, 0.1 to 0.9 ns before the management
edge that loads the answer. The host read 0 for 0x4002 and 2 for 0x4006.
Writes and memory accesses were repeated the same way.

The fix (``fe3432a``) takes the reset off the core's request synchronizer
and keeps state DONE and the done level through a core reset while the
synchronized request is high. An access whose done level has risen is never
done again, and one whose done level had not risen is done after the reset
as before. A metal-only change on release 1.5 would have stacked a second
ECO on the first, so we folded the 1.5 patches into ``rtl/``, ``model/`` and
``tb/`` (``63a496f``) and laid the block out once from synthesis with the
unchanged floorplan, flow and spare plan.

Flow
----

``make synth`` and ``make final gds`` ran in 6 min 8 s at the flow's thread
counts. The flow's own figures:

=====================  ==============================  =====================
stage                  setup WNS (SS) / hold WNS (FF)  cells, utilization
=====================  ==============================  =====================
placement              not timed                       60,485, 54.31%
clock tree             +40.7 / +5.2 ps                 65,140, 55.48%
global route           -9.0 / +5.9 ps                  68,416, 56.24%
detailed route         +39.6 / +4.3 ps                 68,416, 56.24%
routed repair (final)  +39.6 / +8.0 ps                 68,459, 56.25%
=====================  ==============================  =====================

The router left 0 violations on 1,246,004 um of signal wire. The global
route's estimate missed setup by 9.0 ps on one end, which the detailed
route's extraction did not confirm, as in earlier layouts.

Sign-off
--------

``signoff run signoff/mansoura_ae.toml --only slack,electrical`` on the
final DEF passed both checks in 12.5 minutes: setup +45.6 ps at SS, hold
+7.0 ps. The whole configuration then ran with ``--record`` in a clone of
``3afc885`` that shares this build (lock not applicable there, since no
folder of locked files lies beside it):

=====================================  ==============================
figure                                 run 35
=====================================  ==============================
verdict                                SIGNOFF PASS, 29 checks (lock,
                                       frozen, antenna, levels, record
                                       not applicable), 4,648 s
setup, SS / hold, worst corner         +45.6 ps / +7.0 ps
power over the traffic window          74.67 mW (11,087 to 14,738 ns)
IR drop, VDD / VSS                     1.72 / 1.32%
throughput, latency                    166.67 Mpps, 13 cycles
synthesized, placed cells              48,961, 68,578
cell area, wire                        10,283.8 um2, 1,244,611 um
clock latency, skew (sign-off)         256.9 ps, 34.7 ps
mutants                                30 of 30, control 20 of 20
coverage                               388 of 390 lines, 229 of 231
                                       branches
faults                                 3 of 3, the handshake copy
                                       among them
=====================================  ==============================

Against release 1.5 (run 34) setup fell from +64.3 to +45.6 ps, still 25.6
ps above the goal, and power rose from 73.03 to 74.67 mW. The new placement
differs everywhere, so these are the spread of a new layout, not the cost of
the mended reset, which adds a few gates. The two uncovered branches are a
request that falls while an access waits for its memory (``PENDING``) or
reads it (``READING``), which no bench run reaches now. The figures were
written to ``runs/signoff.csv``. The whole configuration had first run in
a clone of ``fe3432a`` without ``--record`` and was stopped after its
``corners`` check, all passing, when the record was needed.

The synthesized netlist has 48,961 cells, against 49,364 for release 1.5's
patched RTL and 49,166 for release 1.4's. We did not trace the difference
of 403 cells to the change of a few gates in the register port.

Tests
-----

The reset-write bench gained 32 reads through a minimum-length core reset
and lost its free window (``5235933``). On the register port of release 1.5
every run failed, first at ``X+1``: "read of 4002 after a write of
8a7f51db: the host read 00000000, expected 8a7f51db (the other outcome)".
On the mended port 12 of 12 runs pass. The main bench passes its twelve
runs, and the four-state reset check passes on the RTL, the synthesized
netlist and the final netlist (7 of 7 accesses, 18 macros, no unknown
enable).

Not checked in this run: the project's own layout checks (clock report,
SLVT share, scan shift simulation, spares), which run 36 runs in ``make
signoff``.
