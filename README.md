# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, and the chip places four copies. Release 1.3
is timed at a 1,000 ps (1.0 GHz) core clock at SS and so also serves the
1,111 ps (0.9 GHz) slot of the releases before it.

<img src="runs/units.png" width="640" alt="Release 1.3 placement coloured by unit: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**Release 1.3 is commit `34384d3`.** It is release 1.2's function in
release 1.0's slot (outline, pins, pin order and supply pins) at a 1,000 ps
core clock. Run 24 signed it off in a clean clone beside the folder of
locked files: `make signoff` and `signoff run signoff/mansoura_ae.toml
--release` both gave SIGNOFF PASS (31 checks each) with `tb/pending` empty, and
every own check passed ([runs/24](runs/24-release-1-3.rst)). Its final DEF
is byte-identical to run 23's. The 1.3 figures below come from run 24
unless a row names run 23 (the same layout). Later commits add only run
24's record, the pictures of its layout, documents' figures and this
README's wording.

Release 1.2 is commit `872b6e1`, 1.1 is `676d575` and 1.0 is `743e18e`.
The block is flat, so sign-off's timing is its flat timing.

## Releases

Every release fits the same slot: outline, pins, pin order and supply pins
are release 1.0's, and the register map is 1.1's from release 1.1 on.

| release | commit | what it is | signed off in |
|---|---|---|---|
| 1.0 | `743e18e` | first layout; 16-bit read-only status counters | run 10 |
| 1.1 | `676d575` | 32-bit writable counters and the revision register, as an ECO on the 1.0 layout | run 13 |
| 1.2 | `872b6e1` | the 1.1 function laid out afresh for lower power at full traffic: a clock gate in front of each macro | runs 16 and 17 |
| 1.3 | `34384d3` | the 1.2 function at a 1,000 ps core clock (1.0 GHz speed grade), which also serves the 0.9 GHz slot | run 24 |

