Almach-DPD verification
=======================

The block is verified against a bit-accurate reference model, which is the
executable form of *Almach-DPD design plan*. The self-checking top-level
testbench compares every residual, weight beat and register read of the RTL with
that model, and the sign-off command runs the same bench on the synthesized and
the final netlists, for coverage and for mutants.

Reference model
---------------

``model/dpd_model_pkg.sv`` holds the primitives of the specification (rounding,
saturation, scalar float, basis, norms, vector operation) and a class that keeps
the weight store and valid flags and processes one capture at a time: framing,
residuals, solve, output words and ``RESULT``. ``make model-selftest`` checks
the primitives on hand-computed cases, and ``make model-converge`` compares the
fixed-point solver with double precision on a synthetic amplifier (see
*Almach-DPD design plan*, *Convergence of the fixed-point solver*).

Testbench
---------

The bench drives the capture stream, the APB port, the weight port's ready and
both resets, with ``clk`` at the period that the sign-off gives and
``apb_pclk`` at 10 ns with a random phase. It slices the accepted beats into
captures, runs the model with the snapshot that the register writes allow, and
checks:

- every residual's value, and its latency of exactly 19 cycles,
- the capture pacing of exactly 32/``LANES`` cycles with an always-valid source,
- every weight beat once, in order, with ``wgt_last`` on the 16th and stable
  while ``wgt_ready`` is low,
- two wait states and the right ``apb_pslverr`` on every APB transfer,
- ``STATUS``, ``ERRORS``, ``RESULT`` and ``CTRL`` after each capture,
- ports low inside each reset window and no unknown control output after reset.

Where the specification leaves the outcome free (a register write in the cycle
of a snapshot copy, a clear of an ``ERRORS`` bit in the cycle of its event), the
bench accepts each outcome that the specification allows and checks that later
reads agree with the one taken.

============================================================  ==============================================
Run (plusargs)                                                Adds
============================================================  ==============================================
``+test=workload``                                            six captures on several chains, 2 to 4
                                                              iterations, a disabled chain, a warm start; the
                                                              throughput figures and the activity for power
``+test=weights``                                             ready always high, alternating, high-high-low-
                                                              high, random, and stalls of 1022 and 1100
                                                              cycles (``WEIGHT_STALL``)
``+test=framing``                                             short, 600-beat and 1100-beat captures, 200
                                                              beats of one chain followed by 512 of another,
                                                              errors inside a drain, ``ERRORS`` cleared, and
                                                              ``STATUS`` read back to back while 24 one-beat
                                                              captures start on changing chains, so that
                                                              every read in PRIOR must show the new chain
``+test=floor``                                               zero feedback, floor at F−1, F and F+1,
                                                              ``DAMPING`` 0, a zero divisor, exact fits, a
                                                              growing residual, feedback in the last six
                                                              samples only after a warm start on delay 7,
                                                              and ``DAMPING`` 0x01FF8000, which saturates the
                                                              exponent of r at 511 and r′ at 2\ :sup:`31` − 1
                                                              and −2\ :sup:`31` in the result pass
``+test=registers``                                           reset values, strobes, ``apb_pslverr``,
                                                              ``ITERATIONS`` 0, ``CTRL.CLEAR_WARM``
``+test=core_reset``                                          ``rst_n`` at its minimum in a capture, a solve
                                                              and a stalled output, swept over every phase
                                                              of both handshakes, with accesses in the first
                                                              cycle after it, and a stall of 1100 cycles in
                                                              the first refit after it (``WEIGHT_STALL``)
``+test=apb_reset``                                           ``apb_presetn`` at its minimum in a capture, a
                                                              solve and the output, and over a write of RUN,
                                                              then four APB resets while a ``RESULT``
                                                              crosses, each held over the next refit, with
                                                              ``RESULT`` read back to back after it
``+test=both_resets``                                         both resets together at their minimum lengths,
                                                              then test mode with ``scan_en`` low and
                                                              ``apb_pclk`` stopped: register reset values,
                                                              writes and reads, a short capture and a refit;
                                                              then both resets again in test mode with
                                                              ``apb_pclk`` held high and then running, and
                                                              functional mode again with a refit
Four runs with ``+verilator+rand+reset+2``                    framing, core reset, both resets and weights
                                                              from random start states
