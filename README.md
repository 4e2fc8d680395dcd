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
A metal revision of the 1.2 GHz layout, built from the spare cells of the base,
shows that a functional change can be made on the routing layers alone. The
planned eight-lane configuration is the derivative `almach_dpd8` of release
2.0, a hierarchy of one hardened lane tile placed eight times under a top
level, signed off at 1.2 GHz and handed off with views of both levels.

![Routed layout of almach_dpd](doc/layout_routed.png)

## Release 2.2

Release 2.2 mends two RTL faults that the bench's framing and floor runs
show at the ports, in every configuration that holds the sequencer and the
scalar unit: `almach_dpd` with its 1.2 GHz and metal revisions, and the top
of `almach_dpd8`. The lane tile holds neither and is release 2.1's byte for
byte.

- `STATUS` read PRIOR with the chain of the capture before, for the whole
  snapshot handshake. The sequencer now takes the waiting beat's chain when
  it leaves `IDLE`, so every read in PRIOR shows the new chain.
- The scalar unit's 24-bit rounding wrapped to −2^23 for values within 128 of
  2^31, so `RESULT` (and r24 and q24 in the solve) could take the most
  negative value instead of saturating. The rounding sum is now one bit
  wider. Every other rounding and saturating function of the capture,
  basis, lanes, scalar unit and weight store was checked, and none can
  overflow its width (commit e8d1c71).

The locked bench with its two new cases passes on every configuration: at
four lanes in the sign-off, at eight lanes on the four-lane RTL and on
`almach_dpd8`, and in the metal revision's patched bench, whose patches
apply to the mended RTL and bench without fuzz. On the RTL before the mends
the bench fails both cases (run r55).

The base was laid out again from RTL in an empty build, and the ECO round to
1.2 GHz and the metal round were made on it again by the same scripts
(`eco/timing_eco.tcl`, `eco/metal_change.tcl`, `eco/metal/*.patch`), so no
ECO script or patch is left unused. The top of `almach_dpd8` was laid out
again on release 2.1's tile (run r55), and once more in run r59 for a hold
repair: the flat timing of both levels read −3.2 ps of hold at FF in shift
mode from `rst_n` to the core reset synchronizer's first stage, whose early
clock had come out 18.7 ps ahead of the mean instead of about 35 ps. Its
clock buffer may now feed from a leaf of the free tree (37.6 ps ahead after
the tree), and the flow keeps 25 ps of shift hold on that path, since the
tiles' earlier registers move the mean that the flat timing counts the port
from (*Almach-DPD design plan*, *Eight-lane derivative*, *Clock tree*).

Every configuration of release 2.2 passes `signoff run --release`, on the RTL
of commit e8d1c71, the four-lane layouts of run r55 and the top of run r59
(record rows committed in commits 0880222, metal revision, and df945fd, top):

| Configuration | Layout | Record sign-off (`--record`) | Release sign-off (`--release`) |
|---|---|---|---|
| `almach_dpd`, 1.15 GHz | new (run r55) | SIGNOFF PASS, 29 checks (run r56) | SIGNOFF PASS, 30 checks, record 21 of 21 (run r58) |
| `almach_dpd_eco`, 1.2 GHz | new ECO round on the new base (run r55) | SIGNOFF PASS, 30 checks (run r56) | SIGNOFF PASS, 31 checks, record 21 of 21 (run r58) |
| `almach_dpd_metal` | new metal round (run r55) | SIGNOFF PASS, 30 checks (run r59) | SIGNOFF PASS, 31 checks, record 21 of 21 (run r60) |
| `almach_dpd8_lane` | release 2.1's, byte for byte | release 2.1's row stands | SIGNOFF PASS, 29 checks, record 18 of 18 (run r58) |
| `almach_dpd8` | new top on release 2.1's tile (run r59) | SIGNOFF PASS, 30 checks (run r59) | SIGNOFF PASS, 31 checks, record 22 of 22 (run r60) |

