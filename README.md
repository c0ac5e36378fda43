# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, timed at 1,111 ps (0.9 GHz) at SS, and the chip
places four copies.

<img src="runs/units.png" width="640" alt="Final placement coloured by unit: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**Release 1.0 is commit `743e18e`.** It closes the work on the frozen RTL
(commit `c446562`) and its outline. Run 10 signed it off in a clean clone:
`make signoff` with `--record` and `signoff run --release` both gave
SIGNOFF PASS with nothing pending, and every one of the project's own checks
passed ([runs/10](runs/10-closure-signoff.rst)). Later commits add only the
run's record and this README's figures, which come from run 10. The block
is flat, so sign-off's timing is its flat timing. Every path through a
fakeram macro, and the power and IR-drop figures, rest on the macros'
abstract typical-only models and are estimates.

**Release 1.1 is commit `676d575`.** It is release 1.0 with the 32-bit
writable status counters and the revision register, made as an ECO on the
release 1.0 database (below). Run 13 signed it off in a clean clone: `make
signoff` (both releases, with every own check) and `signoff run
signoff/mansoura_ae_eco.toml --release` both gave SIGNOFF PASS with nothing
pending ([runs/13](runs/13-release-1-1.rst)). The figures of release 1.1
below come from run 12 ([runs/12](runs/12-eco-clock-shift.rst)), whose
layout run 13 rebuilt byte for byte. Later commits add only run 13's
record and this README's wording.

## Release 1.1

Release 1.1 widens the status counters at 0x4002 to 0x4004 to 32 bits, lets
a register write load them and adds a read-only revision register at 0x4005
(0x00000101); nothing else in the function changes (interface document,
"Status counters in the two releases"). It is made as an ECO on the release
1.0 database, so the 1.0 RTL, scripts and `make signoff` stay as they are:

* `eco/` holds the RTL patch (`mae_reg_port` only), the model and bench
  patches and the four-state check's patch, which `make eco-src` applies to
  a copy in `build/eco/src`; `eco/design.json` describes that copy.
* `eco/eco.tcl` is the ECO stage on `build/flow/mansoura_ae.odb` (`make
  eco-final`), with the added logic in `eco/counter_logic.v`. The floorplan
  document ("Release 1.1 ECO") gives its placement, scan stitching, repair
  and routing, and the targets derived from the patch.
* `signoff/mansoura_ae_eco.toml` is its sign-off configuration: the same
  locked limits, the patched RTL and bench, the resynthesized patched RTL as
  `files.synth`, a `[frozen]` table on the 1.0 database and the ECO's goals.
  `make signoff` now runs `make eco-signoff` after release 1.0, which
  builds the ECO, its views (`build/eco/views/`) and runs sign-off and the
  ECO's own checks.

