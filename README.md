# Mansoura-AE

Mansoura-AE is the header action engine of a 4x100GbE SmartNIC's
flow-offload pipeline. It takes a parsed header of up to 64 bytes from the
match stage, runs an action list of up to six VLIW bundles on it (five 32-bit
ALU slots per bundle), pushes an encapsulation template into it or pops bytes
out of it, and hands the rewritten header to the deparser. The payload bus of
the pipeline crosses the block in two register stages. It is one flat ASAP7
block with 18 fakeram macros, and the chip places four copies. The block is
flat, so sign-off's timing is its flat timing.

<img src="runs/units.png" width="480" alt="Release 1.6 layout coloured by unit, with the 59 spare groups in green: bundle memory along the north edge, action-data and template memories along the south edge, execute (west) and realign (east) in the corridor between them">

**Release 1.6 is commit `761298a`** (later commits add only records, documents and this README). It is release 1.5's function (the
intake pause and idle word at 0x4006, revision 0x00000102) with the
register port's core reset mended, laid out afresh from synthesis with the
same floorplan, flow and spare groups. A core reset now keeps a register
access's done level until the management side drops its request, so an
access whose done level has risen is never done again and a read returns
the word of its access edge (specification, "Resets"). In release 1.5 a
core reset of the minimum length that first acted one edge after a status
read's access edge made the core read again and reload its read data under
the management side's capture edge. `make signoff` builds the block from
synthesis to GDS and signs it off. Run 37 did so in a clean clone of
`761298a` beside the folder of locked files: `make signoff
SIGNOFF_FLAGS=--release`, which applies the release bars in its own sign-off
run, gave SIGNOFF PASS (31 checks, lock and record among them), and every
own check passed, so **release 1.6 is signed off**
([run 37](runs/37-release-1-6.rst)).

Release 1.5 (`f7a0568`), a metal-only ECO of release 1.4, and the earlier
releases, their figures and how each is rebuilt are in
[doc/releases.rst](doc/releases.rst). The ECO's script and files (`eco/pause.tcl`,
`eco/rtl.patch`, `eco/design.json`, `tools/eco.mk`,
`signoff/mansoura_ae_eco.toml`) stay in the tree for rebuilding 1.5 at
`f7a0568`, outside the build and CI. `eco/model.patch` and `eco/tb.patch`
also serve release 1.6's bench copies.

## Targets and results

The figures come from run 37 on commit `761298a`. Power is sign-off's
figure over the workload's traffic window (600 headers of six-bundle lists
at full rate, with new payload data every cycle, from 11,087 to 14,738 ns of the
workload run at 1,000 ps).

| target | specification | release 1.6 |
|---|---|---|
| Setup at 1,000 ps, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 20 ps | +45.6 ps |
| Hold at every corner, both modes, 10 ps uncertainty | slack >= 5 ps | +7.0 ps |
| Power over the traffic window | <= 94.29 mW (90% of run 14) | 74.67 mW (estimate) |
| Throughput, six-bundle lists | >= 166.6 Mpps | 166.67 Mpps |
| Latency, first beat in to first beat out | <= 15 cycles | 13 cycles |
| Size | about 50,000 cells (estimate) | 48,961 synthesized; 68,578 placed by sign-off, 1,652 of them spare cells |
| Outline | 285.12 by 190.08 um, frozen at RTL freeze | equal; pins, pin order and LEF equal to 1.0's |
| Port budgets (header 445/500 ps, payload 610/500 ps, register port 1.6 ns) | from the mean clock arrival | met in the SDC at every corner (sign-off) and in the Liberty views at SS, TT and FF, hold at the mean arrival too (`make lib-budgets`) |
| Modes | functional and scan shift | both timed at SS, TT and FF |
| Scan | 32 chains within 10% | 26 of 353 elements, 5 of 352, chain 0 of 354 with the lockup latch; shift simulation passes |
| SLVT share | <= 25% of cells | 18.31% |
| Clock insertion, flops, SS | <= 350 ps at the latest late arrival | nominal 243.8 to 279.3 ps, latest 300.2 ps |
| Clock insertion, macro pins, SS | <= 350 ps | nominal 226.3 to 279.0 ps, latest 300.7 ps |
| Clock skew, flops / all sinks, SS | <= 80 ps | 35.5 / 53.0 ps |
| Clock skew, all sinks, FF | <= 80 ps | 37.0 ps |
| Hold buffers | < 10% of cell area | 5.16% (6,347 cells, flow) |
| Static IR drop per rail at the traffic-window power | <= 3% | 1.72% VDD, 1.32% VSS (estimate) |
| Routing layers | signals M1 to M7, power M8 and M9 | as specified |
| DRC, LVS | no error beyond a stock block's | pass |

