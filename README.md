# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, and the chip places four copies. Releases up
to 1.2 are timed at 1,111 ps (0.9 GHz) at SS; the head of `main` builds
the work of release 1.3, the same function at a 1,000 ps (1.0 GHz) core
clock in the same slot.

<img src="runs/units.png" width="640" alt="Release 1.2 placement coloured by unit: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**The head of `main` builds the 1.3 work, not a release.** Its limits,
design.json and constraints hold the core clock at 1,000 ps. Run 18 timed
release 1.2's layout at 1,000 ps (setup -30.6 ps, decode through the ALUs);
run 19 ran the 1.2 flow from synthesis at 1,000 ps and closed setup by
itself (+50.0 ps); run 20b added a routed hold repair in the shift mode and
reads +50.5 ps setup and +8.0 ps hold by sign-off's slack check
([runs/18](runs/18-baseline-1000.rst), [19](runs/19-tools-alone-1000.rst),
[20](runs/20-measures-1000.rst)). The bench now decides the counter access
edge at any core period (its `registers` run passes at every period from
800 to 1,200 ps in 10 ps steps). Run 21, the first whole `make signoff` at
1,000 ps, on commit `71bf2fd` in a fresh clone, gave SIGNOFF PASS (30
checks, every goal met: setup +50.5 ps, hold +8.0 ps, power 72.74 mW, IR
1.50%) ([runs/21](runs/21-first-signoff-1000.rst)); `tb/pending` lists
what is open before a release. The 1.3 figures below come from runs 19 to
21 as named; run 21 built commit `71bf2fd`, and later commits change no
design, constraint or flow file but the bench's read limit (`1c2e445`).