| Figure, sign-off | Base (r56, r58) | ECO revision (r56, r58) | Metal revision (r59, r60) | Top of `almach_dpd8` (r59, r60) | Release 1.2 base, ECO, metal (r28); release 2.1 top (r52) |
|---|---|---|---|---|---|
| Setup SS, hold FF | +31.2, +3.7 ps | +14.3, +7.3 ps | +14.3, +7.3 ps | +19.2, +10.5 ps | +21.6, +7.8; +13.3, +9.1; +11.4, +9.1; +28.4, +9.6 ps |
| Clock skew (the sign-off's count) | 35.3 ps | 34.9 ps | 34.9 ps | 87.6 ps | 29.8; 30.0; 30.0; 68.1 ps |
| Workload power, TT | 110.8 mW | 112.5 mW | 112.5 mW | 151.3 mW with the tiles | 110.7; 112.4; 112.4; 151.5 mW |
| Static IR drop, worst rail | 0.65% | 0.68% | 0.68% | 1.04% (1.23% with the tile's) | 0.61%; 0.64%; 0.64%; 1.01% |
| Synthesized, placed cells | 97,467, 111,567 | 97,467, 111,878 | 97,910, 111,878 | 33,809, 46,475 | 97,615, 112,068; 97,615, 112,309; 97,975, 112,309; 33,636, 47,600 |
| Cell area | 17,355.1 um² | 17,380.5 um² | 17,380.5 um² | 6,782.8 um² | 17,386.0; 17,407.5; 17,407.5; 6,865.1 um² |
| Mutants, all and control | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 20 of 20 | 27 of 30, 17 of 20 (four-lane); 26 of 30, 20 of 20 |
| Coverage, lines and branches | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% | 99.5%, 99.1% | the same |
| DRC, router markers | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |

The derivative's flat timing of both levels (`make dpd8-flat-timing`) on run
r59's top and the tile now meets every mode and corner: setup +28.4 ps at SS,
hold +10.4 ps at FF in both modes, set inside a tile; `rst_n`'s shift hold
into the synchronizer reads +30.0 ps in the top's sign-off, and its
functional bound +19.2 ps at SS, the top's worst setup path. Each changed
configuration needed a record run and then a release run, since `--release`
cannot write a record in the same run; one run takes about 37 minutes for a
four-lane configuration and 22 for the top, one at a time. A first
`make signoff --record` was stopped by the kernel when memory ran out beside
a CI run (run r56, *Record sign-off of the mended RTL*).

Not run for release 2.2: the clean-clone `make signoff
SIGNOFF_FLAGS=--release`, which would show the whole release from one
command in an empty build (about three and a half hours here); the five
configurations were signed off one run at a time in one working build (runs
r56 to r60).

What the new layouts change at the ports: 204 of the base's 301 signal pins
moved along their edge (none changed edge or layer), and the clock figures
of the integration notes moved with the new tree (*Almach-DPD integration
notes*, run r55). The top of `almach_dpd8` keeps release 2.1's abstract
byte for byte, but its clock arrives about 50 ps later at SS (mean 365.8 ps
against 314.7 ps, run r59), since the flow does not hold the depth of the
top's tree (release 2.1's weakness); its register skew at SS is 36.4 ps
without the nine registers clocked early on purpose (28.2 ps in release
2.1), and the sign-off's count, which includes them, 87.6 ps. The
derivative's integration figures and the plan's release power tables are
release 2.2's (runs r58 to r60). The base keeps less hold margin at FF than
release 1.2 (+3.7 ps against +7.8 ps at sign-off), and the SRAM leads at FF
are 22.2 to 40.6 ps against the plan's 25 to 40 ps. CI's top on the tile's
early abstract misses setup by 43.5 ps at SS on the scalar unit's shift
counts, whose gated clock arrives 68.4 ps before the launching register's
(CI of commit 52670d6, run r61; 24.7 ps before the hold repair), and stands
in signoff/pending (`dpd8-abstract-top-flow-slack`); the top laid out on the
routed tile's views meets its own sign-off in every mode and corner. A fourth mutant over
all modules survives in the four-lane draws (26 of 30, bar 26): it is
equivalent, and a SAT proof shows it (*Almach-DPD verification*).


## Release 2.1

Release 2.1 recovers area at the eight-lane top `almach_dpd8` at its cause,
lays the top out on the same timing of the tile that its sign-off and the
chip's views use, and makes the tile's port budgets true, with no RTL change
(frozen at f4598e1). The four-lane configurations stay those of release 1.2
byte for byte.

Release 2.1 is commit a09590b, signed off by run r52 (*Release 2.1
sign-off*): in a clean clone of a09590b on a machine with empty build
folders, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for all
five configurations (almach_dpd 30 checks, almach_dpd_eco 31,
almach_dpd_metal 31, almach_dpd8_lane 29, almach_dpd8 31), each with its
record check against runs/signoff.csv passed, and every own check of the
project passed, in 141.8 minutes. Every layout, hand-off view and sign-off
figure of that run equals run r50's byte for byte or to the last digit.
The commits after a09590b add the records of runs r52 to r54 and change
the README and documents only.

Before it, the record run of release 2.1 passed: in a clean clone of
commit 3ac5114, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for
all five configurations (almach_dpd 29 checks, almach_dpd_eco 30,
almach_dpd_metal 30, almach_dpd8_lane 28, almach_dpd8 30, each without the
record check's comparison, which `--record` turns into writing) and every
own check of the project passed (run r50, *Release 2.1 record sign-off*). Its figures are
committed in runs/signoff.csv. The figures below come from run r50 and from
the working build of 3ac5114, whose final DEFs equal run r50's byte for byte
(run r49, *Try 14, the layout of release 2.1*); run r52 on the release
commit a09590b gave the same DEFs and figures.

What changed, with the runs that decided it:

- The router's design repair after global route put 15,275 buffers on the
  top's nets into or over the tiles and SRAMs "for sharper edges", though no
  net broke a slew, capacitance or fanout limit (slews of up to 184 ps against
  the libraries' 320 ps): its cures of nets that switching neighbours may
  throw, on by default (run r48). They are off at the top; the repairs stay
  on for the design's limits and timing. 209 buffers of that class remain,
  on nets that meet the libraries' slew and capacitance limits too narrowly
  for what routing may add.
- The top is laid out on the tile's hand-off views, whose models its
  sign-off and the chip's views use; release 2.0's weakness of a top laid
  out on models from the router's extraction is gone.
- The tile's port budgets come from what the routed tile needs at SS on each
  port group, with the 25 ps uncertainty and a 15 ps margin (run r47): the
  row sums keep 30% of the period inside instead of 40%. The sign-off
  budgets, the tile's constraints and the early abstract's model share the
  figures. The tile keeps release 2.0's outline (logic 66.1% dense), and the
  relaid tile meets every group (18.8 ps of slack at `scan_out` the least).
- The sequencer's early registers (its state, norm flag, issue flag and
  stream start) and the core reset synchronizer's first stage hang on clock
  buffers of their own, 30 and 35 ps early at FF; on the nearest existing
  branch they had come out at the registers' mean once routed, which set
  the early abstract's -17.9 ps miss (run r49). CI's top on the new early
  abstract meets setup and hold at SS and FF in both modes, so
  `dpd8-abstract-top-flow-slack` is closed and signoff/pending is empty.
- The routed setup repair keeps 30 ps by the router's extraction, since the
  sign-off read one try's worst path 8.5 ps worse; a port register keeps a
  move to another clock branch only if it brings it nearer the mean at both
  corners and leaves the branch's slew no worse than the tree's worst (a
  move had left 15 capture registers at 67 ps of clock slew against the
  sign-off's 60 ps); SRAM corrections are measured on this release's layout
  (run r49, tries 12 and 13).
- The tile's scan-order step no longer moves a buffer that feeds both
  `scan_out` and functional logic: on the relaid tile it had carried
  `row_im[47]`'s functional load to another register, which CI's
  equivalence check of the tile caught (run r49, try 14).
- The top keeps release 2.0's pin positions: its abstract and the tile's are
  byte for byte release 2.0's.

![Routed top of almach_dpd8, release 2.1, with its lanes, units and SRAMs](doc/layout_dpd8_top.png)

| Figure | Release 2.0 (run r45) | Release 2.1 (runs r50 and r52) |
|---|---|---|
| Top: placed cells, cell area | 60,494, 7,936.9 um² | 47,600, 6,865.1 um² (-13.5%) |
| Top: cells by origin (run r49): synthesized, global-route repair buffers, setup repair, hold repair, clock tree, gate copies, other design repair, spares, port buffers | 32,813, 15,275, 7,647, 2,530, 1,008, 175, 272, 611, 163 | 31,434, 209, 10,121, 3,796, 1,019, 182, 0, 611, 228 |
| Tile: placed cells, hold buffers, cell area | 15,327, 764, 2,329.5 um² | 16,151, 977, 2,390.5 um² |
| Cells of both levels, counted flat | 26,572.9 um² | 25,989.1 um² (-2.2%) |
| Utilization counted flat over the core (`make dpd8-check-floorplan`) | 67.8% (run r40) | 66.8% |
| Top's workload power at TT: all, own combinational cells (repair buffers in), registers, clock tree, eight tiles | 151.8, 4.17, 3.55, 4.78, 122.1 mW | 151.5, 2.92, 3.68, 4.78, 123.0 mW |
| Top: setup SS, hold FF (sign-off) | +25.1, +6.2 ps | +28.4, +9.6 ps |
| Tile: setup SS, hold FF (sign-off) | +26.8, +8.2 ps | +25.6, +10.4 ps |
| Flat: setup SS; hold FF func, shift (`make dpd8-flat-timing`) | +24.8; +4.7, +6.2 ps | +28.5; +10.4 (inside a tile), +9.4 ps (top) |
| Boundary paths: hold FF; tiles' registers against the top's, SS / FF | at least 27.8 ps (run r40); +1.2 / -4.5 ps (run r40) | at least 29.6 ps; -12.0 / -15.1 ps |
| Top register skew at SS, own script, without the registers clocked early on purpose | 32.1 ps without six (run r39) | 28.2 ps without nine (run r49, try 14) |
| SRAM leads at FF (plan 25 to 40 ps) | 26.3 to 37.1 ps (run r39) | 29.2 to 36.0 ps (run r49, try 14) |
| Static IR drop: top, tile, together | 0.90%, 0.18%, 1.08% | 1.01%, 0.19%, 1.20% of 3% |
| CI's top on the early abstract: setup SS, hold FF | -26.3 ps (run r41) | +30.1, +9.0 ps (shift +8.0 ps), every mode and corner met |
| CI time, `.ci/run` with an empty home on an otherwise idle machine | 31.0 minutes, 53 of 53 steps (run r46) | 30.7 minutes, 53 of 53 steps, on the release commit a09590b (run r53: the four-lane group's 39 steps 1,838 s, the eight-lane group's 14 steps 1,106 s beside it); 32.8 minutes on b5851a5 (run r51) |

Against the limits of the recovery: hold at FF is better than release 2.0's
at the tile, the top and flat in both modes; setup is better at the top and
flat and 1.2 ps under release 2.0's at the tile (5 ps allowed); the top's
register skew without the early registers and every SRAM lead are within
their plan values; the outline, pins, grid, scan chains and IR drop are
within their limits. The hold repair grew by 1,266 cells at the top, since
the new tile's outputs leave earlier at FF under the tighter budgets and the
top pads those paths, and the setup repair's class by 2,474 cells, which
count rebuilt cones against 1,379 fewer synthesized cells and the 30 ps that
the routed repair now keeps (run r49, *Why the other repairs grew*).

Closed: every item of the release, its release run (run r52) and CI's time
on the release commit a09590b (run r53: `.ci/run` with an empty home on a
clean clone, on an otherwise idle machine, passed 53 of 53 steps in 30.7
minutes). signoff/pending is empty.

Open, as weaknesses: the flow does not hold the depth of the top's clock
tree. On try 13's layout the tree builder made every path two stages
longer (root buffer beside the `clk` port instead of at the die's centre),
and the mean register latency at SS was 401.9 ps against this layout's
339.2 ps (release 2.0: 342.0 ps); the placements differ because the top's
synthesis maps against the tile's timing model, which the tile's scan-order
fix changed (run r54, *Depth of the top's clock tree in tries 13 and 14*).
A later change of placement may so move the top's clock latency, and the
integration notes' clock figures, by about 60 ps. The tiles' registers now lie 12 to 15 ps earlier than the
top's on the mean, where release 2.0's lay within 5 ps; no path across the
boundary comes closer than 29.6 ps of hold.

## Release 2.0

Release 2.0 hands the eight-lane derivative `almach_dpd8` to chip integration
beside the three configurations of release 1.2, which stay built and signed
off as they were. The derivative builds the planned eight lanes as a
hierarchy: the lane tile `almach_dpd8_lane` (module `dpd_lane_tile`,
74.644 x 86.670 um, two 256x128 SRAMs) is hardened once and placed eight times
under the top `almach_dpd8` (405.27 x 204.66 um, seven SRAMs of its own), which
wraps `almach_dpd` at eight lanes with the same 301 ports at 833.333 ps
(1.2 GHz). *Almach-DPD integration notes*, *Eight-lane derivative*, tells a
chip team how to place, connect, time and test it; `ID` reads 0xA1D50008.

Release 2.0 is **signed off**: in a clean clone of commit acf8e9e, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars for
all five configurations (almach_dpd 30 checks, almach_dpd_eco 31,
almach_dpd_metal 31, almach_dpd8_lane 29, almach_dpd8 31), and every own check
of the project passed, the derivative's flat timing, shift simulation,
equivalence of each level, floorplan and scan check, IR sum, reset check and
hand-off views included (run r45, *Release 2.0 sign-off*, 145.9 minutes).
Release 2.0 is commit bca7187. The commits after acf8e9e add the tool notes,
the integration figures' script, options of the power breakdown, a CI step's
prerequisite, documents and run records, and change nothing that `make
signoff` builds or checks. On commit bca7187 `.ci/run` passed 53 of 53 steps
in 31.0 minutes with an empty home folder on an otherwise idle machine (run
r46, *CI time of release 2.0*); later commits change the README and run
records only.

The derivative's top picture, above in *Release 2.1*, is drawn from release
2.1's layout, which keeps release 2.0's floorplan, tiles, SRAMs and pins.

| Target | Limit | almach_dpd8_lane (tile) | almach_dpd8 (top) | Run |
|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 31 checks (levels, rebuilt and record included) | r45 |
| Core clock, 833.333 ps | setup and hold at every corner and mode | setup +26.8 ps SS, hold +8.2 ps FF | setup +25.1 ps SS, hold +6.2 ps FF | r45 |
| Shift mode, 100 MHz | setup and hold at every corner | setup +5.36 ns SS, hold +8.2 ps FF | setup +4.21 ns SS, hold +6.2 ps FF | r45 |
| Flat timing, both levels | no negative slack (own check) | | setup +24.8 ps SS, hold +4.7 ps FF, func; tiles' registers +1.2 ps (SS) and -4.5 ps (FF) against the top's | r45 |
| Bench at 8 lanes | latency at most 22, interval 4, iteration at most 4,296 cycles | tested in the top's bench | 19, 4 and 4,243 cycles, 12 of 12 runs | r45 |
| Size | tile 28,000, top 74,000 synthesized cells | 13,069 | 33,739 | r45 |
| Outline | at most 83,100 um², 1.97 to 2.03:1 | 74.644 x 86.670 um | 405.27 x 204.66 um, 82,943 um², 1.98:1 | r45 (goals), r39 |
| Static IR drop | tile 1%, top 2%, together 3% | 0.18% (1.29 mV) | 0.90% (6.28 mV); 1.08% together | r45, `make dpd8-ir-sum` |
| Workload power, TT | none | 15.26 mW | 151.8 mW, 122.1 mW of it in the tiles | r45, `make power-breakdown-dpd8` |
| Port skew, func, SS | at most 5% of the period (41.7 ps) | 16.2 ps | 10.3 ps on `clk`, 1.6 ps on `apb_pclk` | r45 |
| Register skew, SS | about 30 ps (plan) | 25.9 ps (sign-off) | 75.4 ps by the sign-off, which counts six registers clocked early on purpose; 32.1 ps without them (own script) | r45, r39 |
| SRAM clock lead over the unit's registers, FF | 25 to 40 ps (plan) | 32.3 and 32.7 ps | 26.3 to 37.1 ps | r38, r39 |
| Coverage | 90% of lines and branches | 100%, 100% | 99.5%, 99.1% | r45 |
| Mutants, by the design's own bench | 85% of 30, 70% of 20 (sign-off) | 26 of 30, 15 of 20 | 26 of 30, 20 of 20 | r45 |
| DRC, LVS, router markers | none, pass | 0, pass, 0 | 0, pass, 0 | r45 |
| Equivalence of each level | proved (own check) | pass | pass | r45 |
| Scan | 8 balanced chains, shifted | 1 chain of 2,368 flops | 8 chains of 3,224 or 3,225 flops, shifted in flat simulation | r45 |
| Hand-off views | each view equal to its database; models within tolerance of the sign-off's parasitics | pass, models within 0.47 ps | pass, models within 1.09 ps; 9 spoiled views caught | r45, r44 |
| Committed views | equal to the rebuilt ones | LEF, Liberty SS/TT/FF | LEF, Liberty SS/TT/FF | r45 (rebuilt) |
| Released configurations | unchanged, signed off | | almach_dpd, _eco, _metal: SIGNOFF PASS (30, 31, 31 checks); DEFs and netlist byte for byte release 1.2 | r45 |

What changed since release 1.2:

- The derivative, new: its RTL (the four-lane RTL at `LANES=8` with a tile
  wrapper and a top wrapper, frozen at commit f4598e1), the tile's and the
  top's layouts (runs r30 to r43), its sign-off configurations, and its own
  checks: flat timing of both levels, shift simulation of the eight chains,
  equivalence of each level, floorplan and scan rules, IR sum, reset check
  and bench at eight lanes.
- Hand-off views of both levels (`make handoff-dpd8`, part of `make`): GDS,
  abstract, netlist, constraints of each mode, and parasitics and timing
  model at SS, TT and FF, each corner's model in a session of its own. The
  parasitics come from OpenROAD's extractor as the sign-off extracts them,
  since the router's own extraction put the models 3.6 ps (tile) and 5.9 ps
  (top) from the sign-off's parasitics at the median and up to 14.5 ps (run
  r44). `make check-handoff-dpd8` compares every view with its database and
  the models with the sign-off's timing, and fails on each of nine spoiled
  views. The abstracts and models are committed under `views/dpd8`, and the
  top's sign-off times the tiles by the tile's hand-off models.
- Files shared with the four-lane block: the RTL (one parameter apart), the
  constraints (`constraints/func.sdc`, `shift.sdc` and `common.sdc`, which
  the derivative's sources at 833.333 ps), the post-CTS script
  `flow/post_cts.tcl` (level settings and two hooks), the scan swap, spare,
  tap and site-search scripts, the bench (two tests added at the end of two
  existing runs, 200 lines added and none removed, run r36), and the
  read-back of timing models `scripts/check_views.*` (any cell, and a reset
  bound into a test mux set aside). The four-lane netlists and DEFs stay
  byte for byte those of release 1.2, because each shared change keeps the
  four-lane flow's inputs as they were or adds settings that only the
  derivative sets (runs r37, r43 and r45).

Open: `dpd8-abstract-top-flow-slack` in signoff/pending, the project's own
gate in CI, where the top is laid out on the tile's early abstract, whose
budget model launches the tile's outputs at 40% of the period inside: that
top read setup -26.3 ps at SS on the row sums (run r41). The top laid out on
the routed tile's views, which is the one released, meets every mode and
corner. No sign-off check is open.

Weaknesses, failing no check: the top was laid out on the tile's layout
views, whose models rest on the router's extraction and stand 3.6 ps at the
median and 12.3 ps at most from the sign-off's parasitics at the tile's
ports (closed in release 2.1, which lays the top out on the hand-off
models); the sign-off and the hand-off use the tile's hand-off models, which
agree within 0.47 ps, and flat timing on the sign-off's parasitics passes
(runs r44 and r45). The top's register skew by the sign-off reads 75.4 ps,
since it counts six registers clocked early on purpose (32.1 ps without
them). About 15,000 of the top's buffers come from the global-route repair's
"sharper edges" on nets into or over the tiles, which no limit asks for. The
SRAM aim at global route carries per-SRAM corrections measured on one layout.
Hold at FF in functional mode is 4.7 ps in flat timing, a thin margin. The
four surviving mutants at each level change no port in the twelve runs but
are not proved. SRAM views are typical only, so SRAM timing, SRAM power and
the IR drop are estimates. The sign-off's fast-corner parasitics equal the
slow ones (one set of extraction rules).

## Eight-lane derivative (release 2.0, part 2: closure)

The derivative `almach_dpd8` builds the planned eight lanes as a hierarchy:
the lane tile `almach_dpd8_lane` (module `dpd_lane_tile`, 74.644 x 86.670 um)
stands eight times under the top level, which wraps `almach_dpd` at eight lanes
with the same ports (*Almach-DPD design plan*, *Eight-lane derivative*). Both
levels are laid out for 833.333 ps from RTL to GDS. Its RTL is frozen at commit
f4598e1. Part 1 (runs r30 to r35) took both levels through a first full pass;
part 2 (runs r36 to r43) lays them out on the outline of the specification and
closes them. The figures below come from the clean-clone `make signoff` of
commit 040f99b (run r43), whose layouts equal those of the working builds of
commits e1cbaaf (tile) and bb439e8 (top) byte for byte, and from runs r36 to
r40 on those builds. Its figures are superseded by release 2.0's above, and
are kept as the record of part 2.

What changed in part 2:

- Outline: the top's die is 405.27 x 204.66 um (82,943 um², 1.98:1), its core
  400.95 x 200.34 um at 62% counted flat over the core at RTL freeze, as the
  released block counts it, with a spine of 27.0 um (run r39).
- Tile: SRAM, logic, SRAM, with its signals on M2 to M5, so that the top routes
  over it on M6 and M7; its abstract obstructs M1 to M5 in full and M6 and M7
  only at its straps; `scan_out` keeps 15% of the period inside (run r38).
- Top: signals cross the tiles on M6 and M7 (1,020 nets at the cut between tile
  columns 0 and 1 against 3,290 derated tracks); the tree has a skew bound of
  25 ps and its wires on M5 to M7; `clk` and `rst_n` enter under the centre
  column; the registers behind input ports stay within 10 ps of the mean clock
  arrival and the flow repairs hold on port paths to 25 ps (run r39).
- One post-CTS script serves the four-lane block, the tile and the top; the
  released configurations' DEFs and netlists stay byte for byte those of
  release 1.2 (run r37).
- Bench: the extra bench's two tests (the APB unit on the test clock in test
  mode, an APB reset while a result crosses) run at the end of two existing
  runs of the project's bench, since the sign-off allows twelve runs and the
  bench has twelve; 200 lines added to release 1.2's bench and none removed
  (run r36).

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock, 833.333 ps | setup and hold at every corner and mode | setup +26.8 ps SS, hold +8.2 ps FF | setup +25.1 ps SS, hold +6.2 ps FF | sign-off, run r43 |
| Flat timing, both levels | no negative slack | boundary setup +48.4 ps SS, boundary hold +27.8 ps FF | setup +24.8 ps SS, hold +4.7 ps FF | own check, run r40 |
| Bench at 8 lanes | latency at most 22, interval 4, iteration at most 4,296 cycles | tested in the top's bench | 19, 4 and 4,243 cycles | sign-off |
| Size | tile ceiling 28,000, top ceiling 74,000 synthesized cells | 13,069 | 33,739, 138,291 in both levels | sign-off |
| Outline | at most 83,100 um², 1.97 to 2.03:1 | 74.644 x 86.670 um | 405.27 x 204.66 um, 82,943 um², 1.98:1, 62.06% counted flat over the core at the floorplan | sign-off goals, run r39 |
| Static IR drop | tile 1%, top 2%, 3% together | 0.18% | 0.90%, 1.08% together | sign-off, `make dpd8-ir-sum`, run r43 |
| Workload power, TT | none | 15.3 mW | 151.8 mW with the eight tiles | sign-off, run r43 |
| Register skew at SS, tiles counted through their insertion delay | about 30 ps (plan) | 25.9 ps (sign-off) | 32.1 ps, all but six registers clocked early on purpose; 17.3 ps from the 1st to the 99th percentile | own script, run r39 |
| Tiles' register latency against the top's | within the top's | | +1.2 ps at SS, -4.5 ps at FF on the mean | flat timing, run r40 |
| SRAM clock lead over the unit's registers, FF | 25 to 40 ps (plan) | 32.3 and 32.7 ps | 26.3 to 37.1 ps, capture pair 37.1 and 29.6 ps | own script, runs r38 and r39 |
| Coverage | 90% of lines and branches | 100% and 100% | 99.5% and 99.1% | sign-off |
| Mutants, by the design's own bench | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | 26 of 30, 20 of 20 | sign-off, runs r36 and r43 |
| Router DRC, sign-off DRC, LVS | none, pass | 0, 0, pass | 0, 0, pass | flow, sign-off |
| Scan | 8 balanced chains | 1 chain of 2,368 flops | 8 chains of 3,224 or 3,225 flops | own check |

Open, in signoff/pending with its figure: CI lays the top out on the tile's
early abstract, whose budget model launches the tile's outputs at 40% of the
period inside; that top misses setup at SS on the row sums
(`dpd8-abstract-top-flow-slack`). The top built on the routed tile's views
meets every mode and corner.

Weaknesses, failing no check: the top's register skew is 32.1 ps by the
project's script, but the sign-off's own figure reads 75.4 ps (65.2 ps in run
r34), since it counts the reset synchronizer's first stage and the five state
registers, which are clocked early on purpose; the
repair after global route buffers about 13,600 nets into or over the tiles for
sharper edges, 16,000 buffers that no limit asks for; the SRAM aim at global
route carries a correction for each SRAM measured on one layout (run r39), so
a change of the top's floorplan needs it measured again; the four surviving
mutants change no port in the twelve runs but are not proved (run r36); hold
at FF in functional mode is 4.7 ps flat, a thin margin; the sign-off's fast
corner parasitics equal the slow ones (one set of extraction rules).

`make signoff` runs the derivative after the three released configurations
(`make signoff-dpd8`: the tile, the top on the routed tile's views, flat
timing and the derivative's own checks).

## Release 1.2

Release 1.2 is commit 91f5059. It adds spare cells and metal revision bits to
the base, rebuilds the base and the 1.2 GHz revision on it, and proves the
spares with a metal-only functional change of the 1.2 GHz revision, signed off
as a third configuration, almach_dpd_metal. Run r28, *Release 1.2 figures*,
signed off the three configurations in the working build of commit 0a5b7d0
with `--record`. Run r29, *Release 1.2 sign-off*, cloned commit 0a5b7d0 into
an empty folder, built there every prerequisite of `make signoff` (the flow
from RTL, the ECO round, the metal round, the views of the three revisions and
the patched RTL's synthesis), moved the clone to commit 91f5059, which adds
only run r28's records and the documents, and then ran `signoff run --release`
on each configuration, with the project's own checks of `make signoff` beside
them. The clone's three final DEFs are byte for byte those of run r28. Later
commits change documents and run records only.

Release 1.2 is **signed off**: `signoff run --release` gave SIGNOFF PASS for
almach_dpd (30 checks), almach_dpd_eco (31 checks) and almach_dpd_metal (31
checks, frozen base layers and placement included), each with its record check
of 21 figures against run r28, with nothing open in signoff/pending, and the
project's own checks of `make signoff` all passed. The workload power is
110.7 mW in the base and 112.4 mW in the ECO and metal revisions, against the
goal of 120 mW.

What changed from release 1.1:

- Spare cells: 78 groups of 13 LVT cells (two INVx2, BUFx4, two NAND2x1, two
  NOR2x1, AOI22x1, OAI22x1, XOR2x1, DFFHQNx1, TIEHIx1, TIELOx1) on a 25 um grid
  over the rows, fixed after the SRAMs, taps and scan swap and before global
  placement, with every input tied, outputs open and the flop off the scan
  chains. Every register lies within 17.6 um of a group (limit 20 um). The
  map is in doc/spare_map.rst (*Almach-DPD design plan*, *Floorplan*;
  *Almach-DPD integration notes*, *Spare cells*).
- `ID[11:8]` is `METAL_REVISION`, read from four low ties with a high tie
  beside each (RTL commit 53beda2, which changes no value at any port or
  register). The ties survive synthesis, tie repair and the sweeps of the flow,
  and stand fixed in abutting pairs beside the read multiplexer.
- The flow evens out the register leaves of the clock tree after the SRAM
  taps. The sign-off's clock skew is 29.8 ps in the base, 30.0 ps in the ECO
  revision and 30.0 ps in the metal revision, against 37.9 and 38.2 ps in
  release 1.1 and the plan's target of about 30 ps (runs r26 and r28). A tree
  bound of 45 ps gave the same tree as 60 ps (run r26).
- The timing ECO round was redone on the new base: 875 instances touched
  (0.75%), cell area +0.12%, and the frozen clock tree excepts the three tree
  cells that the round resized.
- The metal revision (eco/, `make metal`): a write to `ID`, `STATUS` or
  `RESULT` answers with `apb_pslverr`, and `ID` reads 0xA1D50104. Fourteen
  spare gates and the revision tie of bit 0 carry the change, 35 nets are
  routed again, and no cell is added, moved or resized (run r27). The two ECO
  rounds touch 892 of 116,571 instances (0.77%). The patched RTL proves equal
  to the layout (`make equiv-metal` and the sign-off's equiv and rtl), and the
  patched bench passes all twelve runs and fails on the unpatched RTL.

Open items: none in signoff/pending. These weaknesses are listed because they
were found, and none of them fails a check:

- The tree evening clocks the registers later after the SRAM aim has set its
  taps, so the SRAM leads at the fast corner are now 28.9 to 49.8 ps, and four
  of the 23 SRAMs lie above the plan's window of 25 to 40 ps (run r28; release
  1.1: 25.6 to 36.6 ps). Hold at the SRAM inputs is met, and no locked limit
  judges the window. The SRAM gates' clock pins see up to 42.4 ps of slew at
  SS (22.3 ps in release 1.1).
- The metal revision's frozen figures count one cell removed, while the
  placement and the base layers show no change. The low tie `u_lo0`, left
  without a connection, is the likely cause; this was not confirmed (run r28).
- The revision bench checks the two wait states of a read-only write through
  the APB task's check of every transfer, and checks `STATUS` and `RESULT`
  unchanged only while the block is idle.
- The weaknesses of releases 1.0 and 1.1 still stand: six surviving mutants,
  a mutant figure that can move by a few points, no reset timing judged in
  test mode, typical-only SRAM views (every SRAM figure, power included, is an
  estimate), coverage and mutants judged at four lanes only, and an SRAM gate
  held open that no bench run can catch.
- The ECO's two shift-count leaves, sized down to BUFx2, give the highest
  register clock-pin slew, 44.7 ps at TT in the sign-off (limit 60 ps).

## Release 1.1

Release 1.1 is commit b6f9264, and stays as it was signed off. It gates the clock of every SRAM, which brings
the workload power of each revision under the goal of 120 mW. Run r24,
*Release 1.1 sign-off*, cloned that commit into an empty folder and ran
`make signoff SIGNOFF_FLAGS=--record` there, then `signoff run --release` on
each configuration. Release 1.2 above then changed the RTL, the flow and the ECO
round.

Release 1.1 is **signed off**: the first runs gave SIGNOFF PASS for
almach_dpd (29 checks) and almach_dpd_eco (30 checks, frozen items included),
the project's own checks all passed, and `signoff run --release` then gave
SIGNOFF PASS for both (30 and 31 checks, record included) with nothing open
in signoff/pending. The workload power is 110.7 mW in the base and 112.4 mW in
the ECO revision, against the goal of 120 mW and 178.8 and 183.4 mW in
release 1.0.

What changed from release 1.0:

- Each SRAM wrapper has its own clock gate, enabled by the SRAM's registered
  chip enable, with its test enable on `scan_en` (RTL commit d210fbb, the one
  change to the frozen RTL; *Almach-DPD design plan*, *RTL freeze*). The
  interface specification's *Test* section states that SRAM contents are
  undefined after scan test, and the scan check counts the 23 gates.
- The tree builder takes a skew bound of 60 ps instead of 30 (run r22). Each
  SRAM gate is taken off `clk` before the tree and fed from an aimed tap on a
  tree branch afterwards, so that every SRAM still leads its unit's registers
  by 25 to 40 ps at the fast corner (run r23: 25.6 to 36.6 ps, against 22.5 to
  50.2 ps in release 1.0).
- The ECO round sizes up the sequencer state's two leaf buffers and sizes
  down the scalar shift counts' two gated leaves, and its frozen clock tree
  excepts exactly the tree cells in the round's own list of touched instances,
  written by `make eco-record` and compared by `check-eco-exception`.
- The plan has a *Power* section with tables by class and by unit before and
  after, generated from the sign-off's per-instance power by
  `make power-breakdown` and `make power-table`.

Open items: none in signoff/pending. These weaknesses are listed because they
were found, and none of them fails a check:

- The sign-off's clock skew figure is 37.9 ps in the base and 38.2 ps in the
  ECO revision at SS, against 26.0 and 29.2 ps in release 1.0 and the plan's
  tree target of about 30 ps. The tree builder's skew bound went from 30 to
  60 ps, because at 30 it built a tree one level deeper, on which the best ECO
  round met 833.333 ps by only 0.8 ps (run r22). Skew at the port registers, which the sign-off judges,
  is 13.6 and 13.7 ps against limits of 43.5 and 41.7 ps.
- The ECO's two shift-count leaves, sized down to BUFx2, give their registers
  61.9 ps of clock slew at SS, where every other register pin sees at most
  40.6 ps; the sign-off's clock-pin slew at TT is 41.1 ps against 60 ps.
- A fault that holds an SRAM gate open changes the power and not the
  function, so no bench run can catch it: the sign-off set aside its one such
  mutant (run r24), and only the power item would show it.
- The SRAM clock aim is measured at placement and moves by up to 5 ps in
  routing; the routed leads are 25.6 to 36.6 ps, 0.6 ps inside the window at
  the low end (run r23). A trim after routing was tried and taken out because
  its measurement disagreed with the clock-tree check's (run r23, try c).
- The weaknesses of release 1.0 below still stand: six surviving mutants, a
  mutant figure that can move by a few points, no reset timing judged in test
  mode, typical-only SRAM views (every SRAM figure, power included, is an
  estimate), and coverage and mutants judged at four lanes only.
- The unit size table of the plan is that of release 1.0's netlist.

## Release 1.0

Release 1.0 is commit 46e0c4c, and stays as it was signed off. Run r21,
*Release 1.0 sign-off*, cloned
that commit into an empty folder and ran `make signoff SIGNOFF_FLAGS=--record`
there: the whole flow from RTL, the ECO round, the views of both revisions,
`signoff run --record` on each configuration, and the project's own checks.
It then ran `signoff run --release` on each configuration, whose record check
compares the figures with the runs/signoff.csv that the first runs wrote.
Release 1.1 above then changed the RTL, the flow and the ECO round.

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

The figures are those of release 2.2's layouts (run r55). The base and ECO
figures come from run r56, *Record sign-off of the mended RTL*, at commit
2fafc60, and the metal revision's from run r59, *Record sign-off of the
relaid top and the metal revision*, at commit f1e19c1; the release runs r58
and r60 gave the same figures. The last column names any other run. Release
1.2's figures are in run r28, releases 1.1 and 1.0 in runs r24 and r21. The base and the ECO revision are
the same RTL and bench; the metal revision is judged with the patched RTL and
bench (eco/metal).

| Target | Limit | Base, 1.15 GHz | ECO, 1.2 GHz | Metal, 1.2 GHz | Source |
|---|---|---|---|---|---|
| Core clock | 869.565 ps, then 833.333 ps | setup +31.2 ps SS, hold +3.7 ps FF | setup +14.3 ps SS, hold +7.3 ps FF | setup +14.3 ps SS, hold +7.3 ps FF | sign-off |
| Shift mode, scan_en free, 100 MHz | setup and hold at every corner | setup +5.53 ns SS, hold +3.7 ps FF | setup +5.53 ns SS, hold +7.3 ps FF | setup +5.53 ns SS, hold +7.3 ps FF | sign-off |
| Workload power, TT, fixed SRAM share included | at most 120 mW | 110.8 mW | 112.5 mW | 112.5 mW | sign-off |
| Residual latency, 4 lanes | at most 22 cycles | 19 cycles | same | 19 cycles | sign-off bench; `make metal-bench` |
| Capture interval, 4 lanes | 32/LANES = 8 cycles | 8 cycles | same | 8 cycles | sign-off bench; `make metal-bench` |
| Iteration, 4 lanes | at most 8,392 cycles | 8,348 cycles | same | 8,348 cycles | sign-off bench; `make metal-bench` |
| Bench at 8 lanes, RTL | latency at most 22, interval 4, iteration at most 4,296 cycles | 19, 4 and 4,238 cycles, 12 of 12 runs pass | same RTL | not run | own check, run r55 |
| Size | 97,467 synthesized cells at 4 lanes (141,978 at 8), *Almach-DPD design plan*, Size | 97,467 synthesized cells, 111,567 placed cells | 111,878 placed cells | 97,910 synthesized cells from the patched RTL, 111,878 placed cells | sign-off; flow report |
| Outline | 2:1, 62% at RTL freeze, die at most 72,670 um² | 379.08 x 191.70 um die, 72,669.6 um²; 61.9% at the floorplan, 63.9% after repair and the tree | same die, 63.9% | same as ECO | floorplan step, sign-off |
| ECO touched instances, all rounds | at most 5% | | 613, 0.53% | 630, 0.54% | own check, run r56 |
| ECO cell area growth | at most 2% | | +0.15% | +0.15%, the metal round adds none | own check, run r56 |
| SLVT share | at most 32% (20% in the base) | 15.2% of cells | 15.4% | 15.4% | flow report, run r55 |
| Spare cells | every register within about 20 um of a group | 78 groups of 13 cells; the floorplan check's spare rule passes | same | 14 spares used | own check, CI (run r57) |
| SRAM clock lead over the unit's registers, FF | 25 to 40 ps (plan) | 22.2 to 40.6 ps, one below 25 and one above 40 | same tree | same tree | own check, run r56 |
| Clock skew, SS | about 30 ps (plan) | 35.3 ps, clock-pin slew 26.6 ps | 34.9 ps, clock-pin slew 46.3 ps | 34.9 ps, clock-pin slew 46.3 ps | sign-off |
| Port skew, func, SS | at most 5% of the period | 18.0 ps | 18.0 ps | 18.0 ps | sign-off |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | flow, sign-off |
| LVS, equivalence, RTL match | pass | pass | pass | pass, against the patched RTL | sign-off, own check |
| Frozen items | unchanged | | ports, logic, tree, pins, outline, V7 to M9 | base layers, placement, ports, pins, outline, tree, V7 to M9 | sign-off |
| Static IR drop | at most 3% per rail | 0.65% (4.55 mV) at 110.8 mW, 77.1 mW of it in the SRAMs | 0.68% (4.75 mV) at 112.5 mW | 0.68% (4.75 mV) at 112.5 mW | sign-off |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | same | 99.8% and 99.2% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 17 of 20 (85%) | same | 26 of 30 and 17 of 20 | sign-off |
| Scan | 8 balanced chains | 8 chains of 2,450 to 2,451 flops, shifted in simulation; all 944 clock gates on scan_en; the 78 spare flops off the chains | same | same | own check |
| Committed views | equal to the rebuilt ones | LEF and Liberty at SS and FF | same | same | sign-off, `make check-views` |

The outline's 61.9% counts the synthesized cells, the growth of the scan flops
and the SRAMs over the core, as the floorplan step printed it; the spare cells
are placed after it. The figure after repair and the tree counts the placed
cells with taps and the SRAMs over the same core, as the sign-off's placement
check gives it.

## Status

Release 2.2 mends two RTL faults (commit e8d1c71) and repairs the eight-lane
top's flat hold miss; all five configurations pass `signoff run --release`
one run at a time in one working build (runs r58 and r60), and *Release 2.2*
above lists each configuration's state. Its clean-clone `make signoff` has
not been run. Release 2.1 (commit a09590b) passed the release bars in the
clean-clone `make signoff` of run r52, as release 2.0 (commit bca7187) did in
run r45, but its RTL holds the two faults. The three revisions were signed off in release 1.2 (run r29), as the
base and the ECO revision were in releases 1.1 and 1.0 (runs r24 and r21).
RTL freeze was declared at commit 5f1c32d. Release 1.1 changed the frozen
RTL once, at commit d210fbb, for the power table's reason, release 1.2 once,
at commit 53beda2, for the metal revision bits, and release 2.2 once, at
commit e8d1c71, for the two faults that the bench shows at the ports
(*Almach-DPD design plan*, *RTL freeze*). The ECO and the metal revision
change no RTL of the base; the metal revision's function is the patch in
eco/metal. Later RTL changes need a reason from a report, a review or a
failing test.

Sign-off is the command `signoff`, configured in signoff/almach_dpd.toml for
the base, in signoff/almach_dpd_eco.toml for the ECO revision, which holds
the base's ports, logic, clock tree, pins, outline and the grid's own layers
frozen, except the tree buffers that the ECO round resizes, and in
signoff/almach_dpd_metal.toml for the metal revision, which holds the ECO
revision's base layers, placement, ports, pins, outline, clock tree and grid
layers frozen and is judged against the patched RTL. The block is one
level, so its flat timing is the sign-off's own timing. The eight-lane
derivative is configured in signoff/almach_dpd8_lane.toml, with the tile's own
port budgets in signoff/almach_dpd8_lane.budgets.toml, and in
signoff/almach_dpd8.toml, which times the top by the tile's hand-off Liberty
views. Its flat timing is the project's own `make dpd8-flat-timing`. Both
levels are signed off with the release bars, release 2.0's in run r45,
release 2.1's in run r52 and release 2.2's (release 2.1's tile, run r59's
top) in runs r58 and r60. signoff/pending holds one row of the project's
own, `dpd8-abstract-top-flow-slack`: CI's top on the tile's early abstract
misses setup at SS by 43.5 ps on release 2.2's RTL (CI of commit 52670d6,
run r61), while the top on the routed tile's views meets every mode and
corner. Where the sign-off
does not measure a target, the figure comes from the project's own check or
the flow's report, as the table's last column says.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs two groups of steps
side by side. The four-lane group runs the reference model's self-test, the
bench, mutants and coverage in the sign-off command, the flow from RTL through
detailed routing at full size, the floorplan and scan check, the gate on
negative slack of the routed base, equivalence of the routed netlist with the
RTL, the early sign-off on the placed layout, the project's own checks with
their self-tests, the bench at eight lanes, the timing ECO with its limit
check, its clock-tree exception, its frozen SRAMs and grid and its equivalence
proof, the views of both revisions with their read-back check, the metal round
with the limit check of both rounds, its proof against the patched RTL and the
self-tests of its bench and its revision ties, and the self-tests of the spare
map and the power tables. The eight-lane group runs the derivative's design
and bench in the sign-off command at both levels, its reset check, the tile's
layout through detailed routing while the top is laid out on the tile's early
abstract, the tile's views, the early sign-off of each placed level, the gate
on negative slack of each level, the equivalence of each level, the floorplan
and scan check, the shift simulation of the eight chains on the flat netlist,
the self-tests of its own checks, and the tile's hand-off views against its
database (abstract, GDS, netlist, parasitics and constraints; the timing
models are compared with the sign-off's parasitics in `make signoff`). On commit a626921 `.ci/run` passed 52
of 52 steps in 28.4 minutes on an otherwise idle machine (run r35, *CI time
with the eight-lane derivative*); the four-lane group set the time, and the
eight-lane group took 14 minutes beside it. With part 2's layouts the
eight-lane group passed 13 of 13 steps in 1,033 s of steps on a clean clone of
commit c024efa (run r41), and the four-lane bench with the added cases took
273 s in CI's bench step; the landing of part 2 (commit 5bab87b) passed CI in
1,732 s. On the release 2.0 commit bca7187 `.ci/run` passed 53 of 53 steps in
1,857 s (31.0 minutes), the four-lane group 39 of 39 and the eight-lane group
14 of 14 beside it (run r46, *CI time of release 2.0*); a first attempt on
commit 5201df9 stopped at the top's early sign-off, whose configuration took
the tile's abstract from hand-off views that CI had not yet built. On the
release 2.1 commit a09590b `.ci/run` passed 53 of 53 steps in 1,841 s (30.7
minutes) with an empty home on an otherwise idle machine, the four-lane
group's 39 steps in 1,838 s of steps and the eight-lane group's 14 in 1,106
s beside it (run r53). On commit 94ebddc of release 2.2 it passed 53 of 53
steps in 2,916 s (48.6 minutes), with a record sign-off running beside it
(run r57). On commit 52670d6, the release 2.2 records, it passed 53 of 53
steps in 2,495 s (41.6 minutes) with an empty home and nothing else running
(run r61). The flat timing, the hand-off views' timing models and their
selftests need the sign-off's outputs, so they run in `make signoff`.

| Command | What it does |
|---|---|
| `make` | the routed base and its views, and the derivative's hand-off views of both levels |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage, reusing earlier stages whose inputs are unchanged |
| `make eco` | the timing ECO to 833.333 ps on the routed base (*Almach-DPD timing ECO to 1.2 GHz*) |
| `make eco-record` | copies the round's list of touched instances to eco/ and writes its clock-tree cells into the frozen table's except list |
| `make metal`, `make metal-record` | the metal revision on the 1.2 GHz database (*Almach-DPD metal revision*), and the copy of its touched list to eco/ |
| `make metal-bench`, `make metal-synth`, `make equiv-metal`, `make check-eco-metal` | the patched bench, the patched RTL's synthesis with its revision-tie check, the proof of the metal layout against it, and the limits of both ECO rounds |
| `make views`, `make views-eco`, `make views-metal` | hand-off views of each revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make views-commit` | copies the built LEF and Liberty of the three revisions into views/ |
| `make pictures` | the layout pictures in doc/ |
| `make signoff` | the whole sign-off of the three revisions and of the derivative's two levels, and the project's own checks |
| `make tile-final`, `make tile-views`, `make tile-abstract` | the derivative's lane tile to GDS, its views from the routed tile, its early abstract from the floorplan |
| `make top8-final` | the derivative's top on the tile's hand-off views, to GDS (`TOP8_VIEWS=build/dpd8/tile/abstract TOP8_WORK=...` lays it out on the early abstract) |
| `make tile-port-needs`, `make dpd8-register-skew` | what the routed tile needs inside on each group of its port budgets at SS; the top's register skew, tiles included, and each SRAM's clock lead at SS and FF |
| `make handoff-dpd8`, `make views-dpd8-commit` | the derivative's hand-off views of the tile and the top (GDS, LEF, netlist, SDC per mode, SPEF and Liberty at SS, TT and FF), and the copy of their LEF and Liberty into views/dpd8 |
| `make check-handoff-dpd8`, `make selftest-handoff-dpd8`, `make dpd8-integration-figures` | the hand-off views against their databases and the sign-off's parasitics, its self-test on spoiled views, and the figures of the derivative's integration notes |
| `make dpd8-bench`, `make dpd8-checks`, `make dpd8-selftests` | the derivative's bench at eight lanes; its flat timing, equivalence, floorplan and scan check, flat shift simulation and IR sum; their self-tests |
| `make equiv`, `make equiv-eco` | equivalence of each revision's netlist with the RTL |
| `make project-checks`, `make check-eco`, `make check-eco-exception`, `make check-frozen-grid` | reset with unknown start, Vt mix, lane count, scan shift and clock-gate test enables, clock tree with each SRAM's lead; the ECO's limits; its clock-tree exception; its SRAMs and grid |
| `make bench-lanes8` | the bench on the RTL at eight lanes |
| `make check-views`, `make check-views-eco` | the timing models read back against the block's own port timing |
| `make unit-table`, `make layout-table`, `make spare-map`, `make integration-figures` | the generated tables and figures of the documents |
| `make power-breakdown RUN=... REVISION=... SIGNOFF=...`, `make power-table` | one revision's power by class and unit from a sign-off folder, and the plan's power tables from the breakdowns |
| `make model-converge` | the fixed-point solver against double precision |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Verilator, KLayout's Python
module for one picture, and the synthesis, layout, simulation and equivalence
tools that tools/README.rst names. Build results go to `build/`.

## Documents

- *Almach-DPD design plan*: the specification, with the arithmetic,
  schedule, size, floorplan, clocking and targets.
- *Almach-DPD interface*: ports, registers, framing, handshakes and resets.
- *Almach-DPD integration notes*: the three revisions and the eight-lane
  derivative, their views, pins, clocks, port budgets, resets, scan, power,
  IR drop, spare cells and how to make a metal change, for placing the
  blocks.
- *Almach-DPD design review*: the failing cases found in the plan and what
  covers each.
- *Almach-DPD verification*: the bench, its runs and the project's own checks.
- *Almach-DPD timing ECO to 1.2 GHz*: what the ECO changes and its limits.
- *Almach-DPD metal revision*: the metal-only change, its spares, limits and
  checks.
- runs/: the table of runs and a record of each run that decided something.
- tools/README.rst: the tools and which step each runs.
