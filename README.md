# Almach-DPD

Almach-DPD is the conjugate-gradient predistortion adapter of a 64T64R
massive-MIMO radio SoC. It captures 512 samples of a transmit chain's actuator
input and feedback, builds a memory-polynomial basis of the feedback (8 delays
by 4 odd orders), and refits the chain's 32 complex predistortion weights by
damped CGLS in block floating point, starting from the chain's previous
weights. It streams each sample's residual east at a fixed latency and the new
weights to the actuator bank, and serves 16 chains in turn. The block is
implemented flat in ASAP7 as `almach_dpd` with four lanes and 23 SRAMs.

![Routed layout of almach_dpd](doc/layout_routed.png)

## Targets and results

Figures come from two runs of the sign-off command, named in runs/. Run r12
is the first whole sign-off, on the routed layout of the RTL of commit ce54416.
Run r13 is two partial sign-offs (bench, coverage, structure, crossings, gate
simulation, equivalence, RTL match, slack, placement, routing, power, IR drop,
DRC) on the routed layout of the RTL of commit
5f1c32d, which mends the faults that r12 found. Flow figures of r13's layout
come from the flow's own reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 869.565 ps (1.15 GHz) | setup slack +7.3 ps SS, hold +10.2 ps FF | r12 |
| Core clock, fixed RTL | 869.565 ps | setup +19.7 ps SS, hold +7.2 ps FF | r13 |
| ECO clock | 833.333 ps (1.2 GHz) | −23.6 ps, 550 instances on failing paths (0.48%) | r13, flow |
| Residual latency | at most 22 cycles | 19 cycles | r12 |
| Capture interval | 32/LANES = 8 cycles | 8 cycles | r12 |
| Iteration | at most 8,392 cycles at 4 lanes | 8,348 cycles (overhead 156) | r12 |
| SLVT share | at most 32% (20% in the base) | 17.0% of cells | r13, flow |
| Outline | 2:1, 62% at RTL freeze | 374.76 x 187.38 um, 64.1% | r12 |
| Instances | about 85,000 planned | 97,603 synthesized cells, 113,327 placed cells, 4,480 taps | r12 |
| Clock skew, slow | about 30 ps | 28.7 ps, clock-pin slew 25.0 ps typical | r12 |
| Router and DRC markers | none | 0 and 0 | r12 |
| LVS, equivalence, RTL match | pass | pass | r12, r13 |
| Static IR drop | at most 3% per rail | 1.09% (7.6 mV), at 179.1 mW | r13 |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | r13 |
| Scan | 8 balanced chains | 8 chains of 2,445 to 2,446 flops, shifted in simulation | flow |


## Status

RTL freeze is declared at commit 5f1c32d: later RTL changes need a reason
from a report, a review or a failing test.

The design is **not signed off**. No run has yet given SIGNOFF PASS.

Closed: the specification, the reference model, the whole RTL at four lanes,
the testbench (12 runs, all passing in the sign-off's bench check), the flow at
full size from RTL through detailed routing, fill, the merged GDS and the
hand-off views, and the project's own checks. CI runs the flow through
detailed routing with equivalence.

Open, each listed in signoff/pending or below:

- Mutants: 24 of 30 caught against the bar of 26 (signoff/pending).
- No whole sign-off has run on the mended RTL yet; r13 covered the checks that
  failed in r12, except mutants, and crossings was not rerun after its
  configuration was corrected.
- The ECO to 1.2 GHz has not started. The routed base misses 833.333 ps by
  23.6 ps, within the 36 ps that the ECO must find.
- The design has about 15% more instances than the plan's 85,000, and four
  lanes instead of the planned eight (runs/r06_four_lanes.rst).

Sign-off is the command `signoff`, configured in signoff/almach_dpd.toml. The
block is one level, so its flat timing is the sign-off's own timing.


## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference
model's self-test, the bench and mutants in the sign-off command, the flow
from RTL through detailed routing at full size, the floorplan and scan check,
the gate on negative slack of the routed base, equivalence of the routed
netlist with the RTL, the early sign-off on the placed layout, and the
project's own checks.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, reusing earlier stages whose inputs are unchanged |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make pictures` | the layout pictures in doc/ |
| `make signoff` | the whole sign-off of the final layout and the project's own checks |
| `make equiv` | equivalence of the flow's last netlist with the RTL |
| `make project-checks` | reset with unknown start, Vt mix, lane count, scan shift, clock tree |
| `make model-converge` | the fixed-point solver against double precision |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Verilator, and the synthesis,
layout, simulation and equivalence tools that tools/README.rst names. Build
results go to `build/`.

## Documents

- doc/plan.rst, *Almach-DPD design plan*: the specification, with the
  arithmetic, schedule, floorplan, clocking and targets.
- doc/interface.rst, *Almach-DPD interface*: ports, registers, framing,
  handshakes and resets.
- doc/design_review.rst, *Almach-DPD design review*: the failing cases found in
  the plan and what covers each.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools and which step each runs.
