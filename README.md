# Almach-DPD

Almach-DPD is the conjugate-gradient predistortion adapter of a 64T64R
massive-MIMO radio SoC. It captures 512 samples of a transmit chain's actuator
input and feedback, builds a memory-polynomial basis of the feedback (8 delays
by 4 odd orders), and refits the chain's 32 complex predistortion weights by
damped CGLS in block floating point, starting from the chain's previous
weights. It streams each sample's residual east at a fixed latency and the new
weights to the actuator bank, and serves 16 chains in turn. The block is
implemented flat in ASAP7 as `almach_dpd` with four lanes and 23 SRAMs, signed
off at 1.15 GHz, and carried to 1.2 GHz by a timing ECO on the routed database.

![Routed layout of almach_dpd](doc/layout_routed.png)

## Targets and results

The figures come from run r16 in runs/, the whole sign-off of both revisions
with `make signoff` started at commit 363d588, on the routed layout of the
frozen RTL of commit 5f1c32d. Where the sign-off command
does not measure a target, the figure comes from the project's own check or
the flow's report, as the last column says.

| Target | Limit | Base, 1.15 GHz | ECO, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 869.565 ps, then 833.333 ps | setup +19.7 ps SS, hold +7.2 ps FF | setup +13.2 ps SS, hold +7.2 ps FF | sign-off |
| Residual latency | at most 22 cycles | 19 cycles | 19 cycles | sign-off bench |
| Capture interval | 32/LANES = 8 cycles | 8 cycles | 8 cycles | sign-off bench |
| Iteration | at most 8,392 cycles at 4 lanes | 8,348 cycles | 8,348 cycles | sign-off bench |
| ECO touched instances | at most 5% | | 752, 0.65% | own check |
| ECO cell area growth | at most 2% | | +0.16% | own check |
| SLVT share | at most 32% (20% in the base) | 17.0% of cells | 17.1% | own check |
| Outline | 2:1, 62% at RTL freeze | 374.76 x 187.38 um, 64.1% | same | sign-off |
| Instances | about 85,000 planned | 97,551 synthesized cells, 111,267 placed cells, 4,480 taps | 111,608 placed cells | sign-off, flow |
| Clock skew, SS | about 30 ps | 25.4 ps, clock-pin slew 28.0 ps | 29.4 ps, clock-pin slew 28.0 ps | sign-off |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | flow, sign-off |
| LVS, equivalence, RTL match | pass | pass | pass | sign-off, own check |
| Static IR drop | at most 3% per rail | 1.09% (7.6 mV) at 179.1 mW | 1.12% (7.8 mV) at 183.7 mW | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 85% | 90% and 85% | sign-off |
| Scan | 8 balanced chains | 8 chains of 2,450 to 2,451 flops, shifted in simulation | same | own check |

## Status

The 1.15 GHz base is **signed off**: `signoff run signoff/almach_dpd.toml`
gave SIGNOFF PASS in run r16, and the project's own checks passed. The
1.2 GHz revision is **signed off** too: `signoff run
signoff/almach_dpd_eco.toml` gave SIGNOFF PASS in the same run, with the
ECO's frozen items held against the base and its limits met.

RTL freeze is declared at commit 5f1c32d. Later RTL changes need a reason from
a report, a review or a failing test. The ECO changed no RTL.

Open:

- The design places 115,770 instances (97,551 synthesized cells), 36% over
  the plan's 85,000, and has four lanes instead of the planned eight (run r06, *Four
  lanes*). The residual latency goal of the locked limits is the plan's figure
  for eight lanes, and it binds at four lanes too.
- The mutant figure can move by a few points between runs of the same seed,
  because a mutant that the prover cannot settle in time is drawn again
  (24, 25 and 27 of 30 caught in runs r12, r14 and r16).
- Six sampled mutants survive, three of them in the control draw, with both
  bars met. Each changes no port in any cycle that the specification lets the
  bench judge (*Almach-DPD verification*, *Testbench*). For the three control
  mutants, port traces of all twelve runs equal those of the unchanged RTL.

Sign-off is the command `signoff`, configured in signoff/almach_dpd.toml for
the base and in signoff/almach_dpd_eco.toml for the ECO revision. The block is
one level, so its flat timing is the sign-off's own timing.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference
model's self-test, the bench, mutants and coverage in the sign-off command,
the flow from RTL through detailed routing at full size, the floorplan and
scan check, the gate on negative slack of the routed base, equivalence of the
routed netlist with the RTL, the early sign-off on the placed layout, the
project's own checks, the timing ECO with its limit check and its equivalence
proof, and the self-test of the integration figures.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, reusing earlier stages whose inputs are unchanged |
| `make eco` | the timing ECO to 833.333 ps on the routed base (*Almach-DPD timing ECO to 1.2 GHz*) |
| `make views`, `make views-eco` | hand-off views of each revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make views-commit` | copies the LEF and both Liberty views of each revision into views/, where the sign-off compares them with the ones just built |
| `make check-views`, `make check-views-eco` | reads each Liberty view back under the block's constraints and compares the setup and hold slack of every port with the routed block |
| `make pictures` | the layout pictures in doc/ |
| `make integration-figures` | clock insertion delay, port-register arrival, pins and scan chains of both revisions, for *Almach-DPD integration notes* |
| `make signoff` | the whole sign-off of both revisions from a clean checkout, and the project's own checks |
| `make equiv`, `make equiv-eco` | equivalence of each revision's netlist with the RTL |
| `make project-checks`, `make check-eco` | reset with unknown start, Vt mix, lane count, scan shift, clock tree; the ECO's limits |
| `make model-converge` | the fixed-point solver against double precision |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Verilator, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names. Build
results go to `build/`.

## Documents

- *Almach-DPD design plan*: the specification, with the arithmetic,
  schedule, floorplan, clocking and targets.
- *Almach-DPD interface*: ports, registers, framing, handshakes and resets.
- *Almach-DPD design review*: the failing cases found in the plan and what
  covers each.
- *Almach-DPD verification*: the bench, its runs and the project's own checks.
- *Almach-DPD timing ECO to 1.2 GHz*: what the ECO changes and its limits.
- *Almach-DPD integration notes*: how to place, connect, time and test the
  block in the SoC.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools and which step each runs.
