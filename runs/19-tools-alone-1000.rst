Run 19: the release 1.2 flow at 1,000 ps, nothing else changed
===============================================================

Run 19 runs the whole flow of commit ``042f955`` (release 1.2's RTL, flow and
settings; limits, design.json and constraints at 1,000 ps) from synthesis to
the routed and repaired database, in a clean checkout with an empty
``build/``: ``make synth && make final``, 183 s at the flow's fixed thread
counts. It shows what synthesis, placement, the clock tree and repair do by
themselves with the new clock. Its routed database was then timed by
sign-off: ``signoff run signoff/mansoura_ae.toml --only timing --out
build/signoff/run19``.

Stages
------

======================  ==========  ==========  ===========  ===========================
stage                   setup, SS   hold, FF    hold cells   note
======================  ==========  ==========  ===========  ===========================
synthesis               (+4 est.)   -           -            49,184 cells, 11,172 flops,
                                                             SLVT 3.7% (1.2: 48,821)
placement               +65.7       -7.8        -            SLVT 12.1% of cells
clock tree              +23.9       +5.1        3,097
shift-mode hold         -           +5.5        359
global route            +36.4       +5.7        1,996        no overflow (3,131 gcell
                                                             edges over the adjusted
                                                             capacity, all with free
                                                             tracks)
detailed route          +43.1       +4.5        -            0 router violations
routed repair           +43.1       +6.0        122          66,211 cells, 9,985.4 um2
======================  ==========  ==========  ===========  ===========================

(the flow's own timer, functional mode, in ps)

Sign-off on the routed database
-------------------------------

Seven timing checks pass; ``slack`` fails on hold in the shift mode at FF
alone: -4.4 ps on 4 of 24,616 endpoints (-9.3 ps in all), each from
``u_reg_port.request_addr[n]`` (management tree) to ``u_reg_port.addr[n]``
(core tree). In the shift mode both clock pins carry the tester clock, so
these are ordinary paths with a hold check, which the functional
constraints remove. Setup is +50.0 ps in the functional mode at SS (goal at
least 20), +165.9 at TT and +209.3 at FF; functional hold is +6.3 ps at FF
(goal at least 5).

Other figures of the routed database: SLVT 12.98% of the cells (8,597 of
66,212; limit 25%; release 1.2: 5.81%); hold buffers 5,574 cells, 4.69% of
the cell area (1.2: 4,257 and 3.38%); clock insertion at SS, flops nominal
219.7 to 268.3 ps, latest 289.0 ps, macro pins nominal up to 294.2 ps,
latest 318.0 ps (limit 350); skew of the nominal arrivals 48.6 ps over the
flops and 74.5 ps over all sinks at SS, 44.6 ps at FF (limit 80); clock
report pass.

Path classes
------------

The class tables at the clock tree and at global route come from
``make path-classes`` sessions that route the stage's database globally
afresh and estimate parasitics from that route; they differ from the
stage's own figures above (the flow's clock-tree stage reads placement
estimates, and its global-route figure comes after repair on its own
route). They rank classes only (review S2). Setup, SS (failing / WNS / TNS
in ps, endpoints under 20 ps in brackets):

==================  =============================  ===========================  =========================
class               clock tree (9_cts)             global route (11_grt)        routed, sign-off's SPEF
==================  =============================  ===========================  =========================
forwarding loop     753 / -96.2 / -29256.4 (855)   27 / -51.5 / -263.6 (152)    0 / +68.6 / 0.0 (0)
decode to execute   91 / -56.4 / -2080.0 (111)     1 / -1.6 / -1.6 (22)         0 / +72.1 / 0.0 (0)
realign             511 / -116.8 / -24595.0 (519)  44 / -30.7 / -382.6 (224)    0 / +68.3 / 0.0 (0)
header input        0 / +11.6 / 0.0 (3)            0 / +29.6 / 0.0 (0)          0 / +46.7 / 0.0 (0)
header output       0 / +38.0 / 0.0 (0)            0 / +92.2 / 0.0 (0)          0 / +89.5 / 0.0 (0)
payload input       1 / -1.4 / -1.4 (8)            0 / +37.5 / 0.0 (0)          0 / +67.3 / 0.0 (0)
payload output      1 / -18.8 / -18.8 (1)          0 / +1.4 / 0.0 (1)           none within 100 ps
clock-gate enables  2 / -88.4 / -157.3 (2)         0 / +30.7 / 0.0 (0)          0 / +53.3 / 0.0 (0)
register port       11 / -67.5 / -261.3 (22)       1 / -7.3 / -7.3 (2)          none within 100 ps
other ports         0 / +26.3 / 0.0 (0)            0 / +69.1 / 0.0 (0)          none within 100 ps
other core paths    0 / +35.5 / 0.0 (0)            0 / +85.1 / 0.0 (0)          none within 100 ps
==================  =============================  ===========================  =========================

Hold on the routed database (failing / WNS / TNS, endpoints under 5 ps):
every class passes at every corner but the shift mode at FF, 4 / -4.4 /
-9.5 (7), all of them register-port bits. The functional classes' worst
are +6.3 ps (other core paths), +6.6 ps (register port) and +6.9 ps
(forwarding loop) at FF. No SRAM read path, and no write into a macro,
comes within 100 ps of setup.

The class timer reads +46.7 ps (header input, ``hdr_out_tready`` into the
deparser-side skid registers) where sign-off reads +50.0 ps. The 20 worst
routed setup paths are header inputs into the output skid registers and
into the bundle memories' clock-gate enables (+46.7 to +68.5 ps), then the
first core path, decode to realign, at +68.3 ps (22 cells, 813.7 ps of cell
and 44.9 ps of wire delay, 3 LVT, 3 RVT and 16 SLVT cells).

What it shows
-------------

* The tools close setup at 1,000 ps by themselves: synthesis and repair at
  the new clock give +50.0 ps at sign-off, against -30.6 ps for release
  1.2's layout (run 18), for 363 more cells at synthesis, SLVT at 12.98%
  rather than 5.81%, and 1,317 more hold cells.
* Every class that fails in run 18 passes with 68 ps or more; the header
  input is now the worst class, as in release 1.0.
* The only failing item is hold in the shift mode on four register-port
  bits after routing (-4.4 ps), which the flow repairs before routing
  only. Global-route and clock-tree estimates put the forwarding loop and
  realign 100 to 180 ps below their routed figures, so run 19's order of
  classes before routing would have sent measures to the wrong place
  (review S2).
