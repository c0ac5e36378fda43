Run 07: whole sign-off passes
=============================

With the fixes of run 06 in the constraints and the flow, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every stage whose inputs had changed (from
the floorplan on, since the functional SDC feeds every stage), ran the
sign-off command and then the project's own checks. The sign-off ended in::

    SIGNOFF PASS mansoura_ae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed, each also failing on its bad input as it must.
The record check was not compared because this run wrote
``runs/signoff.csv`` first.

=========================================  ===============  ===============
Figure                                     run 06           run 07
=========================================  ===============  ===============
Setup slack, worst mode and corner (ns)    -0.761           +0.072
Hold slack, worst mode and corner (ns)     -0.106 (shift)   +0.005
Slew violators at SS                       119              0
Cell area (um2)                            9,763            9,886
Placed cells                               65,655           65,628
Clock latency, mean at SS (ns)             0.248            0.230
Static IR drop                             1.62%            1.82%
Power (mW, typical corner)                 96.9             96.7
Router violations, DRC markers             0, 0             0, 0
=========================================  ===============  ===============

The project's clock report on the final layout gives, at SS, insertion of
217.6 to 264.9 ps at the flops and 187.0 to 279.8 ps at the macro pins, and
71.9 ps of skew across all of them (45.7 ps at FF). Hold buffers take 4.17%
of the cell area, the SLVT share is 8.75% and the scan shift simulation
passes through all 32 chains of 347 and 348 flops.

Every path through a fakeram rests on the macros' typical-only timing
view, so those slacks are estimates, and so are the power and IR figures,
which take the macros' power from their Liberty and the estimates of the
limits.

This run reused build results from earlier runs where their inputs were
unchanged. A run of ``make signoff`` from a clean clone of the same commit
follows in run 08.