| target of 1.1 | bound | run 12 | from |
|---|---|---|---|
| Every sign-off check of `signoff/mansoura_ae_eco.toml` | SIGNOFF PASS | PASS, 30 checks | `make eco-signoff`, run 12 |
| Setup and hold, every mode and corner | >= 0 | +57.5 / +5.1 ps | sign-off, run 12 |
| Ports, pins, pin order, outline, clock tree but the new gates and flops, placement | unchanged | pass (7 of 7) | sign-off frozen check, run 12 |
| Cells added / moved / removed | <= 810 / 0 / 0 | 633 / 0 / 0 | sign-off frozen check, run 12 |
| Nets rerouted | <= 3,700 | 1,538 | sign-off frozen check, run 12 |
| Clock insertion, flops / macro pins, SS | <= 350 ps | 218.1 to 274.8 / 187.6 to 282.7 ps | clock report, run 12 |
| Skew, SS / FF | <= 80 ps | 74.0 / 46.6 ps | clock report, run 12 |
| Clock shift of every 1.0 sink | <= 5 ps | 4.95 ps (headers-sent counter's lower flops, SS); mean 0.74 ps | `make eco-clock-shift`, run 12 |
| Scan chains within 10% | | 347 to 352 elements | ECO chain list, run 12 |
| Mutants, coverage of the patched RTL | all caught, 100% | 30/30 and 20/20 (seeds default, 2, 3); 380/380 lines, 225/225 branches | sign-off function checks |
| Own checks: bench, scan shift, SLVT, floorplan, clock report, SDC, Liberty budgets, LEF | pass | pass (SLVT 8.93%, floorplan 30 of 30, payload out 718.4 ps left of 500 at SS) | `make eco-signoff`, run 12 |
| Own check: four-state reset check, RTL / both netlists | pass | pass / pass (after a second core reset, see the verification document) | `make eco-xcheck*`, run 12 |

Run 11 ([runs/11](runs/11-eco-1-1.rst)) built the first ECO database; its
clock shift of the 1.0 sinks was 10.6 ps. Run 12 found the causes (the new
gates' clock pins doubled the load of a leaf net that carries only the
three 1.0 counter gates, and the router tore up and rerouted every net with
a port, the clock's included) and changed the ECO stage for them: the new
gates are ICGx5, whose clock pin has 2.1 fF instead of 5.7, they stand just
east of the leaf buffer, and the nets with a port keep their wires during
the route. `signoff/pending` is empty.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| Setup at 1,111 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +72.3 ps (worst of both modes and three corners) | sign-off, run 10 |
| Hold at FF and every corner, 10 ps uncertainty | slack >= 0 | +5.1 ps | sign-off, run 10 |
| Throughput, six-bundle lists | >= 148.8 Mpps | 150.02 Mpps | bench workload run, run 10 |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles | bench workload run, run 10 |
| Size | about 50,000 cells (estimate) | 48,769 synthesized at N_SLOTS 5; 65,628 placed with tree, repair and hold cells | run 01, run 10 |
| Outline | 1.5:1 at 52% starting utilization, frozen at RTL freeze | 285.12 by 190.08 um (54,195.6 um2), 52.27% | sign-off goal and floorplan check, run 10 |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC and in the Liberty views at every corner | sign-off, run 10; budget table |
| Modes | functional and scan shift | both timed at SS, TT and FF | sign-off, run 10 |
| Scan | 32 chains within 10% | 32 chains of 347 and 348 flops; shift simulation passes | floorplan check, scan shift simulation, run 10 |
| SLVT share | <= 25% of cells | 8.75% | own check, run 10 |
| Clock insertion, flops | <= 350 ps | 217.6 to 264.9 ps at SS | clock report, run 10 |
| Clock insertion, macro pins | <= 350 ps | 187.0 to 279.8 ps at SS | clock report, run 10 |
| Clock skew, flops | <= 80 ps across all sinks | 28.7 ps at SS, 22.6 ps at FF | clock report, run 10 |
| Clock skew, flops and macro pins together | <= 80 ps | 71.9 ps at SS, 45.7 ps at FF | clock report, run 10 |
| Hold buffers before flops | < 10% of cell area in all | 4.05% | clock report, run 10 |
| Hold buffers before macro pins | < 10% of cell area in all | 0.12% | clock report, run 10 |
| Static IR drop per rail | <= 3% | 1.82% (estimate) | sign-off, run 10 |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified | sign-off routing, floorplan check |
| DRC, LVS | no error beyond a stock block's | drc and lvs pass | sign-off, run 10 |

The size of about 50,000 cells is an estimate, and it is judged by the
synthesized count (48,769 at N_SLOTS 5, run 01). The `cells` entry of the
sign-off limits (100,000) is a ceiling, not the planned size, and the
sign-off command's size check judges the design against it.

## Release run

Run 13 signed release 1.1 off with two commands in a clean clone of
`676d575`: `make signoff` (release 1.0, then the ECO of 1.1, each with its
sign-off and own checks, 6,064 s) and `signoff run
signoff/mansoura_ae_eco.toml --release` with its own `--out` (1,880 s).
Both passed with `signoff/pending` empty.

Run 10 signed release 1.0 off with two commands in a clean clone of
`743e18e`: `make signoff SIGNOFF_FLAGS=--record` (every stage from
synthesis to GDS, the hand-off views and pictures, the sign-off command and
the project's own checks, 2,553 s) and `signoff run signoff/mansoura_ae.toml
--release` with its own `--out`. Both passed with `signoff/pending` empty.
The final DEF is byte-identical to run 09's.

The project's own checks in `make signoff` are the bench in both simulators
with the two bound unit checks and their planted faults, the scan shift
simulation of every chain, the four-state reset check on the RTL and on the
synthesized and routed netlists (including every macro's chip enable and
write enable), the clock report (flops and macro pins apart, one line for
each clock gate), the SLVT share, the floorplan and scan rules, the
standalone SDC against the project's constraints, and the Liberty views
against the port budgets, each also on a bad input that it must fail.

Not run for the release: a flat timing run across a hierarchy (the block
is flat, so sign-off's timing is its flat timing), any check on silicon
models of the fakeram macros (there are none), and the block inside the
chip's own floorplan.

## Closed and open

Closed: the specification and interface, the reference model, the RTL of
every unit at full size, the self-checking bench (twelve runs, mutants and
coverage, with the two unit invariants bound in as testbench assertions),
constraints for both modes, the flow from synthesis to GDS with its ECO
stage, the hand-off views, the integration notes, and the whole sign-off
with the project's own checks.

Closed for release 1.1: the ECO, its sign-off and every own check (run 12),
and the release run from a clean clone of `676d575` (run 13), with
`signoff/pending` empty. Found on the way and recorded in the verification
document: status reads through the register port leave `reg_ack` unknown
in four-state netlist runs from power-up, the 1.0 synthesized netlist
included, so the netlists' four-state check judges the counters at their
flops. Not tested: a reset that lands during a counter write. The ECO's
clock shift (4.95 ps) lies 0.05 ps inside its 5 ps target.

Open weaknesses, each described in the documents:

* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names. A gate's flops spread over 85 um, so the tree
  builder puts buffers behind 269 of 314 gates; as leaf drivers most gates
  would break the 60 ps clock-slew limit. Gated and free flops still sit at
  the same depth (floorplan document, Clock tree).
* Synthesis warns (four-state netlist) that a template read decided by an
  unknown bundle field can leave the macros' enables unknown in the netlist
  where the RTL knows them. It arises only from rows that hold unknown data,
  which the specification excludes, and the four-state reset check shows
  every enable known and low after reset on the RTL and both netlists.
* The placer spread both payload stages along the route instead of putting
  one at each end of the south row. Both meet their budgets.
* The standalone SDC uses one reference pin per clock for all corners;
  its output hold figure of the header links differs by 4.3 ps at SS from
  the project's constraints when reconvergence credit is counted.

## Hand-off views

`make views` writes them to `build/views/` from the final database.

| view | file | corner | made from |
|---|---|---|---|
| layout | `mansoura_ae.gds` | none | GDS merge of the final DEF with the kit's cells; the macros are empty cells |
| abstract | `mansoura_ae.lef` | none | final database; outline, pins, obstructions, VDD and VSS on M9 |
| netlist | `mansoura_ae.v` | none | final database |
| pin order | `mansoura_ae.pins` | none | final database; committed as `views/mansoura_ae.pins` and compared by sign-off |
| parasitics | `mansoura_ae_SS.spef`, `_TT`, `_FF` | each | extraction of the final database, one session a corner |
| timing | `mansoura_ae_SS.lib`, `_TT`, `_FF` | each | final database with its SPEF and the functional constraints without port drivers, one session a corner |
| constraints | `mansoura_ae_func.sdc`, `mansoura_ae_shift.sdc` | all | standalone SDC written from the final database, with the mean clock arrival resolved to a register clock pin |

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
| `make bench` | the testbench's twelve runs (two-state) |
| `make signoff` | every stage from synthesis to GDS, views and pictures, the sign-off command, and the project's own checks; then the same for release 1.1 (`make eco-signoff`) |
| `make eco-final eco-views` | release 1.1: the ECO stage on the 1.0 database and its views (`build/eco/`) |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`): function checks with mutants and coverage, the flow through global placement with its gate, equivalence, early sign-off and the own checks with their bad inputs |

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs: `signoff/mansoura_ae.toml` configures it, and
`signoff/mansoura_ae.limits.toml` holds the locked limits. The team's
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bundle encoding, pipeline, memories, register port, resets |
| [doc/interface.rst](doc/interface.rst) | ports, register map, outcome where requests meet |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid, scan, clock tree, routing |
| [doc/constraints.rst](doc/constraints.rst) | clocks, port budgets, drivers and loads, exceptions |
| [doc/verification.rst](doc/verification.rst) | test plan, mutants, coverage, scan shift simulation |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | slot, pins, supplies, clocks, resets, budgets and scan for the chip team |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
