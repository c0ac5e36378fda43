# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, and the chip places four copies. The block is
flat, so sign-off's timing is its flat timing.

<img src="runs/units-1-5.png" width="480" alt="Release 1.5 layout coloured by unit, with the 59 spare groups in green and the four groups whose spare cells the ECO uses (g28, g29, g40, g49) framed in magenta: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**Release 1.5 is commit `f7a0568`.** It adds an intake pause and idle
status word at register address 0x4006 and the revision word 0x00000102
(specification, "Intake pause"), made in metal and vias alone on release
1.4's routed database with 21 of its spare cells: no cell was added,
removed, moved or resized, the clock tree and the base layers are 1.4's,
and 12 mask layers (M2 to M7, V1 to V6) change. With `pause` at 0 the
block behaves exactly as release 1.4. `make signoff` builds release 1.4 and
then the ECO on its database, and signs off both. Run 34 did so in a clean
clone beside the folder of locked files: `make signoff` gave SIGNOFF PASS
for both configurations with every own check passing, and both release
runs gave SIGNOFF PASS, with `tb/pending` empty
([run 34](runs/34-release-1-5.rst)). The 1.4 DEF it rebuilt is
byte-identical to run 30's. Later commits add only records, documents and
this README.

Release 1.4 (`ef5368a`), whose database the ECO starts from, and the
earlier releases, their figures and how each is rebuilt are in
[doc/releases.rst](doc/releases.rst).

## Targets and results

The figures come from run 34 on commit `f7a0568`. Power is sign-off's
figure over the workload's traffic window (600 headers of six-bundle lists
at full rate, with new payload data every cycle, from 11,087 to 14,738 ns of
the workload run at 1,000 ps; the host's start-up write of 0x4006 moved the
window 28 ns against release 1.4).

| target | specification | release 1.5 |
|---|---|---|
| Setup at 1,000 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 20 ps | +64.3 ps (the input ready register) |
| Hold at every corner, both modes, 10 ps uncertainty | slack >= 5 ps | +6.7 ps |
| Power over the traffic window | <= 94.29 mW (90% of run 14) | 73.03 mW (estimate) |
| Throughput, six-bundle lists | >= 166.6 Mpps | 166.67 Mpps |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles |
| Size | about 50,000 cells (estimate) | 49,134 synthesized; 68,282 placed by sign-off, 21 of the 1,652 spare cells used |
| Outline | 285.12 by 190.08 um, frozen at RTL freeze | equal; pins, pin order and LEF equal to 1.4's |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC and the Liberty views at every corner |
| Modes | functional and scan shift | both timed at SS, TT and FF |
| Scan | 32 chains within 10% | 1.4's chains, 26 of 353 and 6 of 352 flops; shift simulation passes |
| SLVT share | <= 25% of cells | 20.74% |
| Clock insertion, flops, SS | <= 350 ps at the latest late arrival | nominal 221.2 to 267.8 ps, latest 287.5 ps |
| Clock insertion, macro pins, SS | <= 350 ps | nominal 222.8 to 284.4 ps, latest 308.2 ps |
| Clock skew, flops / all sinks, SS | <= 80 ps | 46.6 / 63.2 ps |
| Clock skew, all sinks, FF | <= 80 ps | 45.9 ps |
| Hold buffers | < 10% of cell area | 4.50% (5,536 cells, flow), none added by the ECO |
| Static IR drop per rail at the traffic-window power | <= 3% | 1.30% VDD, 1.04% VSS (estimate) |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified |
| DRC, LVS | no error beyond a stock block's | pass; DRC on 13 draws, 6 windows of new metal never drawn |
| ECO: cells added, removed, moved, resized | 0 | 0 |
| ECO: nets rerouted | <= 44 (the plan's count) | 44 |
| ECO: frozen base layers, ports, pins, pin order, outline, clock tree, placement | unchanged from 1.4 | unchanged |

Setup, hold, power, IR drop, throughput, latency, the synthesized and placed
counts and the ECO rows are the sign-off command's figures. The clock,
hold-buffer share, scan and SLVT rows come from the project's own checks in
`make signoff` on the ECO layout. Skew is the spread of the sinks' nominal
arrivals (the midpoint of early and late arrival with 5% OCV), as sign-off
takes it, and the insertion limit is held against the latest late arrival.
The size of about 50,000 cells is an estimate, judged by the synthesized
count. The `cells` entry of the sign-off limits (100,000) is a ceiling.

## Closed and open

The figures of this section come from commit `f7a0568` (runs 32 to 34). Closed in
release 1.5:

* The specification and the interface document give the intake word's
  behaviour, the exact edges of `pause` and `idle`, the resets' effect and
  the host's start-up write; review rows Q1 to Q5 are answered
  (design review).
* The RTL, model and bench changes are patches in `eco/` that `make
  eco-src` applies to copies; the frozen 1.4 sources build the 1.4
  database byte for byte. The bench patches were written from the
  specification by another author than the RTL patch's, and six damaged
  RTL copies fail them (verification document).
* `eco/pause.tcl` maps 20 gates and the `pause` flop to spare cells of
  groups g28, g29, g40 and g49, finds the nets it taps by function, routes
  the 44 touched nets with every other net held, and needed no hold repair
  (floorplan document, "Release 1.5 ECO plan"; [run 32](runs/32-eco-layout.rst)).
* `signoff/mansoura_ae_eco.toml` holds the ECO to the frozen 1.4 layout and
  to every 1.4 goal; bench, coverage, mutants, gate-level simulation,
  equivalence, timing, power, IR, DRC and LVS pass ([run 33](runs/33-eco-signoff.rst),
  [run 34](runs/34-release-1-5.rst)).
* The SLVT rise of release 1.4 is traced by stage and path class
  ([run 31](runs/31-slvt-trace.rst)), and sign-off's own Verilator builds
  were read for the two dropped null tests (verification document).

`tb/pending` is empty. The open weaknesses are described in the documents:

* Six DRC windows that hold the ECO's new metal (column 14 of the die,
  around g29 and the `pause` wire) were drawn by none of sign-off's 13
  draws, whose choice follows the cells' density; there only the router's
  check covers the new wires ([run 32](runs/32-eco-layout.rst)).