**Release 1.2 is commit `872b6e1`.** It lays the 1.1 function out afresh
in the same slot, with a clock gate in front of each SRAM macro, and draws
68.97 mW over the workload's traffic window against 104.77 mW for the same
function through the release 1.0 flow and 106.08 mW for release 1.1 (an
estimate, see [Power](#power)). Run 17 signed it off in a clean clone:
`make signoff` and `signoff run signoff/mansoura_ae.toml --release` both
gave SIGNOFF PASS (31 checks) with nothing pending, and every own check
passed ([runs/17](runs/17-release-1-2.rst)). Its figures below come from
run 16, whose final DEF run 17 rebuilt byte for byte. Later commits add
only run 17's record, documents' figures and this README's wording.
Release 1.1 is commit `676d575` and release 1.0 is commit `743e18e`. The
block is flat, so sign-off's timing is its flat timing.

## Releases

Every release fits the same slot: outline, pins, pin order and supply pins
are release 1.0's, and the register map is 1.1's from release 1.1 on.

| release | commit | what it is | signed off in |
|---|---|---|---|
| 1.0 | `743e18e` | first layout; 16-bit read-only status counters | run 10 |
| 1.1 | `676d575` | 32-bit writable counters and the revision register, as an ECO on the 1.0 layout | run 13 |
| 1.2 | `872b6e1` | the 1.1 function laid out afresh for lower power at full traffic: a clock gate in front of each macro | runs 16 and 17 |

An older release is rebuilt from its commit in a clone made in an empty
directory (not beside a folder of locked files), whose `build/` is empty:
sign-off then holds it to the limits and bench committed with it, since the
present locked limits hold the 1.3 clock. At `872b6e1`, `make signoff`
builds release 1.2 and signs it off, and `signoff run
signoff/mansoura_ae.toml --release --out build/signoff/release` is its
release run. At `743e18e`, `make signoff` builds release 1.0 from synthesis to
GDS and views and signs it off, and `signoff run signoff/mansoura_ae.toml
--release --out build/signoff/release` is its release run. At `676d575`,
`make signoff` builds release 1.0 and then the 1.1 ECO on it (views in
`build/eco/views/`), and the release run is `signoff run
signoff/mansoura_ae_eco.toml --release --out build/signoff/release_eco`. The
head of `main` builds the 1.3 work only.

## Targets and results

Figures of release 1.2 come from run 16 (commit `3f7a0e4`,
[runs/16](runs/16-release-1-2-signoff.rst); later commits change no design,
constraint or flow file), those of 1.1 from run 12 and
of 1.0 from run 10, except where a row names another run. Power is
sign-off's figure over the workload's traffic window (11,814 to 15,870 ns
of the workload run: 600 headers of six-bundle lists at 150 Mpps, new
payload data every cycle) unless the row says the whole run.

| target | specification | 1.3 work (head) | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty: 1.3 at 1,000 ps, earlier at 1,111 ps | slack >= 0; 1.2 and 1.3: >= 20 ps | +50.5 ps (runs 20b, 21) | +80.4 ps | +57.5 ps | +72.3 ps |
| Hold at every corner, 10 ps uncertainty | slack >= 0; 1.2 and 1.3: >= 5 ps | +8.0 ps (runs 20b, 21) | +6.9 ps | +5.1 ps | +5.1 ps |
| Power over the traffic window | 1.2 and 1.3: <= 94.29 mW (90% of run 14) | 72.74 mW (estimate, run 21) | 68.97 mW (estimate) | 106.08 mW (run 16's table) | not measured |
| Power over the whole workload run | none | not measured yet | 54.52 mW (estimate) | 96.7 mW | 96.7 mW |
| Throughput, six-bundle lists | 1.3: >= 166.6 Mpps; earlier >= 148.8 Mpps | 166.67 Mpps (run 21) | 150.02 Mpps | 150.02 Mpps | 150.02 Mpps |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles (run 21) | 13 cycles | 13 cycles | 13 cycles |
| Size | about 50,000 cells (estimate) | 49,166 synthesized, 68,027 placed (run 21) | 48,821 synthesized, 65,858 placed | 49,301 synthesized (run 14), 66,261 placed | 48,769 synthesized, 65,628 placed |
| Outline | 285.12 by 190.08 um, frozen at RTL freeze | same floorplan stage; abstract not compared yet | equal, pins and LEF equal to 1.0's | equal | 285.12 by 190.08 um |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC at every corner (run 21) | met in the SDC and the Liberty views at every corner | met | met |
| Modes | functional and scan shift | both timed at SS, TT and FF (run 20a) | both timed at SS, TT and FF | same | same |
| Scan | 32 chains within 10% | 32 chains of 349 and 350 flops (run 19); shift simulation not run | 349 and 350 flops, shift simulation passes | 347 to 352 elements | 347 and 348 flops |
| SLVT share | <= 25% of cells | 12.98% (run 19) | 5.81% | 8.93% | 8.75% |
| Clock insertion, flops, SS | <= 350 ps at the latest late arrival | nominal 219.7 to 268.3 ps, latest 289.0 ps (run 19) | nominal 240.4 to 279.7 ps, latest 301.0 ps | nominal 218.1 to 251.1 ps, latest 274.8 ps | 217.6 to 264.9 ps (earliest nominal to latest late) |
| Clock insertion, macro pins, SS | <= 350 ps | nominal up to 294.2 ps, latest 318.0 ps (run 19) | nominal 252.0 to 306.4 ps, latest 329.6 ps | nominal 187.6 to 261.6 ps, latest 282.7 ps | 187.0 to 279.8 ps (earliest nominal to latest late) |
| Clock skew, flops / all sinks, SS | <= 80 ps | 48.6 / 74.5 ps (run 19) | 39.3 / 66.0 ps | 33.1 / 74.0 ps | 28.7 / 71.9 ps |
| Clock skew, all sinks, FF | <= 80 ps | 44.6 ps (run 19) | 37.5 ps | 46.6 ps | 45.7 ps |
| Hold buffers | < 10% of cell area | 6.0% (7,390 cells, run 21) | 3.38% (4,257 cells) | 4.19% | 4.17% |
| Static IR drop per rail at the power of the row above | <= 3% | 1.50% (estimate, run 21) | 1.55% (estimate) | 1.82% over the whole run | 1.82% over the whole run |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified | as specified | same | same |
| DRC, LVS | no error beyond a stock block's | pass (run 21) | pass | pass | pass |

Skew is the spread of the sinks' nominal arrivals (the midpoint of early
and late arrival with 5% OCV), as sign-off takes it; the insertion limit is
held against the latest late arrival. The 1.1 clock rows were measured
again on its database by the present clock report; 1.0's are run 10's,
whose report gave each range from the earliest nominal to the latest late
arrival (design review, P1). The size of about 50,000 cells is an estimate, judged
by the synthesized count; the `cells` entry of the sign-off limits
(100,000) is a ceiling.

## Power

| mW, traffic window | release 1.1 | run 14 | release 1.2 | 1.3 work, run 21 (1,000 ps) |
|---|---|---|---|---|
| Sign-off power | 106.08 | 104.77 | 68.97 | 72.74 |
| Macro estimates of the specification | 36.00 | 36.00 | 36.00 | 36.00 |
| Macros' Liberty figures | 46.05 | 46.06 | 10.09 | 10.96 |
| Standard cells | 24.03 | 22.72 | 22.88 | 25.78 |

Run 14 is the 1.1 function laid out by the unchanged 1.0 flow, the
baseline of release 1.2 ([runs/14](runs/14-baseline.rst)). Sign-off adds
the specification's macro estimates to each macro's own Liberty figure, and
the kit's abstract fakeram model gives every macro 2.42 mW of clock-pin
power at every edge, enabled or not. At full traffic 15 of the 18 macros
are idle in over 93% of the cycles, so release 1.2 gates each macro's
clock by its chip enable ([runs/15](runs/15-power-measures.rst)). The whole
saving lies in those Liberty figures, a figure of the abstract model and
an estimate; the standard cells do not move. Counted with each macro once
(the 36 mW estimate alone), run 14 would give 58.72 mW and release 1.2
58.88 mW, and the 90% goal would not be met. The other measures of the
plan were judged against run 14's breakdown: the payload stages by region
did not route in this floorplan, and hold buffers, the clock tree, sizing
and threshold voltages each offered under 1% of the total.

## Release run

A release is signed off with two commands in a clean clone of its commit,
at the flow's fixed thread counts: `make signoff` (every stage from
synthesis to GDS, the views and pictures, the sign-off command and every
own check) and `signoff run signoff/mansoura_ae.toml --release --out
build/signoff/release`. Run 17 ran them on `872b6e1` (4,047 s and 2,772 s;
the release run started once the sign-off inside `make signoff` had
passed). Run 13 did so for release 1.1 and run 10 for release 1.0. CI
(`.ci/run`) passed from a fresh clone of `872b6e1`: 23 steps in 1,449 s,
above its 20-minute aim while the release run shared the machine.

The project's own checks in `make signoff` are the bench in both
simulators with the bound unit checks and the macro clock-gate check and
their planted faults, the bench of resets during counter writes and its
damaged copy, the sequential proofs of the SRAM wrappers against release
1.1 and their damaged case, the scan shift simulation of every chain, the
four-state reset check on the RTL and on the synthesized and routed
netlists, the clock report (flops and macro pins apart, one line for each
clock gate), the SLVT share, the floorplan and scan rules, the standalone
SDC against the project's constraints, the Liberty views against the port
budgets and the abstract against release 1.0's, each also on a bad input
that it must fail.

## Closed and open

The 1.3 work, at commit `54254b5` and its records:

* Closed: the core clock at 1,000 ps in the limits, design.json, both
  modes' constraints (set once each, with `make check-period` tying them
  together), the documents and the scripts, which read the period from
  design.json; the baseline at 1,000 ps with every failing endpoint sorted
  by path class (run 18); the tools alone at 1,000 ps (run 19); the measure
  and its routed runs (run 20); the bench at any core period (41 of 41
  periods, all twelve runs at 1,000 ps pass in two-state simulation).
