Run 27: the first whole sign-off with spares, and the late macros
==================================================================

Run 26's layout repaired once more with 5 ps added to ``mgmt_clk``'s hold
uncertainty during the routed repair, and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` on main (uncommitted sources of ``cfa128f``, the
sign-off configuration with the spare flops' D held). The routed repair
added 18 hold cells instead of 16, and the flow then read every ``reg_*``
input at +13.2 ps or more at FF.

Sign-off gave SIGNOFF PASS (30 checks; frozen, antenna, levels and record
not applicable, the record being written):

=====================================  ============  ============
figure                                 run 27        release 1.3
=====================================  ============  ============
setup, SS                              +40.6 ps      +49.96 ps
hold, FF, both modes                   +6.1 ps       +7.3 ps
power over the traffic window          73.01 mW      72.68 mW
IR drop VDD / VSS                      1.35 / 1.04%  1.50 / 1.14%
placed cells (sign-off)                68,269        66,240
cell area (sign-off)                   10,188.4 um2  9,987.6 um2
=====================================  ============  ============

The worst hold ends at FF are now ``scan_in[20]`` into an output skid flop
(+6.1 ps) and the register port's inputs (+6.7 ps). ``equiv`` passed with
the spare flops' D held, and ``rtl`` with no point left to random cycles.

Own checks
----------

``make signoff`` took 53 min and exited 1 on one own check, the clock
report:

.. code-block:: text

   clock report: clk macro slow 18 244.0 304.5 327.6 60.6
   clock report: clk flop slow 11201 221.7 277.1 296.1 55.4
   clock report: clk all slow 11219 221.7 304.5 327.6 82.9
   clock report: FAIL: clk at slow: skew 82.9 ps over 80 ps

Every other own check passed, ``make check-spares`` among them (worst reach
17.80 um, from ``rebuffer7817`` to ``spare_g04_inv_1``), and the SLVT
share was 17.22% (11,754 of 68,269 cells, limit 25%; release 1.3 12.98%).
We did not break down where the extra SLVT cells came from.

Why the macros were late
------------------------

The earliest sinks are payload output flops on one early leaf, as in
release 1.3 (``u_payload.pay_out_data[183]`` at 221.7 ps). The latest are
the three bundle macros of slice 1, up to 304.5 ps, 10 ps later than in
release 1.3. Tracing the latest one at SS:

==================================================  ===========  ==========
pin                                                 cell         arrival
==================================================  ===========  ==========
``clkbuf_leaf_73_clk/A``                            BUFx12f      192.5 ps
``u_bundle_mem.g_bank[2].g_slice[1]...u_icg/CLK``   ICGx4        230.4 ps
``u_bundle_mem.g_bank[2].g_slice[1]...u_macro/clk``  fakeram      304.6 ps
==================================================  ===========  ==========

Each macro's own clock gate takes 59 to 74 ps to drive the macro's 25 fF
pin through up to 42 um of wire in its channel, and this one also hangs on
a leaf net whose driver is 45 um away (38 ps of wire). On run 27's layout,
swapping the 18 macro gates for ICGx8DC in a scratch session, with the same
parasitics, moved the macros from 244.0-304.6 ps to 225.8-285.7 ps.

The clock stage now swaps each macro's gate for an ICGx8DC
(``macro_clock_gate``, commit ``2d75ef4``) before hanging it on its leaf,
and the whole flow ran again as run 28.