============================================================  ==============================================

The late-feedback captures of the floor run keep every q below 2\ :sup:`10`,
so that the bit length Mq of q sets the exponent of r in the result pass, and
``RESULT`` is compared bit for bit. The bench checks in the model that each of
these captures reaches that case.

For test mode, *Almach-DPD design plan*, *Test*, says only that the APB domain
runs on ``clk``. The bench therefore drives the APB port from ``clk`` there,
stops ``apb_pclk``, and judges no reset timing in test mode. It enters test
mode inside both resets, holds them far beyond their minimum, and offers
nothing until they have ended.

The twelve runs take about 9 s in the sign-off's simulation at four lanes (run r36). The bench's own checkers were
seen to fail with ``+inject=residual``, ``weight``, ``errors`` and ``latency``,
which change one expectation each, and with ``+inject=late_feedback``, which
spreads the late feedback over the whole capture so that the floor run's case
misses its aim. These are kept out of the twelve runs.

Three control mutants of the sign-off's draw survive because no port changes
with them, so the bench has nothing to judge. Each was simulated in all twelve
runs, and every output port matched that of the unchanged RTL in every cycle.

=============================================  ======================================================
Mutant                                         Why no port changes
=============================================  ======================================================
The weight store keeps its sending flag        The flag that marks the sixteenth fetch as issued
after the last beat                            holds off every further fetch until the next chain
                                               is written or the unit is reset. The sending flag
                                               then only keeps the store's clock running.
The exponent of s is loaded outside the        The scalar unit reads this exponent only in the norm
normalization of s                             of s. The exponent takes the right value at every
                                               clocked edge after the normalization of s, and the
                                               norm of s starts only after its first term arrives.
The rounded residual of the column pass is     The residual changes only at the edge before the one
loaded at every edge                           that loads the register, so both take the same
                                               value. They differ only after a core reset that
                                               falls between those two edges, and the next column
                                               or result pass loads the register before using it.
=============================================  ======================================================

The runs reach the second and third cases. The exponent took another value on
thousands of edges in every run, and the residual register did so after the
resets of the reset runs, but never while the unit used it.

In the draw over all modules, the sign-off catches 26 of 30 mutants on the
RTL of release 2.2 (run r56), against the bar of 26. Three survivors are
those of run r16, *Whole sign-off of both revisions*, which change no port
in a cycle that the bench may judge. The fourth holds bit 0 of the rounded
value at 1 where the scalar unit's 24-bit rounding compares it with
2\ :sup:`23` − 1. That bound is odd, so the comparison gives the same
answer for every value, and a proof of the function against its mutant over
all 2\ :sup:`32` inputs finds no difference (run r56).

=============================================  ======================================================
Survivor over all modules                      Why no port changes
=============================================  ======================================================
The vector store's read flag stuck at 1 in     The read register is also loaded on idle cycles, and
the load of its read register                  the scalar unit reads it only after a real read.
The reset value of the status acknowledge      The first status transfer after a core reset comes
synchronizer inverted                          one cycle later, within the age that ``STATUS`` may
                                               have.
The reset value of the weight store's stall    The flag is cleared at the start of every output
flag inverted                                  phase, before any beat can wait.
Bit 0 of the rounded value stuck at 1 in the   Equivalent, since the bound 2\ :sup:`23` − 1 is odd.
saturation compare of ``round_sat24``
=============================================  ======================================================

Figures of the workload run at four lanes:

=====================================  ==========  ==============
Figure                                 Measured    Limit
=====================================  ==========  ==============
Residual latency                       19 cycles   22
Capture interval                       8 cycles    8 (32/LANES)
Iteration                              8348        8392
=====================================  ==========  ==============

Each added iteration adds the same 8348 cycles (solve time 47 + K x 8348), so
the solve time is the sum of its iterations' times.

Eight lanes
-----------

The sign-off bench builds the design at four lanes, the configuration that is
laid out. ``make bench-lanes8`` builds the design from a copy of its top
whose ``LANES`` default is 8, sets the bench's own ``LANES`` parameter (the
count that ID must read) to 8, and runs the eight tests and the four seeded
reruns in the simulator. The design's parameter is not overridden from the
bench, because the sign-off's mutant runs rebuild the design without
parameters. The lane-dependent expectations follow the lane count that ID
reads. The target fails if any run fails or gives no verdict, or if a
figure misses its limit at eight lanes.

