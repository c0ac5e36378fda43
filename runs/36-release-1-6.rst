Run 36: release 1.6 from a clean clone
======================================

Release 1.6 is commit ``2fc6c16``. We cloned the release candidate into
``/work/rel16``, beside the folder of locked files, with ``build/`` linked
to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That
is the whole of ``make signoff`` (synthesis to GDS, views, pictures, the
sign-off command and every own check) with the release bars applied in its
sign-off run, so it stands for both release commands in one run.

The first attempt, on ``529bac4``, built everything from synthesis and
failed the lock check (2 of 3 items): folding release 1.5's bench changes
into the locked model and bench had changed three locked files. We stopped
it, put the locked files back and made the bench read patched copies
(``2fc6c16``), pulled that commit into the same clone and ran ``make
signoff SIGNOFF_FLAGS=--release`` again. Stages rerun only when the content
of their inputs changes, and the fix touched no input of synthesis or the
flow, so the second run reused the first one's netlist, layout, views and
pictures and ran the sign-off command and the own checks anew.

=====================================  ==============================
result                                 run 36 (second run)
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
scan shift simulation                  32 chains of 352 to 353 flops
                                       and the lockup latch, pass
four-state reset check                 pass on RTL, synthesis and the
                                       final netlist
reset-write bench, sweep, faults       12 of 12, 123 of 123, both
                                       damaged copies fail every run
Liberty views against port budgets     FAIL: payload out, 3 of 18
                                       groups (below)
every other own check                  pass
=====================================  ==============================

The one miss is our own check of the Liberty views against the port
budgets (``make lib-budgets``)::

   SS     payload out   clk   558.0  256.9   698.9    500  -14.2  MISS    pay_out_data[29], min clock-to-output   242.7 at pay_out_data[201]
   TT     payload out   clk   414.0  189.4   775.4    500  -33.1  MISS    pay_out_data[51], min clock-to-output   156.2 at pay_out_data[201]
   FF     payload out   clk   332.0  152.0   820.0    500  -44.6  MISS    pay_out_data[51], min clock-to-output   107.4 at pay_out_data[201]
   lib budgets: FAIL, 3 of 18 groups short of their budget

The payload output ``pay_out_data[201]`` changes 14.2 ps before the mean
clock arrival at SS, where the budget, counted from that arrival with a
minimum output delay of 0, allows none. Its flop hangs on an early leaf of
this layout's clock tree, and no flow stage repaired the port's hold against
the mean arrival. Sign-off's port budget and skew checks pass, and why they
and this check disagree here was not traced. We had no time left in this session to trace the flow's port hold repair or to try
a repair, so the miss stands in ``tb/pending`` and release 1.6 is not signed
off. Releases 1.4 and 1.5 passed this check.

Later finding (run 37): the miss was a fault of the check, not of the
layout. The check read each output table at the external load alone, below
the table's first index (the pin's own port net), and extrapolated. Read at
the pin's capacitance plus the external load, ``pay_out_data[201]`` changes
212 ps (SS) and 168 ps (FF) after the mean arrival.

The pictures that the run made are byte-identical to those committed from
run 35's layout, and the final DEF equals run 35's (sha1 ``f4d98a77``).