Setup, hold, power, IR drop, throughput, latency and the synthesized and
placed counts are the sign-off command's figures. The clock, hold-buffer
share, scan and SLVT rows come from the project's own checks in `make
signoff`. Skew is the spread of the sinks' nominal arrivals (the midpoint of
early and late arrival with 5% OCV), as sign-off takes it, and the insertion
limit is held against the latest late arrival. The size of about 50,000
cells is an estimate, judged by the synthesized count. The `cells` entry of
the sign-off limits (100,000) is a ceiling.

## Closed and open

The figures of this section come from commit `761298a` (runs 35 and 37). Closed in
release 1.6:

* The register port's core side keeps a done level through a core reset
  until the request falls, and its request synchronizer runs through the
  reset. A finished access is never served again, the read data hold while
  the management side may take them, and a reset that acts at one edge
  leaves the core as a longer one does. The specification, the interface
  document (status counters, requests that meet), the constraints
  document's crossing argument and both sign-off configurations' crossing
  reason are true of it. A counter or 0x4006 write that meets a core reset
  now has one outcome, set by the reset's first acting edge (design review
  V1).
* The reset-write bench reads 0x4002 and 0x4006 through a 4-cycle core reset
  in 32 cases a run, first acting from 3 edges before the access edge to 12
  after it, and checks the one outcome of every write that meets a core
  reset. On the register port of releases 1.0 to 1.5 every run fails; that
  port is a damaged copy that `make signoff`, CI and a sign-off fault require
  the bench to fail on (verification document).
* The specification and the interface document state a reset's acting
  edges, the counters' event edges, reserved bundle reads, when the receiver
  takes a first beat, which waiting header holds off accesses, the
  16-cycle acknowledge bound, `hdr_in_tready` within a packet, the MSET
  example and the counters' rates and wrap times at 1.0 GHz.
* The 1.5 RTL patch and the other benches' changes are folded into `rtl/`
  and `tb/`, and the block is laid out once from them
  ([run 35](runs/35-new-layout.rst)). The release 1.4 model and bench stay
  as locked, and every bench run reads copies that `make bench-src` patches
  with the locked files' sections of `eco/model.patch` and `eco/tb.patch`.
* The check of the Liberty views against the port budgets (`make
  lib-budgets`) reads each output's tables at the pin's capacitance, its
  port net inside the block, plus the constraints' load, as a timer does,
  and fails on any lookup outside a table. Every port group of release 1.6
  meets its budget at SS, TT and FF with hold met at the mean clock arrival
  (integration notes, "Timing views against the budgets"). Three hand-made
  views are its bad and good inputs (`make lib-budgets-case`).

`tb/pending` holds no row.

The open weaknesses are described in the documents:

* A core reset whose last acting edge falls from two `clk` edges before to
  one after the management reset's first acting edge leaves the register
  port's state unknown in a four-state netlist simulation, because the
  core's request synchronizer has no reset (silicon holds at most a
  spurious done level). The integration notes tell a chip-level simulation
  how to avoid it. The project's four-state check applies a second core
  reset after the management reset and does not run this order (design
  review V2).
* Two branches of the register port, a request that falls while an access
  waits for its memory or reads it, are reached by no bench run: coverage is
  388 of 390 lines and 229 of 231 branches (run 35).
* The main bench and its model still accept either value of `pause` after
  a core reset meets a write of 0x4006. Only the reset-write bench checks
  the one outcome that the documents now give.
* A core reset whose first acting edge is the access edge itself still lets
  that edge load the read-data register and, for a commit, write the macro,
  and the core does the access again after the reset. The documents allow
  it (repeating is harmless), and no check finds it wrong.
* The SLVT share comes from the repair on global-route estimates (run 31
  traced it on release 1.4: a timer what-if returned 12,584 cells to LVT
  with 25 ps of setup kept). This layout was not used to try that.
* Sign-off's own Verilator builds of the bench lack
  `-fno-const-bit-op-tree` and so drop the two null tests (drain, and the
  core reset after the second input beat); its bench check passes without
  them. The project's own builds keep them.
* The pause tests run at the end of the `registers` run with seed 1 only,
  since sign-off takes twelve runs, and the main bench's damaged RTL copies
  for the pause ran in the four-state simulator only.
* `make lib-budgets` reads the drivers of the inputs and clocks at a 5 ps
  input edge, the sharpest in the kit's tables, where the constraints give
  an ideal edge and a timer extrapolates to it (the kit's slews change by at
  most 0.05 ps between its 5 and 10 ps rows at the loads used). Where a
  port loads its driver below the kit's smallest load, the check takes the
  worst case over a slew span from 0 instead of a timer's single figure.
  OpenSTA, reading the SS view with the same driver, gives a 34.49 ps
  slew at the `clk` pin where the kit's table gives 35.56 ps, and so a
  setup requirement 0.2 ps larger at `hdr_in_tvalid`. We did not trace why
  (run 37).
* Sign-off compares the spare flops with their D held; `make check-spares`
  checks that they reach only their hold inverter and the scan path.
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
| `make final gds` | clock tree, routing, ECO stage, final DEF and GDS (`build/flow/mansoura_ae.{def,gds}`) |
| `make views` | hand-off views in `build/views/` |
| `make bench-src` | the patched copies of the locked model and bench in `build/bench/` |
| `make bench` | the bench, twelve runs (two-state), with the bound unit checks |
| `make bench-reset-write` | the bench of resets during register accesses, both simulators, 1,000 and 1,111 ps |
| `make signoff` | everything from synthesis to GDS, views and pictures, the sign-off command and the project's own checks |
| `bash scripts/ci.sh` | the test command that CI runs (`.ci/run`) |

Studies outside sign-off are described where they were first run: the
power breakdown `scripts/power_breakdown.py` (run 14), `make path-classes`
(runs 18 and 19), `make bench-period-sweep` (verification document),
`make exact-checks` (run 22) and the SLVT trace (run 31).

Release 1.6 is signed off in a clean clone of its commit with `make
signoff SIGNOFF_FLAGS=--release`, which applies the release bars in the
sign-off run of `make signoff` (or with `make signoff` and then `signoff run
signoff/mansoura_ae.toml --release --out build/signoff/release`). Run 37 ran the first on `761298a` in 10,155 s, from an empty `build/`. CI runs the function checks with
mutants and coverage, the flow through global placement with its gate, the
spare check on the legalized placement, equivalence, early sign-off and the
own checks with their bad inputs, in two lanes. From a fresh clone of `761298a`, `.ci/run` passed 31 steps in 3,719 s while the release run of run 37 ran beside it at a higher priority; alone, release 1.5's CI took 766 s.

The sign-off command `signoff` (installed on the machine, version 1.6d) is a
tool the project needs. `signoff/mansoura_ae.toml` configures it,
`signoff/mansoura_ae.limits.toml` holds the locked limits, and `tb/pending`
lists open items (none at release 1.6). The team's synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bundle encoding, pipeline, memories, register port, intake pause, resets |
| [doc/interface.rst](doc/interface.rst) | ports, register map, outcome where requests meet, releases |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid, scan, spares, clock tree, routing, the 1.5 ECO plan |
| [doc/constraints.rst](doc/constraints.rst) | clocks, port budgets, drivers and loads, exceptions |
| [doc/verification.rst](doc/verification.rst) | test plan, mutants, coverage, scan shift simulation, proofs, the reset-write bench |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | slot, pins, supplies, clocks, resets, budgets, scan and releases for the chip team |
| [doc/releases.rst](doc/releases.rst) | releases and their commits, older figures, power by release, rebuild steps, hand-off views |
| [runs/index.rst](runs/index.rst) | table of the runs and their records |
