# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, and the chip places four copies. The block is
flat, so sign-off's timing is its flat timing.

<img src="runs/units.png" width="480" alt="Release 1.4 placement coloured by unit, with the 59 spare groups in green on a 26 um grid: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**Release 1.4 is commit `ef5368a`.** It is release 1.3's function and 1,000 ps
(1.0 GHz) core clock in release 1.0's slot (outline, pins, pin order and
supply pins), laid out afresh with 59 groups of spare cells, so that small
changes of logic can later be made in metal and vias alone. Run 30 signed
it off in a clean clone beside the folder of locked files: `make signoff`
and `signoff run signoff/mansoura_ae.toml --release` both gave SIGNOFF PASS
with `tb/pending` empty, and every own check passed
([run 30](runs/30-release-1-4.rst)). Its final DEF is byte-identical to run
28's. Later commits add only records, pictures, documents and this README's
wording.

Releases 1.3 (`34384d3`), 1.2, 1.1 and 1.0, their figures and how each is
rebuilt from its commit are in [doc/releases.rst](doc/releases.rst).

## Targets and results

The figures come from run 30 on commit `ef5368a`. Power is sign-off's figure
over the workload's traffic window (600 headers of six-bundle lists at full
rate, with new payload data every cycle, from 11,059 to 14,710 ns of the
workload run at 1,000 ps).