Figures of run r17, *Bench at eight lanes*, at commit 806880b:

=====================================  ==========  ==============
Figure                                 Measured    Limit
=====================================  ==========  ==============
Residual latency                       19 cycles   22
Capture interval                       4 cycles    4 (32/LANES)
Iteration                              4238        4296
=====================================  ==========  ==============

All twelve runs pass, in about 13 s at four threads. The solve time is
51 + K x 4238 cycles. Coverage, mutants and the netlist simulations are
judged at four lanes only.

Release 1.1
-----------

Release 1.1 gives every SRAM wrapper a clock gate (commit d210fbb). The bench,
its package, its models and the reference model are locked for that work and
stayed byte for byte as they were, so the RTL change was judged by the same
runs. A gate that missed an access edge would lose a write or a read, which
the bench checks through the residuals, the weight beats and ``RESULT``. A gate
held open is no functional fault: the sign-off set aside its one mutant of
that kind (the vector store's SRAM gate enable held at 1), which changes only
the power, and the power item is what shows it. On the
gated RTL the bench passed its 16 runs in run r22, *SRAM clock gates on the
base*, with line and branch coverage at 99.8% and 99.2% and the same six
surviving mutants as before, and the sign-off of run r24, *Release 1.1
sign-off*, gave the same 16 runs, 24 gate-level runs, 99.8% and 99.2% and 27
of 30 mutants caught (17 of 20 in the control draw) in both revisions, with
the same six survivors. The scan check counts the 23 SRAM gates among the
gates whose test enable must come from ``scan_en``, and its selftest spoils
one of them. The clock-tree check reports each SRAM's lead over its
unit's registers, which release 1.1 keeps at 25 to 40 ps at the fast corner,
and the slews at its clock pin and at its gate.

Release 1.2
-----------

Release 1.2 adds the metal revision bits to the APB unit (commit 53beda2).
They read 0 in the base and the ECO revision, so no value at any port or
register changes, and the locked bench passes unchanged on the new RTL. The
bits come from kit tie cells, so ``tb/models`` gains models of TIEHIx1 and
TIELOx1 as new files, and the locked files stay as they were. The reset,
lane-count and eight-lane checks take their kit-cell models from there.

The spare cells have no function. On the base with spares, the sign-off's
structure, equivalence, RTL and gate-level checks passed with no allowance
for them (run r25, *Sign-off probe of the base with spares*). A spare's output
has no net, so the structure check sees no constant output, and the unscanned
spare flops are not among the registers that the RTL holds.

Metal revision
--------------

The metal revision answers a write to ``ID``, ``STATUS`` or ``RESULT`` with
``apb_pslverr`` and reads 1 in ``METAL_REVISION`` (*Almach-DPD interface*,
*Revisions*). It is verified on a copy of the RTL with ``eco/metal/rtl.patch``
applied, by a copy of the bench with ``eco/metal/bench.patch`` applied. The
locked bench cannot serve unchanged. Its APB task expects ``apb_pslverr`` at
unmapped addresses only, its register run writes every word with ``ID`` among
them, and six of its expectations hold ``ID[11:8]`` at 0. It already has the
twelve runs that the sign-off allows, so the patch changes those expectations
and adds the new cases to ``+test=registers``. No run or check is removed.

The patched bench differs from the locked one as follows:

- The APB task expects ``apb_pslverr`` for an unmapped address and for a write
  to 0x000, 0x014 or 0x01C.
- The six ``ID`` expectations take ``24'hA1D501`` above the lane count.
- ``+test=registers`` reads each read-only register, writes it with the
  inverse of its value, expects the error, and reads it back unchanged. It
  then writes ``CTRL``, the four writable registers and ``ERRORS`` each with a
  value that changes nothing, and expects no error. The APB task checks the
  two wait states of these writes, as it does on every transfer.

``make metal-bench`` runs all twelve runs of the patched bench on the patched
RTL, and all pass. ``make metal-bench-selftest`` runs the register run twice
more and expects each to fail with two messages, one for each side of the
change.

================================  ==================================  ==========================================
RTL                               Bench                               Expected messages
================================  ==================================  ==========================================
unpatched                         patched                             ``apb_pslverr 0, expected 1``,
                                                                      ``ID reads a1d50004,``
patched                           locked                              ``apb_pslverr 1, expected 0``,
                                                                      ``ID reads a1d50104,``
================================  ==================================  ==========================================

``make metal-synth`` synthesizes the patched RTL with the settings of the
flow's synthesis. The netlist is the reference of the equivalence check and of
the sign-off of ``almach_dpd_metal``. ``scripts/check_revision_ties.py`` then
follows the tie cells of ``u_apb_regs.u_metal_revision`` to the read flops of
``ID[11:8]`` and fails unless they give revision 1. Its selftest
(``make metal-synth-selftest``) passes a small netlist of revision 1 and fails
one with bit 0 left on its low tie and one whose bit 0 reaches no read flop.

``make equiv-metal`` proves the netlist of the metal layout equal to the
patched RTL, with its hints from the synthesis of the patched RTL
(*Almach-DPD metal revision*, *Limits and checks*). It passed in run r27,
*Metal round on the 1.2 GHz revision*. The sign-off of ``almach_dpd_metal``
runs the patched bench for coverage and mutants, and the gate-level runs on
the metal revision's netlists. In run r28, *Release 1.2 figures*, coverage was
99.8% of lines and 99.2% of branches, and 27 of 30 mutants and 17 of 20 in
the control draw were caught, as in the base.

Eight-lane derivative
---------------------

The derivative ``almach_dpd8`` is verified at its top with the project's bench,
which ``make dpd8-bench-source`` copies into the build with two lines changed:
the bench's lane count is 8 and the design under test is ``almach_dpd8``. The
target fails if either line is not found exactly once or if any other line
differs. ``make dpd8-bench`` runs the twelve runs of the design description
and judges the figures by the goals of the specification at eight lanes. The
lane tile is tested where it stands, through all eight copies, by the same
runs.

Figures of run r30, *Eight-lane derivative RTL and the released netlists*, on
the frozen RTL of the derivative:

=====================================  ==========  ==============
Figure                                 Measured    Limit
=====================================  ==========  ==============
Lanes                                  8           8
Residual latency                       19 cycles   22
Capture interval                       4 cycles    4 (32/LANES)
Iteration                              4243        4296
=====================================  ==========  ==============

The bench holds the residual latency at exactly 19 cycles, so the
tile's command register cannot add a cycle there. The sequencer issues each
capture command one cycle earlier instead, and it reaches the lanes at the
same edge as in the flat design. The row drain takes one more cycle, which
adds 5 cycles to an iteration.

The sign-off's mutants at the top caught 25 of 30 mutants over all modules
with the bench of release 1.2, one short of the bar, and 19 of 20 in control
logic. Each survivor was simulated in the twelve runs beside the unchanged
RTL, and every output port was compared before each clock edge
(``scripts/dpd8_mutant_ports.py``). Two survivors can change a port. The
bench already has the twelve runs that the sign-off allows, so two of its runs
continue with the cases that reach them, and no run or check is removed:

===========================================  ===========================================  ===========================
Survivor                                     When a port changes                          Where the bench catches it
===========================================  ===========================================  ===========================
The APB clock mux keeps the functional       In test mode with ``apb_pclk`` high or       ``+test=both_resets`` and
clock                                        running, when the APB domain gets no         its rerun from a random
                                             usable clock                                 start
The status crossing loads the result         An APB reset while a result is in flight,    ``+test=apb_reset``
mantissa on every idle edge                  with the next refit ending inside it, reads
                                             the older result with the newer mantissa
===========================================  ===========================================  ===========================

After its test-mode part, ``+test=both_resets`` applies both resets again in
test mode, once with ``apb_pclk`` held high and once with it running, and
checks the register reset values and a few writes on ``clk`` each time. It
then leaves test mode inside both resets and refits chain 8 in functional
mode. After its own cases, ``+test=apb_reset`` makes four attempts on chains 0
to 7. Each queues capture A with one iteration and capture B behind it,
holds A's last weight beat for 600 to 671 cycles, and starts an APB reset 5
cycles after that beat, just after B's snapshot request. The reset is held
until B has given all its weight beats. Ten reads of ``RESULT`` back to back
after the reset must then give 0, A's word and B's word, in that order and
nothing else. The run fails if no attempt carries A's result across the reset
with B refitted inside it. In run r36, *Bench at a release*, all four attempts
did so in every configuration.

With these cases the bench alone caught 26 of 30 mutants over all modules and
20 of 20 in control logic at the derivative's top in run r36, which meets the
bars at a release. The four survivors change no port:

===========================================  ======================================================
Survivor                                     Why no port changes
===========================================  ======================================================
The vector store's read flag stuck at 1 in   It only keeps the store's clock running.
its clock gate's enable
A bit of the broadcast's command level       It only keeps the broadcast's clock running.
stuck at 1 in the busy flag
A bit of the clear value of lane 7's delay   The first beat of every capture overwrites the word
word inverted                                before any use, and lane 7's basis output has no load.
The last-term flag of lane 4 stuck at 0      It only stops lane 4's length valid, which the
                                             reduction does not read, since it reads lane 0's.
===========================================  ======================================================

No short test reaches them, because each changes only a clock enable or a
value that nothing reads. Their ports matched those of the unchanged RTL in
every cycle of all twelve runs of run r36, in which the two caught mutants
were seen to differ. These reasons rest on that simulation and on reading the
RTL, not on a proof, since the sign-off's prover does not settle them within
its time on the derivative.

The project's own checks
------------------------

These cover what the sign-off command does not measure. Each has a self-test
that runs it on a bad input under ``tests/cases/`` and passes only if the check
fails there. The metal revision's bench is tested against the unpatched RTL
instead, and its proof and views share the self-tests of ``equiv`` and
``check-views``.

=========================  ==========================================================
Target                     Check
=========================  ==========================================================
``check-reset-x``          four-state simulation of the RTL from unknown state: no
                           control output unknown after both resets
``check-vt-mix``           SLVT share of cells, at most 32% (warns above 20%)
``check-lanes``            elaboration and lint at 8 and 4 lanes pass, at 6 they fail
``bench-lanes8``           the bench's twelve runs pass on the RTL at 8 lanes, within
                           the latency, capture and iteration limits at 8 lanes
``check-scan-shift``       patterns shifted through all eight chains of the stitched
                           netlist arrive after each chain's length, and every clock
                           gate, the 23 in front of the SRAMs among them, takes its
                           test enable from ``scan_en``
``check-clock-tree``       skew, insertion delay and clock-pin slew of each clock at
                           each corner and mode, over every register and SRAM pin,
                           with each SRAM's lead over its unit's registers and the
                           slew at its clock pin and at its gate
``check-floorplan``        utilization, blockages, pin sides, SRAM order and
                           orientation, chains, routing layers, scan enables,
                           complete spare groups on their grid points with every
                           register within 20 um of one, spare flops off the
                           scan nets, and the four revision tie pairs fixed and
                           abutting, with open high ties, within 10 um of their
                           loads
``check-flow-slack``       no negative setup or hold slack on the routed base
``equiv``                  the flow's last netlist equal to the RTL, scan held off
``check-views``            setup and hold slack of every port through each Liberty
                           view equal to that of the routed block, at both corners
                           (``check-views-eco`` for the ECO revision)
``check-eco``              the ECO's touched instances, cell area growth and SLVT
                           share, and no negative slack in its flow reports
``check-eco-metal``        both rounds' touched instances together and the cell
                           area growth of the metal revision, the committed list
                           of the metal round against the built one, and no
                           negative slack in the metal revision's flow reports
``check-frozen-grid``      the 23 SRAMs' places and orientations, the supply nets'
                           special wiring and the grid's vias of the ECO revision
                           equal to the base's
``check-eco-exception``    the frozen table's clock-tree exception names exactly the
                           clock-tree cells in the ECO round's list of touched
                           instances
``power-table``            the power breakdown and its tables from a small sign-off
                           folder against their expected files, and a failure on an
                           unread line, a missing section or a wrong total
``unit-table``,            the generated tables of the plan from a small netlist
``layout-table``           and DEF against their expected tables
``spare-map``              the map of the spare groups from the routed base's DEF,
                           with the cells that the metal revision uses (selftest
                           ``selftest-spare-map``: a small DEF of two complete
                           groups, and a failure on a group without its flop)
``metal-bench``            the patched bench's twelve runs on the patched RTL
                           (selftest ``metal-bench-selftest``)
``metal-synth``            the revision that the ties give in the synthesized
                           patched RTL (selftest ``metal-synth-selftest``)
``equiv-metal``            the metal revision's netlist equal to the patched RTL,
                           scan held off
``check-views-metal``      the read-back of the metal revision's views
``dpd8-bench``             the derivative's generated bench, its twelve runs at 8
                           lanes and the goals of the specification
                           (``selftest-dpd8-bench``)
``dpd8-reset-x``           the reset check at the derivative's top, every tile's
                           valid outputs known after reset too
``dpd8-flat-timing``       setup and hold of both levels' sign-off netlists and
                           parasitics linked flat, at SS and FF in both modes, the
                           worst boundary paths, and the tiles' register latency
                           against the top's; fails on any negative slack or an
                           unannotated net (selftest in ``make signoff``, see
                           below)
``dpd8-scan-shift``        the eight chains of the flat netlist, each through one
                           eighth of the top's flops and one tile, shifted end to
                           end, lengths within one flop
``dpd8-check-floorplan``   each level by its own rules: the tile's signals on M2
                           to M5, SRAM A west at R180 and B east at MX with the
                           logic between, its pins on M5 on the spine edge, its
                           abstract obstructing M1 to M5 in full and M6 and M7 at
                           its straps only; the top's die at most 83,100 um² at
                           1.97 to 2.03:1, utilization counted flat over the
                           core, no top strap below M8 and no top signal below M6
                           over a tile but at its pins, pin sides (``clk`` and
                           ``rst_n`` under the centre column), tile order, SRAM
                           columns, chains and scan enables (27 selftest cases,
                           each bad case failing on its own rule)
``dpd8-equiv-lane``,       each level's routed netlist equal to its RTL, the tiles
``dpd8-equiv-top``         compared at their pins in the top
``dpd8-ir-sum``            each level's static drop within its share, and the sum
                           within 3%
``dpd8-flow-slack``        no negative slack in either level's routed flow reports,
                           unless its own pending key lists it
=========================  ==========================================================

The flat timing's selftest reads a good, a garbled and a cut session report,
a missing tile netlist, and the sign-off's SS parasitics of the tile with the
``sum_valid`` net a hundred times slower, which must fail setup on a path from
a tile. It needs the sign-off's outputs, so it runs in ``make signoff`` and not
in CI.

The floorplan check has three cases for the spares and the revision ties. In
``bad_spare_chain`` a spare flop hangs on the link of a chain, in
``bad_spare_missing`` one group is missing, and in ``bad_revision`` one high
tie is missing. Each must fail the spare or revision rule and no other. The
ECO check's selftest has three cases for the two rounds, on a base of 1,000
instances. A metal list of 7 beside a timing list of 40 keeps the limits, and
so does a metal list of 15 alone, but the lists of 40 and 15 together exceed
5% and must fail.

Read-back of the timing views
-----------------------------

The LEF and the Liberty views of both revisions are committed in views/, and
the sign-off compares them with the ones that ``make views`` and
``make views-eco`` have just built. After a new layout you copy the built ones
in with ``make views-commit``.

``make check-views`` times the routed block of each corner with the parasitics
of its view. In a session of its own it then links the Liberty view of that
corner under a wrapper with the block's ports and times it under the same
constraints. Both sessions read the functional constraints as the views are
written, except that the port budgets count from the clock ports and not from
the mean clock arrival, because the view has no register whose clock pin could
serve as the reference. Their slacks are therefore not the sign-off's. A figure
may differ by 1% of the arc of the view that sets it, or by 0.5 ps, which is
what the sign-off allows between a committed and a rebuilt view. A port that
is missing from the view, or timed in one session only, fails the check, and
so does a port that the block leaves untimed for a reason other than a clock,
case analysis or a missing load.

The two resets are bounded with ``set_max_delay -ignore_clock_latency``,
which a timing model cannot express. Their setup arcs count from the block's
clock pin, so the view's setup slack is larger by the early clock arrival at
the first synchronizer stage, and the check expects that difference.
A parent that bounds the reset wires the same way must therefore subtract
that arrival from its bound.
