Run 06: first whole sign-off, on the first routed layout
========================================================

We ran the whole sign-off once on the first routed DEF and GDS of run 04
(copied aside, with the configuration pointed at the copies), to learn
every miss at once: ``signoff run`` on that configuration, 4 threads,
39 minutes. It ended in SIGNOFF FAIL with 26 checks passed and three
failed::

    FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 119 pins over; worst u_execute.g_word[18].u_gate.u_icg/SE 0.5455 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
    FAIL  slack        30 of 36 items passed
        fail setup/func/SS: -0.76112 ns (at least 0), scan_in[0] to u_reg_port.request_addr[4]$_DFF_P_/SI; 2 of 24537 endpoints miss
        fail hold/shift/SS: -0.10567 ns (at least 0), u_reg_port.request_addr[4]$_DFF_P_/QN to u_reg_port.addr[4]$_DFF_P_/D; 35 of 24499 endpoints miss
    ERROR record       0 of 1 items passed (no runs/signoff.csv yet)

Every other check passed, among them bench, gatesim, coverage, mutants,
equiv, rtl, crossings, lvs, drc, routing, ir (1.62%), clocks and sdc. No
miss pointed at the RTL.

The misses had four causes, all in the flow or the constraints:

* The ``scan_en`` tree was not repaired for slew, because the layout tool's
  timer shows no slew on a net held by case analysis. The flow now runs
  every slew repair with that case analysis lifted (run 05).
* The buffer on ``scan_in[0]`` was taken out by a later setup repair. The
  scan input buffers are now kept (run 05).
* Chain 0 starts in the management flops, but its input delay counted from
  the core clock, so the path crossed the asynchronous clocks. It now
  counts from the management clock. The second functional miss, the lockup
  latch into the first core flop's scan input, now has the one-cycle bound
  of the other crossings and no hold check, with its reason in the SDC.
* The handshake registers are timed flop to flop in shift mode, where both
  clocks are the tester's clock but come through their own trees. Hold is
  now repaired in shift mode as well (run 04, second DEF).

The CI gate also found both reset synchronizers' first flops unconstrained
in the layout tool's timer, although sign-off's own check passed them. Each
reset pin now has a zero input delay on its synchronizer's clock, which
keeps the one-cycle bound as a clocked path.

The results of the fixes are in run 07.