Release 1.3 is rebuilt in a clone of `34384d3` whose `build/` is empty,
beside the folder of locked files so that the lock check compares them:
`make signoff`, then `signoff run signoff/mansoura_ae.toml --release --out
build/signoff/release`.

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
signoff/mansoura_ae_eco.toml --release --out build/signoff/release_eco`.
We tried this once for release 1.2: in a clone of `872b6e1` made in an
empty directory, `signoff run signoff/mansoura_ae.toml --only lock,design`
gave design PASS (14 of 14 items) and lock not applicable, since no folder
of locked files lies beside it and nothing was compared (run 24's record).
The whole rebuild of 1.2 was not repeated this way.

## Targets and results

Figures of release 1.3 come from run 24 (commit `34384d3`,
[runs/24](runs/24-release-1-3.rst)), those of 1.2 from run 16 (commit
`3f7a0e4`, [runs/16](runs/16-release-1-2-signoff.rst); later commits change
no design, constraint or flow file), those of 1.1 from run 12 and of 1.0
from run 10, except where a row names another run. Power is sign-off's
figure over the workload's traffic window (600 headers of six-bundle lists
at full rate, new payload data every cycle; 11,814 to 15,870 ns of the
workload run at 1,111 ps, 11,059 to 14,710 ns at 1,000 ps) unless the row says the
whole run.

| target | specification | 1.3 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty: 1.3 at 1,000 ps, earlier at 1,111 ps | slack >= 0; 1.2 and 1.3: >= 20 ps | +49.96 ps | +80.4 ps | +57.5 ps | +72.3 ps |
| Hold at every corner, both modes, 10 ps uncertainty | slack >= 0; 1.2 and 1.3: >= 5 ps | +7.3 ps | +6.9 ps | +5.1 ps | +5.1 ps |
| Power over the traffic window | 1.2 and 1.3: <= 94.29 mW (90% of run 14) | 72.68 mW (estimate) | 68.97 mW (estimate) | 106.08 mW (run 16's table) | not measured |
| Power over the whole workload run | none | 56.52 mW (estimate, run 23) | 54.52 mW (estimate) | 96.7 mW | 96.7 mW |
| Throughput, six-bundle lists | 1.3: >= 166.6 Mpps; earlier >= 148.8 Mpps | 166.67 Mpps | 150.02 Mpps | 150.02 Mpps | 150.02 Mpps |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles |
| Size | about 50,000 cells (estimate) | 49,166 synthesized, 66,239 placed | 48,821 synthesized, 65,858 placed | 49,301 synthesized (run 14), 66,261 placed | 48,769 synthesized, 65,628 placed |
| Outline | 285.12 by 190.08 um, frozen at RTL freeze | equal, pins and LEF equal to 1.0's | equal, pins and LEF equal to 1.0's | equal | 285.12 by 190.08 um |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC and the Liberty views at every corner | met in the SDC and the Liberty views at every corner | met | met |
| Modes | functional and scan shift | both timed at SS, TT and FF | both timed at SS, TT and FF | same | same |
| Scan | 32 chains within 10% | 32 chains of 349 and 350 flops, shift simulation passes | 349 and 350 flops, shift simulation passes | 347 to 352 elements | 347 and 348 flops |
| SLVT share | <= 25% of cells | 12.98% | 5.81% | 8.93% | 8.75% |
| Clock insertion, flops, SS | <= 350 ps at the latest late arrival | nominal 219.7 to 269.2 ps, latest 289.8 ps | nominal 240.4 to 279.7 ps, latest 301.0 ps | nominal 218.1 to 251.1 ps, latest 274.8 ps | 217.6 to 264.9 ps (earliest nominal to latest late) |
| Clock insertion, macro pins, SS | <= 350 ps | nominal 231.8 to 294.2 ps, latest 318.0 ps | nominal 252.0 to 306.4 ps, latest 329.6 ps | nominal 187.6 to 261.6 ps, latest 282.7 ps | 187.0 to 279.8 ps (earliest nominal to latest late) |
| Clock skew, flops / all sinks, SS | <= 80 ps | 49.4 / 74.4 ps | 39.3 / 66.0 ps | 33.1 / 74.0 ps | 28.7 / 71.9 ps |
| Clock skew, all sinks, FF | <= 80 ps | 44.5 ps | 37.5 ps | 46.6 ps | 45.7 ps |
| Hold buffers | < 10% of cell area | 4.71% (5,602 cells) | 3.38% (4,257 cells) | 4.19% | 4.17% |
| Static IR drop per rail at the power of the row above | <= 3% | 1.50% VDD, 1.14% VSS (estimate) | 1.55% (estimate) | 1.82% over the whole run | 1.82% over the whole run |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified | as specified | same | same |
| DRC, LVS | no error beyond a stock block's | pass | pass | pass | pass |

Skew is the spread of the sinks' nominal arrivals (the midpoint of early
and late arrival with 5% OCV), as sign-off takes it; the insertion limit is
held against the latest late arrival. The 1.1 clock rows were measured
again on its database by the present clock report; 1.0's are run 10's,
whose report gave each range from the earliest nominal to the latest late
arrival (design review, P1). In 1.3 the spread grew by 8.4 ps over 1.2's:
22 payload output flops hang on one leaf buffer that the tree builder put a
level higher than the rest, 19 ps early (floorplan document, "Clock tree").
The size of about 50,000 cells is an estimate, judged
by the synthesized count; the `cells` entry of the sign-off limits
(100,000) is a ceiling.

## Power

| mW, traffic window | release 1.1 | run 14 | release 1.2 | release 1.3 (1,000 ps) |
|---|---|---|---|---|
| Sign-off power | 106.08 | 104.77 | 68.97 | 72.68 |
| Macro estimates of the specification | 36.00 | 36.00 | 36.00 | 36.00 |
| Macros' Liberty figures | 46.05 | 46.06 | 10.09 | 10.96 |
| Standard cells | 24.03 | 22.72 | 22.88 | 25.72 |

Over the whole workload run, release 1.3's layout draws 56.52 mW (36.00
macro estimates, 4.48 macros' Liberty figures, 16.04 standard cells; run
23, with the window taken out of a copy of the sign-off configuration),
against 54.52 mW for release 1.2 at 1,111 ps.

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
build/signoff/release`. Run 24 ran them on `34384d3` (7,035 s and
3,864 s). Runs 17, 13 and 10 did so for releases 1.2, 1.1 and 1.0. CI
(`.ci/run`), timed alone on the machine from a fresh clone of `c13d432`,
took 2,473 s with its steps in one line; `34384d3` runs them in two lanes
side by side, and timed alone from a fresh clone of `34384d3` it passed 26 steps in 1,167 s.

The project's own checks in `make signoff` are the bench in both
simulators with the bound unit checks and the macro clock-gate check and
their planted faults, the bench of resets during counter writes at 1,000
and 1,111 ps, its period sweep from 800 to 1,200 ps, its damaged copy and
its two clock faults, the sequential proofs of the SRAM wrappers against
release 1.1 and of the macro-model copies against the locked models, each
with its damaged case, the scan shift simulation of every chain, the
four-state reset check on the RTL and on the synthesized and routed
netlists, the clock report (flops and macro pins apart, one line for each
clock gate), the SLVT share, the floorplan and scan rules, the core period
in design.json, the limits and both constraint files, the standalone SDC
against the project's constraints, the Liberty views against the port
budgets and the abstract against release 1.0's, each also on a bad input
that it must fail. CI runs all of them but the routed-layout checks, the
reset-write period sweep and the macro-model proofs (13 minutes), on the
flow through global placement.

## Closed and open

Release 1.3 (`34384d3`), closed:

