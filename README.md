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

## Release 1.0

Release 1.0 is commit 46e0c4c. Run r21, *Release 1.0 sign-off*, cloned
that commit into an empty folder and ran `make signoff SIGNOFF_FLAGS=--record`
there: the whole flow from RTL, the ECO round, the views of both revisions,
`signoff run --record` on each configuration, and the project's own checks.
It then ran `signoff run --release` on each configuration, whose record check
compares the figures with the runs/signoff.csv that the first runs wrote.
Later commits change documents and run records only.

Release 1.0 is **signed off**: the first runs gave SIGNOFF PASS for
almach_dpd (29 checks) and almach_dpd_eco (30 checks, frozen items included),
the project's own checks all passed, and `signoff run --release` then gave
SIGNOFF PASS for both (30 and 31 checks, record included) with nothing open.

Open items: none in signoff/pending. The weaknesses below are listed because
they were found, and none of them fails a check.

- The mutant figure can move by a few points between runs of the same seed,
  because a mutant that the prover cannot settle in time is drawn again.
- Six sampled mutants survive, three of them in the control draw, with both
  bars met. They are the six survivors of run r16, and each changes no port in
  any cycle that the specification lets the bench judge (*Almach-DPD
  verification*, *Testbench*).
- The bench judges no reset timing in test mode, which the specification does
  not state.
- The SRAM timing views are typical only, so every SRAM figure is an estimate
  with a 10% derate.
- Coverage, mutants and the netlist simulations are judged at four lanes only.
  The eight-lane configuration is simulated on its RTL (run r17).

## Targets and results

The figures come from run r21 at commit 46e0c4c, except where the last
column names another run. The base and the ECO revision are the same RTL and
bench, so the bench figures apply to both.

| Target | Limit | Base, 1.15 GHz | ECO, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 869.565 ps, then 833.333 ps | setup +13.9 ps SS, hold +6.8 ps FF | setup +5.4 ps SS, hold +9.0 ps FF | sign-off |
| Shift mode, scan_en free, 100 MHz | setup and hold at every corner | setup +5.53 ns SS, hold +6.8 ps FF | setup +5.53 ns SS, hold +9.0 ps FF | sign-off |
| Residual latency, 4 lanes | at most 22 cycles | 19 cycles | same | sign-off bench |
| Capture interval, 4 lanes | 32/LANES = 8 cycles | 8 cycles | same | sign-off bench |
| Iteration, 4 lanes | at most 8,392 cycles | 8,348 cycles | same | sign-off bench |
| Bench at 8 lanes, RTL | latency at most 22, interval 4, iteration at most 4,296 cycles | 19, 4 and 4,238 cycles, 12 of 12 runs pass | same RTL | own check, run r17 |
| Size | 97,551 synthesized cells at 4 lanes (141,997 at 8), *Almach-DPD design plan*, Size | 97,551 synthesized cells, 110,842 placed cells, 4,480 taps | 111,086 placed cells | sign-off, `make unit-table` |
| Outline | 2:1, 62% at RTL freeze, die at most 72,670 um² | 379.08 x 191.70 um die, 72,669.6 um²; 61.9% at the floorplan, 63.8% after repair and the tree | same | floorplan step (run r18), sign-off |
| ECO touched instances | at most 5% | | 619, 0.54% | own check, run r20 |
| ECO cell area growth | at most 2% | | +0.12% | own check, run r20 |
| SLVT share | at most 32% (20% in the base) | 12.7% of cells | 12.9% | own check, run r20 |
| Clock skew, SS | about 30 ps | 26.0 ps, clock-pin slew 27.9 ps | 29.2 ps, clock-pin slew 27.9 ps | sign-off |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | flow, sign-off |
| LVS, equivalence, RTL match | pass | pass | pass | sign-off, own check |
| Static IR drop | at most 3% per rail | 1.09% (7.6 mV) at 178.8 mW, 144.6 mW of it in the SRAMs | 1.12% (7.8 mV) at 183.4 mW, 147.7 mW in the SRAMs | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | same | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%) and 17 of 20 (85%) | same | sign-off |
| Scan | 8 balanced chains | 8 chains of 2,450 to 2,451 flops, shifted in simulation | same | own check |
| Committed views | equal to the rebuilt ones | LEF and Liberty at SS and FF | same | sign-off, `make check-views` |

The outline's 61.9% counts the synthesized cells, the growth of the scan flops
and the SRAMs over the core, as the floorplan step printed it. The figure after
repair and the tree counts the placed cells with taps and the SRAMs over the
same core, as the sign-off's placement check gives it.

## Status

Both revisions are signed off in release 1.0 (run r21). RTL freeze is declared at commit
5f1c32d, and the ECO changed no RTL. Later RTL changes need a reason from a
report, a review or a failing test.

Sign-off is the command `signoff`, configured in signoff/almach_dpd.toml for
the base and in signoff/almach_dpd_eco.toml for the ECO revision, which holds
the base's ports, logic, clock tree, pins, outline and the grid's own layers
frozen. The block is one level, so its flat timing is the sign-off's own
timing. Where the sign-off does not measure a target, the figure comes from
the project's own check or the flow's report, as the table's last column says.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference
model's self-test, the bench, mutants and coverage in the sign-off command,
the flow from RTL through detailed routing at full size, the floorplan and
scan check, the gate on negative slack of the routed base, equivalence of the
routed netlist with the RTL, the early sign-off on the placed layout, the
project's own checks with their self-tests, the bench at eight lanes, the
timing ECO with its limit check, its frozen SRAMs and grid and its
equivalence proof, and the views of both revisions with their read-back check.

| Command | What it does |
|---|---|
| `make` | the routed base and its views |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, reusing earlier stages whose inputs are unchanged |
| `make eco` | the timing ECO to 833.333 ps on the routed base (*Almach-DPD timing ECO to 1.2 GHz*) |
| `make views`, `make views-eco` | hand-off views of each revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make views-commit` | copies the built LEF and Liberty of both revisions into views/ |
| `make pictures` | the layout pictures in doc/ |
| `make signoff` | the whole sign-off of both revisions, and the project's own checks |
| `make equiv`, `make equiv-eco` | equivalence of each revision's netlist with the RTL |
| `make project-checks`, `make check-eco`, `make check-frozen-grid` | reset with unknown start, Vt mix, lane count, scan shift, clock tree; the ECO's limits; its SRAMs and grid |
| `make bench-lanes8` | the bench on the RTL at eight lanes |
| `make check-views`, `make check-views-eco` | the timing models read back against the block's own port timing |
| `make unit-table`, `make layout-table`, `make integration-figures` | the generated tables and figures of the documents |
| `make model-converge` | the fixed-point solver against double precision |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Verilator, KLayout's Python
module for one picture, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names. Build results go to `build/`.

## Documents

- *Almach-DPD design plan*: the specification, with the arithmetic,
  schedule, size, floorplan, clocking and targets.
- *Almach-DPD interface*: ports, registers, framing, handshakes and resets.
- *Almach-DPD integration notes*: the two revisions, their views, pins,
  clocks, port budgets, resets, scan and power, for placing the block.
- *Almach-DPD design review*: the failing cases found in the plan and what
  covers each.
- *Almach-DPD verification*: the bench, its runs and the project's own checks.
- *Almach-DPD timing ECO to 1.2 GHz*: what the ECO changes and its limits.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools and which step each runs.