* The SLVT share of 20.74% comes from the repair on global-route estimates
  in release 1.4 (6,497 cells swapped, 2,098 added, 93% on the realign,
  decode-to-execute and forwarding paths), which leak 0.19 mW more at TT
  than LVT would. A timer what-if returns 12,584 of them to LVT with 25 ps
  of setup kept; that needs the base layers and waits for a later release.
* Sign-off's own Verilator builds of the bench lack
  `-fno-const-bit-op-tree` and so drop the two null tests (drain, and the
  core reset after the second input beat); its bench check passes without
  them. The project's own builds keep them.
* The pause tests run at the end of the `registers` run with seed 1 only,
  since sign-off takes twelve runs; seeds 2 and 3 of `+test=pause` were run
  by hand. The main bench's damaged RTL copies ran in the four-state
  simulator only.
* Sign-off compares the unused spare flops with their D held; `make
  eco-check-spares` checks that they reach only their hold inverter and
  the scan path.
* The register port's input hold depends on which clock pin the port
  constraints take as the mean arrival, and the routed repair keeps 5 ps
  in hand for it.
* The bench joins access-edge candidates a whole number of core cycles apart,
  so the exact checks cover fewer 10 ps phase positions.
* The reset-write bench places one edge of each case in its phase bin.
* The macro-model proofs start from power-up with 0/1 inputs only.
* The standalone SDC must be read once for each corner.
* CI leaves out the routed-layout checks, the reset-write period sweep and
  the macro-model proofs, which only `make signoff` runs.
* The power saving rests on the fakeram Liberty's clock-pin figures
  (design review G1), and the gated macros hold their read data after an
  idle edge, which hides some unknowns from four-state runs.
* The clock gates are not the leaf drivers of their flops that review
  finding R8's fix names, and the placer spreads both payload stages along
  the die (run 15).
* Every figure on a path through a fakeram macro, the power and the IR drop
  are estimates from typical-only abstract models.

## Building

The repository builds from its own checkout and the installed tools.
`build/` holds every result and is not committed, and each stage reruns
when the content of its inputs changes.

| command | result |
|---|---|
| `make synth` | netlist (`build/synth/mansoura_ae.v`) |
| `make place` | floorplan, macros, pins, power grid, scan insertion, spares, placement, chain stitching |
| `make final gds` | release 1.4: clock tree, routing, ECO stage, final DEF and GDS (`build/flow/mansoura_ae.{def,gds}`) |
| `make views` | release 1.4's hand-off views in `build/views/` |
| `make eco-src eco-synth` | release 1.5's patched RTL, model and benches in `build/eco/`, and the patched RTL's netlist |
| `make eco eco-views` | the 1.5 ECO on the 1.4 database (`build/eco/mansoura_ae.{def,gds}`) and its views in `build/eco/views/` |
| `make eco-bench eco-bench-reset-write eco-xcheck` | the patched benches and the four-state reset check |
| `make eco-end-slack-signoff eco-gds-layers eco-drc-draws` | the touched ends before and after, the mask layers that differ, and sign-off's DRC with further seeds against the touched nets' windows |
| `make bench` | release 1.4's bench, twelve runs (two-state), with the bound unit checks |
| `make signoff` | release 1.4 from synthesis to GDS, views and pictures, then the 1.5 ECO and its views; both configurations of the sign-off command and the project's own checks |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`) |

Studies outside sign-off are described where they were first run: the
power breakdown `scripts/power_breakdown.py` (run 14), `make path-classes`
(runs 18 and 19), `make bench-period-sweep` (verification document),
`make exact-checks` (run 22) and the SLVT trace (run 31).

Release 1.5 is signed off in a clean clone of its commit with `make
signoff` and then `signoff run signoff/mansoura_ae_eco.toml --release --out
build/signoff/release_eco` and `signoff run signoff/mansoura_ae.toml
--release --out build/signoff/release`. Run 34 ran them on `f7a0568` in
7,073 s, 2,496 s and 1,991 s. CI runs the function checks
of both configurations with mutants (coverage for 1.4's), the flow through
global placement with its gate, the spare check on the legalized
placement, equivalence, early sign-off and the own checks with their bad
inputs, in three lanes. Timed alone from a fresh clone of `9c7c010`
(release 1.5's sources with its records), `.ci/run` passed 31 steps in
766 s.

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs. `signoff/mansoura_ae.toml` configures it for
release 1.4 and `signoff/mansoura_ae_eco.toml` for the 1.5 ECO,
`signoff/mansoura_ae.limits.toml` holds the locked limits, and `tb/pending`
lists open items (empty at release 1.5). The team's synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bundle encoding, pipeline, memories, register port, intake pause, resets |
| [doc/interface.rst](doc/interface.rst) | ports, register map, outcome where requests meet, releases |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid, scan, spares, clock tree, routing, the 1.5 ECO plan |
| [doc/constraints.rst](doc/constraints.rst) | clocks, port budgets, drivers and loads, exceptions |
| [doc/verification.rst](doc/verification.rst) | test plan, mutants, coverage, scan shift simulation, proofs, the 1.5 benches |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | slot, pins, supplies, clocks, resets, budgets, scan and releases for the chip team |
| [doc/releases.rst](doc/releases.rst) | releases and their commits, older figures, power by release, rebuild steps, hand-off views |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