* Run 21: the first whole `make signoff` at 1,000 ps, SIGNOFF PASS with
  every goal met; every own check passed but the standalone SDC comparison,
  whose one reference pin per clock puts 41 port-group figures 1.0 to
  1.4 ps from the project's constraints against a 1 ps tolerance (timing
  passes either way).
* Open (`tb/pending`, one key each): the standalone SDC comparison above;
  the calibration's joined candidates and the reset-write bench's single
  alignment (run 20); the bench to be locked again before the release; the
  1,816 hold buffers of the shift-mode repair, most before scan-in pins,
  where a repair aimed at the six register-port endpoints would do; the
  wrapper proofs' macro-model copies, argued equal to the locked models
  but not proved.

Release 1.2:

Closed for release 1.2: the folded 1.1 sources and the locked bench (lock
check passes), the baseline and its breakdown (run 14), the measures
(run 15), the macro clock gates with a bench check bound into the wrappers
and a sequential proof of each wrapper against its 1.1 form, the power goal
(68.97 mW against 94.29), the clock report in nominal ranges, a bench of
resets during counter writes, the cause of the unknown `reg_ack` in
four-state netlist runs (the simulator's pessimism on the port's state
multiplexers, now read through the port after a second core reset), and
the hand-off views.

Found and fixed on the way: the interface document said that a core reset
during a counter write always lets the write be done again; the new bench
showed that a write whose done level had reached the management side is
acknowledged and then cleared by the reset, and the document now gives
both outcomes with a free order in between (verification document,
"Resets during counter writes").