| target | specification | release 1.4 |
|---|---|---|
| Setup at 1,000 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 20 ps | +68.3 ps |
| Hold at every corner, both modes, 10 ps uncertainty | slack >= 5 ps | +6.7 ps |
| Power over the traffic window | <= 94.29 mW (90% of run 14) | 73.03 mW (estimate), 0.15 mW of it in the spares |
| Throughput, six-bundle lists | >= 166.6 Mpps | 166.67 Mpps |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles |
| Size | about 50,000 cells (estimate) | 49,166 synthesized; 68,282 placed by sign-off, 66,630 without the 1,652 spare cells |
| Outline | 285.12 by 190.08 um, frozen at RTL freeze | equal, pins and LEF equal to 1.0's |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC and the Liberty views at every corner |
| Modes | functional and scan shift | both timed at SS, TT and FF |
| Scan | 32 chains within 10% | 26 chains of 353 and 6 of 352 flops, spare flops included, shift simulation passes |
| SLVT share | <= 25% of cells | 20.74% |
| Clock insertion, flops, SS | <= 350 ps at the latest late arrival | nominal 221.2 to 267.7 ps, latest 287.4 ps |
| Clock insertion, macro pins, SS | <= 350 ps | nominal 222.2 to 284.4 ps, latest 308.2 ps |
| Clock skew, flops / all sinks, SS | <= 80 ps | 46.6 / 63.2 ps |
| Clock skew, all sinks, FF | <= 80 ps | 46.1 ps |
| Hold buffers | < 10% of cell area | 4.50% (5,536 cells, flow), 4.59% of the area without the spares |
| Static IR drop per rail at the traffic-window power | <= 3% | 1.30% VDD, 1.04% VSS (estimate) |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified |
| DRC, LVS | no error beyond a stock block's | pass |
| Spare cells (release 1.4's plan) | about 50 groups, 1.5 to 2% of the cell area, every cell within 20 um | 59 groups of 28 cells, 197.9 um2 (1.94%), worst reach 17.8 um |

Setup, hold, power, IR drop, throughput, latency and the synthesized and
placed counts are the sign-off command's figures. The clock, hold-buffer
share, scan, SLVT and spare rows come from the project's own checks in
`make signoff`. The hold-cell count marked "flow" is the flow's own list.
The flow counts 68,163 placed cells, which leaves out the 119 tie cells
that sign-off counts. Skew is the spread of the sinks' nominal arrivals
(the midpoint of early and late arrival with 5% OCV), as sign-off takes
it, and the insertion limit is held against the latest late arrival. The
spare flops count as sinks. The size of about 50,000 cells is an estimate,
judged by the synthesized count. The `cells` entry of the sign-off limits
(100,000) is a ceiling.

## Closed and open

The figures of this section come from commit `ef5368a`. Closed in release
1.4:

* 59 spare groups (two each of NAND2, NOR2, inverter, two buffers, XOR2,
  XNOR2, AOI22, OAI22, AO22 and AO21, two scan flops with their hold
  inverters, a tie-high and a tie-low) on a 26 um grid, placed and fixed
  before global placement, with the spare list among the views
  (floorplan document, "Spare cells"; review rows W1 to W4).
* `make check-spares` holds every group to the plan and the 20 um reach, in
  CI on the placement and in `make signoff` on the final layout, and fails
  on four damaged copies.
* A trial metal-only change on a copy of the 1.4 layout (a revision bit and
  a scratch register bit in 8 spare cells and 19 rerouted nets) passed
  sign-off's frozen check on the base layers and its equivalence against a
  patched RTL ([run 29](runs/29-spare-trial.rst)). It is not released.
* The macros' own clock gates are ICGx8DC, which brought all sinks' skew
  from 82.9 to 63.2 ps ([run 27](runs/27-port-reference.rst),
  [run 28](runs/28-macro-gates.rst)).
* The two simulators' different header counts are explained: the order in
  which each evaluates a call's arguments, and a Verilator 5.046 fault that
  dropped two null tests of the bench, which the project's Verilator builds
  now avoid (verification document).

`tb/pending` is empty. The open weaknesses are described in the documents:

* Sign-off compares the spare flops with their D held, because they have
  no counterpart in the RTL. `make check-spares` checks that they reach
  only their hold inverter and the scan path.
* The SLVT share rose from 12.98% to 20.74% in the repairs after the clock
  tree, within the 25% limit. Which paths the swaps serve was not traced.
* The trial change ran sign-off's frozen, equivalence, timing,
  electrical, routing, DRC and LVS checks, not the bench, power or the
  scan shift simulation, since the bench and model were not patched.
* The register port's input hold depends on which clock pin the port
  constraints take as the mean arrival, and the routed repair keeps 5 ps
  in hand for it.
* Sign-off's own Verilator build of the bench was not examined for the
  dropped null tests.
* The bench joins access-edge candidates a whole number of core cycles apart,
  so the exact checks cover fewer 10 ps phase positions.
* The reset-write bench places one edge of each case in its phase bin, and
  away from 1,000 ps one seed can miss up to three reset bins.
* The macro-model proofs start from power-up with 0/1 inputs only.
* The standalone SDC must be read once for each corner.
* CI leaves out the routed-layout checks, the reset-write period sweep and
  the macro-model proofs, which only `make signoff` runs.
* The power saving rests on the fakeram Liberty's clock-pin figures
  (design review G1).
* The gated macros hold their read data after an idle edge, which hides some
  unknowns from four-state runs.
* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names.
* The placer spreads both payload stages along the die (run 15).
* Every figure on a path through a fakeram macro, the power and the IR drop
  are estimates from typical-only abstract models.

## Building

The repository builds from its own checkout and the installed tools.
`build/` holds every result and is not committed, and each stage reruns
when the content of its inputs changes.

| command | result |
|---|---|
| `make synth` | netlist (`build/synth/mansoura_ae.v`) |
| `make place` | floorplan, macros, pins, power grid, scan insertion, placement, chain stitching |
| `make final gds` | clock tree, routing, ECO stage, final DEF and GDS (`build/flow/mansoura_ae.{def,gds}`) |
| `make views` | the hand-off views in `build/views/` |
| `make routed-picture unit-picture` | `runs/routed.png` and `runs/units.png` from the final DEF |
| `make bench` | the testbench's twelve runs (two-state), with the bound unit checks |
| `make check-period` | the core period agrees in design.json, the limits and both modes' constraints |
| `make sequential-equivalence macro-model-equivalence` | the proofs of the SRAM wrappers against their release 1.1 form, and of their macro-model copies against the locked models |
| `make bench-reset-write bench-reset-write-period-sweep` | the bench of resets during counter writes at 1,000 and 1,111 ps, and at every core period from 800 to 1,200 ps |
| `make check-spares check-spares-case` | the spare groups of the final layout held to the plan and the 20 um reach, and four damaged copies that must fail |
| `make trial` and `signoff run signoff/mansoura_ae_trial.toml --only frozen,equiv,rtl --out build/trial/signoff_logic` | the trial metal-only change on a copy of the final layout, and its sign-off (run 29) |
| `make signoff` | every stage from synthesis to GDS, views and pictures, the sign-off command, and the project's own checks |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`) |

Studies outside sign-off are described where they were first run: the
power breakdown `scripts/power_breakdown.py` (run 14), `make path-classes`
(runs 18 and 19), `make bench-period-sweep` (verification document) and
`make exact-checks` (run 22).

A release is signed off in a clean clone of its commit with `make signoff`
and then `signoff run signoff/mansoura_ae.toml --release --out
build/signoff/release`. Run 30 ran them on `ef5368a` in 3,686 s and 1,798 s.
CI runs the function checks with mutants and coverage, the flow through
global placement with its gate, the spare check on the legalized
placement, equivalence, early sign-off and the own checks with their bad
inputs. Timed alone from a fresh clone of `24f7745` (release 1.4's
sources with the trial's files and this release's records), `.ci/run`
passed 29 steps in 640 s.

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs. `signoff/mansoura_ae.toml` configures it,
`signoff/mansoura_ae.limits.toml` holds the locked limits, and `tb/pending`
lists open items (empty at release 1.4). The team's synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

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
| [doc/releases.rst](doc/releases.rst) | releases and their commits, older figures, power by release, rebuild steps, hand-off views |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