* The core clock at 1,000 ps in the limits, design.json, both modes'
  constraints and the documents (`make check-period`); the baseline and
  the path classes (runs 18 and 19); setup +49.96 ps and hold +7.3 ps by
  sign-off.
* The bench decides the counter access edge at any core period and is
  locked again as it stands at `1c2e445` (lock check 3 of 3). Counted in
  instrumented copies, it makes 42 exact access-edge checks in the
  `registers` run at every period measured, the same 42 as release 1.2's
  bench at 1,111 ps (seeds 1 to 3), so that count is not weakened
  ([runs/22](runs/22-exact-checks.rst)).
* The bench of resets during counter writes sweeps the management clock's
  phase: every 50 ps bin at 1,000 ps, 123 of 123 runs from 800 to 1,200 ps,
  damaged copy and clock faults failing.
* The shift-mode routed hold repair mends only the ends that miss: 28 cells
  instead of 1,816, hold buffers 4.71% instead of 6.01%
  ([runs/23](runs/23-shift-hold-repair.rst)).
* The standalone SDC names each clock's reference pin per corner, and
  `make sdc-compare` passes (review S7).
* The wrapper proofs' macro-model copies are proved equal to the locked
  models from power-up (`make macro-model-equivalence`).
* The hand-off views at 1,000 ps, power over the whole workload run, and
  the cause of the clock skew (floorplan document).

`tb/pending` is empty. Open weaknesses, each described in the documents:

* Calibration ties: where the core period puts two access-edge candidates
  a whole number of core cycles apart, the bench joins them. The count of
  exact checks does not fall, but the access edges that the exact checks
  cover fall into fewer 10 ps phase positions (22 to 34 of them with a tie,
  35 to 38 at 1,111 ps; run 22). The bound-only branch of a status read is
  never taken by either bench.
* The reset-write bench places one edge of each case in its phase bin; the
  other edge falls where the clock puts it, and away from 1,000 ps a single
  seed can miss up to three reset bins (three seeds cover them all).
* The macro-model proofs start from power-up with 0/1 inputs; inputs with
  x and other start states are not covered.
* The standalone SDC must be read once for each corner; a session that
  times several corners from one reading uses one corner's pin.
* The clock spread (74.4 ps of 80) is set by one early leaf of 22 payload
  output flops; the tree was left as it is.
* CI (`.ci/run`) leaves out the routed-layout checks, the reset-write period sweep and
  the macro-model proofs, which only `make signoff` runs.
* The power saving rests on the fakeram Liberty's clock-pin figures, an
  estimate of the abstract model; counted with each macro once, the power
  would not fall (design review G1).
* The gated macros keep their read data after an idle edge, so four-state
  runs no longer show unknowns where a register would wrongly sample read
  data two cycles after a read; the bench's output comparison still
  catches any such use that changes an output.
* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names; the tree builder puts buffers behind 5,417 of the
  9,952 gated flops.
* The placer spreads both payload stages along the die; placing them in
  strips by their pins did not route in this floorplan (run 15).
* The two simulators report different header counts for the same
  `registers` run (run 20); the cause was not looked into.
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
| constraints | `mansoura_ae_func.sdc`, `mansoura_ae_shift.sdc` | each, chosen by `mansoura_ae_corner` | standalone SDC written from the final database, with the mean clock arrival resolved to a register clock pin per clock and corner; read once for each corner with `mansoura_ae_corner` set to SS, TT or FF |

[doc/integration.rst](doc/integration.rst) says what changed for the chip
team in release 1.3: nothing at the pins, outline or supplies; the block is
timed at 1,000 ps and so also serves the 0.9 GHz slot; new timing views and
a standalone SDC read once per corner; power and IR drop at 1,000 ps; new
scan chains, for which the scan patterns must be generated again.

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
| `make macro-model-equivalence` | the proofs of the wrapper proofs' macro-model copies against the locked models |
| `make bench-reset-write bench-reset-write-period-sweep` | the bench of resets during counter writes at 1,000 and 1,111 ps, and at every core period from 800 to 1,200 ps |
| `make exact-checks` | the `registers` run's exact access-edge checks counted with release 1.2's bench and the present one (run 22) |
| `make signoff` | every stage from synthesis to GDS, views and pictures, the sign-off command, and the project's own checks |
| `python3 scripts/power_breakdown.py --signoff DIR --def DEF --flow build/flow` | power of a sign-off run by group, unit, clock network, hold-buffer kind and payload path |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`): function checks with mutants and coverage, the flow through global placement with its gate, equivalence, early sign-off and the own checks with their bad inputs |

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs: `signoff/mansoura_ae.toml` configures it,
`signoff/mansoura_ae.limits.toml` holds the locked limits, and `tb/pending`
lists open items (empty at release 1.3). The team's synthesis, layout, simulation and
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
