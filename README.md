# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, timed at 1,111 ps (0.9 GHz) at SS, and the chip
places four copies.

![Placed block: bundle memory along the north edge, action-data and template memories along the south edge, logic in the corridor between them](runs/placed.png)

**Status: signed off.** `make signoff`, run in a clean clone of commit
`8dec4c9`, gave **SIGNOFF PASS** (30 checks passed, none failed) and every
one of the project's own checks passed (run 09 in [runs/](runs/index.rst);
runs 07 and 08 on earlier commits of the same design gave the same
figures). The RTL is frozen at
commit `c446562`. The figures below come from that run unless the table
names another. The block is flat, so sign-off's timing is its flat
timing. Every path through a fakeram macro, and the power and IR-drop
figures, rest on the macros' abstract typical-only models and are
estimates.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| Setup at 1,111 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +72.3 ps (worst of both modes and three corners) | sign-off, run 09 |
| Hold at FF and every corner, 10 ps uncertainty | slack >= 0 | +5.1 ps | sign-off, run 09 |
| Throughput, six-bundle lists | >= 148.8 Mpps | 150.02 Mpps | bench workload run |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles | bench workload run |
| Size | about 50,000 cells | 48,769 synthesized at N_SLOTS 5; 65,628 placed with tree, repair and hold cells | run 01, run 07 |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | in the SDC from the mean clock arrival | sdc, clocks and slack checks pass | sign-off, run 09 |
| Modes | functional and scan shift | both timed at SS, TT and FF | sign-off, run 09 |
| Scan | 32 chains within 10% | 32 chains of 347 and 348 flops; shift simulation passes | floorplan check, scan shift simulation |
| SLVT share | <= 25% of cells | 8.75% | own check, run 09 |
| Clock insertion, flops and macro pins | <= 350 ps | flops 217.6 to 264.9 ps, macro pins 187.0 to 279.8 ps at SS | clock report, run 09 |
| Clock skew, flops and macro pins together | <= 80 ps | 71.9 ps at SS, 45.7 ps at FF | clock report, run 09 |
| Hold buffers | < 10% of cell area | 4.17% (0.12% before macro pins, 4.05% before flops) | clock report, run 09 |
| Static IR drop per rail | <= 3% | 1.82% (estimate) | sign-off, run 09 |
| Outline | 1.5:1 at 52% starting utilization | 285.12 by 190.08 um, ratio 1.500, 52.27% | floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified | sign-off routing, floorplan check |
| DRC, LVS | no error beyond a stock block's | drc and lvs pass | sign-off, run 09 |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of
every unit at full size, the self-checking bench (twelve runs, 30 of 30 and 20
of 20 mutants caught, 100% of lines and branches), constraints for both modes,
the flow from synthesis to GDS with its ECO stage, the hand-off views, and the
whole sign-off with the project's own checks (scan shift simulation,
four-state reset check, clock report, SLVT share, floorplan and scan rules).

The outline at RTL freeze is 285.12 by 190.08 um (die area 54,195.6 um2),
from 52% starting utilization at 1.5:1. Its pin order (edge, layer, position
and name of every pin) is committed as `views/mansoura_ae.pins`, written by
`make views`, which also builds the abstract LEF, the Liberty views, the
netlist, SPEF and SDC in `build/views/`.

Open, each listed in [signoff/pending](signoff/pending) or the documents:

* The locked limits give a planned size of 100,000 cells, twice the
  requirements' estimate of about 50,000. The lock is not ours to change, so
  the row stays in `signoff/pending` until it is corrected.
* The clock gates are not the leaf drivers of their flops, as the fix of
  review finding R8 asks. The tree builder puts a buffer below most of them
  (about 8,200 of 9,904 gated flops). Skew and insertion stay within their
  limits all the same.
* One mutant of a third draw (`--seed 3`, the lost reset of the sequencer's
  issue counter) survives. The test plan argues that no reset of the minimum
  length leaves it visible; this is not proved.
* Two internal RTL assertions were removed at freeze because no flop can
  tell a random-start run that the reset has acted. The bench checks the same
  invariants through the outputs.
* Synthesis warns that the four-state netlist gives unknown values at the
  action-data macros' inputs where the RTL has a value, which it traces to
  the unreset bank-select words of the bundle memory. The bench and every
  gate-level run pass, but the warning has not been looked at further.
* Setup repair resized the lockup latch of chain 0 to a DLLx2 in SLVT, where
  the plan names a DLLx1. The scan shift simulation and shift-mode timing
  pass with it.

## Building

The repository builds from its own checkout and the installed tools. `build/`
holds every result and is not committed; each stage reruns when the content
of its inputs changes.

| command | result |
|---|---|
| `make synth` | netlist (`build/synth/mansoura_ae.v`) |
| `make place` | floorplan, macros, pins, power grid, scan insertion, placement, chain stitching |
| `make final gds` | clock tree, routing, ECO stage, final DEF and GDS (`build/flow/mansoura_ae.{def,gds}`) |
| `make views` | hand-off views in `build/views/`: abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC, GDS, pin order |
| `make bench` | the testbench's twelve runs (two-state) |
| `make signoff` | every stage from synthesis to GDS and views, the sign-off command, and the project's own checks |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`), about 8 minutes from a fresh clone: function checks with mutants and coverage, the flow through global placement with its gate, equivalence, early sign-off and the own checks |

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
| [doc/integration.rst](doc/integration.rst) | what the chip and the neighbours must provide |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