Open weaknesses, each described in the documents:

* The power saving rests on the fakeram Liberty's clock-pin figures, an
  estimate of the abstract model; counted with each macro once, the power
  would not fall (above, and design review G1).
* The gated macros keep their read data after an idle edge, so four-state
  runs no longer show unknowns where a register would wrongly sample read
  data two cycles after a read; the bench's output comparison still
  catches any such use that changes an output.
* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names; the tree builder puts buffers behind 5,481 of the
  9,952 gated flops, and every flop sits 7 cells below the port.
* The placer spreads both payload stages along the die; placing them in
  strips by their pins did not route in this floorplan (run 15).
* The standalone SDC uses one reference pin per clock for all corners.
* Every figure on a path through a fakeram macro, the power and the IR drop
  rest on the macros' typical-only abstract models and are estimates.

## Hand-off views

`make views` writes them to `build/views/` from the final database.

| view | file | corner | made from |
|---|---|---|---|
| layout | `mansoura_ae.gds` | none | GDS merge of the final DEF with the kit's cells; the macros are empty cells |
| abstract | `mansoura_ae.lef` | none | final database; outline, pins, obstructions, VDD and VSS on M9; outline and pins equal to release 1.0's (`make lef-compare`) |
| netlist | `mansoura_ae.v` | none | final database |
| pin order | `mansoura_ae.pins` | none | final database; committed as `views/mansoura_ae.pins` and compared by sign-off |
| parasitics | `mansoura_ae_SS.spef`, `_TT`, `_FF` | each | extraction of the final database, one session a corner |
| timing | `mansoura_ae_SS.lib`, `_TT`, `_FF` | each | final database with its SPEF and the functional constraints without port drivers, one session a corner |
| constraints | `mansoura_ae_func.sdc`, `mansoura_ae_shift.sdc` | all | standalone SDC written from the final database, with the mean clock arrival resolved to a register clock pin |

[doc/integration.rst](doc/integration.rst) says what changed for the chip
team: nothing at the pins, outline or supplies; new timing views, power and
IR figures; new scan chains, for which the scan patterns must be generated
again.

## Building

The repository builds from its own checkout and the installed tools. `build/`
holds every result and is not committed; each stage reruns when the content
of its inputs changes.

| command | result |
|---|---|
| `make synth` | netlist (`build/synth/mansoura_ae.v`) |
| `make place` | floorplan, macros, pins, power grid, scan insertion, placement, chain stitching |
| `make final gds` | clock tree, routing, ECO stage, final DEF and GDS (`build/flow/mansoura_ae.{def,gds}`) |
| `make views` | the hand-off views above |
| `make routed-picture unit-picture` | `runs/routed.png` and `runs/units.png` from the final DEF |
| `make bench` | the testbench's twelve runs (two-state), with the bound unit checks |
| `make check-period` | the core period agrees in design.json, the limits and both modes' constraints |
| `make bench-period-sweep` | the bench's `registers` run at every core period from 800 to 1,200 ps in 10 ps steps |
| `make path-classes CLASS_DB=... CLASS_SPEF=...` | endpoints by path class at every mode and corner, and the worst setup paths in parts |
| `make sequential-equivalence` | the proofs of the three SRAM wrappers against their release 1.1 form |
| `make signoff` | every stage from synthesis to GDS, views and pictures, the sign-off command, and the project's own checks |
| `python3 scripts/power_breakdown.py --signoff DIR --def DEF --flow build/flow` | power of a sign-off run by group, unit, clock network, hold-buffer kind and payload path |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`): function checks with mutants and coverage, the flow through global placement with its gate, equivalence, early sign-off and the own checks with their bad inputs |

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs: `signoff/mansoura_ae.toml` configures it,
`signoff/mansoura_ae.limits.toml` holds the locked limits, and `tb/pending`
lists the open items of the 1.3 work. The team's synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bundle encoding, pipeline, memories, register port, resets |
| [doc/interface.rst](doc/interface.rst) | ports, register map, outcome where requests meet, releases |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid, scan, clock tree, routing, power target |
| [doc/constraints.rst](doc/constraints.rst) | clocks, port budgets, drivers and loads, exceptions |
| [doc/verification.rst](doc/verification.rst) | test plan, mutants, coverage, scan shift simulation, proofs |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | slot, pins, supplies, clocks, resets, budgets, scan and releases for the chip team |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
