Almach-DPD design review
========================

The plan was reviewed before design work against concrete failing cases, and a
second set of cases was worked through later against the specification. Each row
below gives the failing case, its severity, the fix that the specification now
carries (or the reason for none), and the test or run that covers it. Bench runs
are named by their plusargs, as in *Almach-DPD verification*.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A registered ``wgt_ready`` is seen one cycle late. With ready held high
       beat 0 is sent twice, and with ready high, high, low, high beats 4 and 5
       are lost and ``wgt_last`` comes after 15 beats.
     - serious
     - ``wgt_ready`` drives the load enable of the output register directly, as
       the output stage of a two-entry skid buffer. Its pin path has 479 ps at
       1.15 GHz and 458 ps at 1.2 GHz.
     - Bench run ``test=weights``: ready always high, alternating, random
       and long stalls, every beat once and in order, ``wgt_last`` on the 16th.
   * - Clock gates closed by a synchronous reset keep their registers'
       power-up values, so ``wgt_valid`` can be 1 after reset, and a register
       bank gated by its write strobe is never reset.
     - serious
     - Every gate is held open while its unit's reset is asserted. Each reset's
       minimum length is stated in both clocks in *Almach-DPD interface*,
       *Resets*.
     - Bench runs ``test=core_reset``, ``test=apb_reset`` and ``test=both_resets``
       at the minimum lengths; gate-level runs from random start states; the
       four-state reset simulation.
   * - Zero feedback or zero damping divides 0 by 0. With y ≡ 0 and λ > 0, w
       becomes 0 after one iteration and is stored as the warm start, and with
       λ = 0 the first iteration divides 0 by 0.
     - serious
     - A zero γ′ or divisor ends the solve with the weights it has. A capture
       whose feedback energy is below ``FEEDBACK_FLOOR`` is an error, keeps the
       prior weights and sends nothing. Zero vectors have the exponent −512 and
       exponents saturate.
     - Bench run ``test=floor``: all-zero feedback, ``DAMPING`` 0, feedback
       energy just above and below the floor.
   * - Delaying the SRAM clock to fix hold at SRAM inputs makes each of the 2,726
       inputs worse, which would need 8,000 to 14,000 hold buffers.
     - serious
     - Each SRAM is clocked 25 to 40 ps early, from a tree level above its
       lane's register leaves. The figures are estimates, since the SRAM view is
       typical-only.
     - Run r08, *Clock tree with early SRAM clocks*: the hold slack at SRAM
       inputs, the hold buffer count and the instance count at both corners.
       Run r14, *Whole sign-off of the frozen RTL*: hold at every corner.
   * - A base repaired to just meet 869.565 ps leaves every path on its slack
       wall to the ECO. One lane multiplier stage alone is about 2,300 instances
       against the ECO limit of 4,250.
     - serious
     - The base flow repairs with a setup margin of about 20 ps and keeps SLVT
       under 20% of cells. The instances on paths failing 833.333 ps are counted
       at RTL freeze and on every routed base.
     - The routed base's timing report at 833.333 ps with the count of
       instances on failing paths, in runs r10, *Routed base and hand-off*, and
       r11, *Routed base on the RTL of commit ce54416*, and in every flow run.
       Run r15, *Timing ECO to 1.2 GHz*: the ECO's touched instances against
       its limit.
   * - An initial column pass plus K full iterations is 2K+1 passes, and the
       last column pass is wasted; three iterations take about 14,950 cycles
       against 3 x 4,296.
     - moderate
     - The loop is rotated: each iteration is a column pass fused with the
       previous r −= αq, then a row pass. The result energy comes from one pass
       during the weight output.
     - Bench run ``test=workload``: the iteration figure, and the check that
       each added iteration adds the same time.
   * - With r updated in place under one exponent, a sample that grows
       saturates under an exponent taken from the old peak.
     - minor
     - The new exponent of r is chosen before each column pass from the tracked
       max\|r\| and max\|q\| and α.
     - Bench run ``test=floor``: a capture with a growing residual sample,
       compared bit for bit with the model.
   * - At 4 lanes a one-lane step per sample fills 24 of 32 columns with the
       wrong delay, and 5 to 7 lanes need more than the iteration budget.
     - moderate
     - ``LANES`` is 4 or 8, checked at elaboration. Each lane steps the basis
       word through its own 8/``LANES`` delays.
     - Elaboration at ``LANES`` = 4 and the check seen to fail at ``LANES`` = 6.
   * - A copy of the core's error flag through the status path undoes a
       write-1-to-clear of ``ERRORS``.
     - moderate
     - Sticky bits live in the APB domain. The core sends error events that it
       clears on the handshake's acknowledge, and a set and a clear in one
       cycle leave the bit set.
     - Bench run ``test=framing``: an error raised, cleared and staying clear
       over the next captures.
   * - SRAMs placed R0 and MY put ``clk`` 84 um from the logic, giving 60 to
       77 ps of clock slew against ASAP7's 60 ps limit.
     - moderate
     - The pair is placed R180 (west) and MX (east), so that clock, enables and
       address sit at the south end beside the logic.
     - The floorplan check of macro orientation in CI, and the sign-off clock
       slew at every SRAM clock pin in run r14, *Whole sign-off of the frozen
       RTL*.
   * - Rows under 14 um beside a macro get no taps, and the placer fills them.
     - moderate
     - Hard placement blockages over every row segment under 14 um in the macro
       bands, and the basis row is flush with the west core edge.
     - The floorplan check and the early sign-off tap rule on every placed
       database in CI, and the placement check of run r14, *Whole sign-off of
       the frozen RTL*.

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core-only reset of five ``clk`` cycles is shorter than the status
       handshake's return path. The core, idle after the reset, takes the old
       acknowledge as its own, and "idle" never crosses, so ``STATUS`` stays
       busy.
     - serious
     - The ``rst_n`` minimum is 70 ns (81 ``clk`` cycles, 7 ``apb_pclk``
       cycles), which covers the request falling, both synchronizers and the
       acknowledge falling. A request rises only while the synchronized
       acknowledge is low, and status is sent continuously, not on change.
     - Bench run ``test=core_reset``: a reset at each phase of the status
       handshake, with ``STATUS`` back to idle afterwards.
   * - After a missing ``cap_last`` or a chain change, the beats that follow had
       no defined residual or capture boundary, so the residual monitor could
       fall out of step, or a following good capture could be taken or lost
       depending on the reading.
     - moderate
     - Every accepted beat gives a residual against the weights loaded for beat
       0 of its capture. After a long capture or a chain change, beats are
       discarded through the next ``cap_last``.
     - Bench run ``test=framing``: a 600-beat capture, and 200 beats of one chain
       followed by 512 of another.
   * - A plain read-write clear-warm-starts bit is lost if software clears it
       before a capture starts, or repeats on every capture if left set.
     - moderate
     - ``CTRL.CLEAR_WARM`` is write-1-to-set, and clears itself when a snapshot
       carrying it is acknowledged. The core clears all valid flags once before
       it loads the prior weights.
     - Bench run ``test=registers``: the bit set, a write of 0, the next capture
       from identity weights, and the bit clear afterwards.

Closure review cases
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Shift mode held ``scan_en`` at 1 and functional mode held it at 0, so no
       signed-off mode timed the scan-enable tree, the clock gates' test enables
       against it, or the capture cycle of scan test. A capture that fails hold
       at the fast corner fails on the tester.
     - serious
     - Shift mode holds only ``test_mode`` at 1 and leaves ``scan_en`` free, with
       the port budget of 40% of the 10 ns period, so that shift and capture are
       both timed at 100 MHz at both corners. Every repair after the clock tree
       times that mode (*Almach-DPD design plan*, *Test*).
     - Run r18, *Base rebuilt with scan_en free in shift mode*: 20,524
       scan-enable endpoints added to the hold checks, their worst slack, and
       the hold buffers before and after. Run r21, *Release 1.0 sign-off*:
       shift-mode setup and hold at every corner.
   * - With ``scan_en`` free, shift mode still bounded ``rst_n`` and
       ``apb_presetn`` as asynchronous pins with no hold check, though the
       reset synchronizers pass both pins straight through in test mode. The
       crossing search then found 21 unlisted crossings, and the resets' hold
       was short by up to 38 ps once timed.
     - serious
     - In shift mode both resets are ordinary inputs on ``clk``, timed with
       setup and hold at the port budget, and the flow repairs their hold.
     - Run r19, *Sign-off stopped at the test-mode resets*: the failing
       crossings and the measured hold. Run r20, *Base rebuilt with the resets
       timed in shift mode*: hold met by 15.9 ps or more. Run r21: the crossing
       check in both modes.
   * - The eight-lane configuration, for which the residual latency limit of 22
       cycles is stated, was elaborated and linted but never simulated.
     - moderate
     - The bench builds the design at a lane count of its own, and CI runs the
       eight bench tests and four seeded reruns at 8 lanes against the model
       (``make bench-lanes8``).
     - Run r17, *Bench at eight lanes*: latency 19 of 22 cycles, capture
       interval 4 cycles, iteration 4,238 of 4,296 cycles, and the check seen
       to fail on two bad inputs.
   * - The ECO's frozen table held ports, logic, clock tree, pins, pin order and
       outline, but nothing held the SRAMs or the power grid, which the
       specification freezes too.
     - moderate
     - The frozen table holds the wires and vias of V7 to M9, which carry only
       the grid. ``make check-frozen-grid`` compares the 23 SRAMs' places and
       orientations, the supply nets' special wiring and the grid's via
       definitions of the ECO's final DEF with the base's, since the sign-off's
       placement item would hold every cell that the ECO must move.
     - Run r21, *Release 1.0 sign-off*: the frozen check of the ECO revision
       and ``check-frozen-grid`` on the routed pair; the check seen to fail on
       five bad DEFs in ``check-frozen-grid-selftest``.

Release 1.1 review cases
------------------------

Release 1.1 gates the clock of every SRAM, which changes the frozen RTL. The
reason is the workload power of release 1.0 (run r21), 178.8 mW in the base and
183.4 mW in the 1.2 GHz revision against the goal of 120 mW, of which the SRAM
clock pins took 71.1 and 74.2 mW on edges that accessed nothing
(*Almach-DPD design plan*, *Power*). The cases below were worked through
before the change.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An ICGx1 in front of an SRAM adds 15 to 35 ps at the fast corner, which
       uses up the SRAM clock lead of 25 to 40 ps over its unit's registers.
       Hold at most of the 2,726 SRAM inputs would fall to about −15 to −30 ps
       and need thousands of buffers. Left on the tree, the gate would be
       balanced to the register leaves and clock the SRAM late.
     - serious
     - The gate's clock pin leaves ``clk`` before the tree is built, as the SRAM
       pins did, and is fed from a branch aimed earlier by the gate's and its
       buffer's delay, with an optional delay stage and a trim of the tap's
       size, so that the lead is measured at the SRAM pin.
     - Run r23, *SRAM clock aim on the gated base*: the lead of each SRAM
       at the fast corner before and after, hold at the 2,726 SRAM inputs and
       the hold buffers in front of them; ``check-clock-tree``, which reports
       the lead, the pin slew and the gate's clock slew of every SRAM; run r24,
       *Release 1.1 sign-off*, for setup and hold at every corner.
   * - During shift the scan swap holds every clock gate open through its test
       enable, these 23 included, so every SRAM is clocked and writes wherever
       the shifting registers point. The specification said nothing of it.
     - moderate
     - The SRAM gates take ``scan_en`` like every other gate, and the interface
       specification's test section states that SRAM contents are undefined
       after scan test.
     - ``check-scan-shift``, which fails unless every clock gate, the 23 SRAM
       gates counted among them, takes its test enable from ``scan_en``, and
       its selftest recipe ``gate_enable_low``, which spoils one SRAM gate's
       test enable and is seen to fail; *Almach-DPD interface*, *Test*.
   * - The ECO's frozen table excepted ``clkbuf_leaf_64_clk``, a name that the
       tree builder gave on the netlist of release 1.0. A base rebuilt with 23
       more gates numbers its buffers afresh, so the frozen check would flag the
       buffer that the ECO resizes, or except another.
     - moderate
     - ``make eco-record`` writes the except list from the round's own list of
       touched instances, and ``check-eco-exception`` fails when the two
       differ.
     - ``check-eco-exception`` in ``make signoff`` and CI, and its selftest,
       which fails on a stale except list, a missing one, a split one, an
       unreadable list of touched instances and a removed tree buffer; the frozen check of the ECO
       revision in run r24, *Release 1.1 sign-off*.
   * - The first power target of 125 mW was loose, and the register item was
       empty. The fixed SRAM share of 70 mW cannot be reduced, and the SRAM
       gates alone were estimated to give 111.5 mW in the base and 113.2 mW at
       1.2 GHz. Synthesis already gates every enable shared by 16 bits or more,
       and smaller groups cost about 60 ps at 833.333 ps.
     - moderate
     - The goal is 120 mW for each revision, the fixed share included. Register
       gating is reported by unit and not extended.
     - The power tables of *Almach-DPD design plan*, *Power*, before and
       after, from the sign-off of runs r21 and r24; the goal of 120 mW judged
       by the sign-off's power item on both revisions in run r24.

Release 1.2 review cases
------------------------

Release 1.2 adds spare cells and four metal revision bits to the base, and
proves the spares with a change on the metal layers alone of the 1.2 GHz
revision (*Almach-DPD design plan*, *Release 1.2*). The revision bits change
the frozen RTL at commit 53beda2, though no value at any port or register. The
reason is that software must tell a revision made on the metal layers alone
from the base, and such a revision can set a bit only where a tie of the other
value already stands (*Almach-DPD design plan*, *RTL freeze*). The cases below
were worked through on the plan of that release.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The revision ties do not survive the flow. The floorplan's tie repair
       replaces each low tie of ``dpd_metal_revision`` by a new tie at its
       load and deletes the old one, and the scan stitch deletes every tie
       without a load. The four open high ties would be gone from the routed
       base, and the metal revision would need a new cell, which frozen base
       layers forbid. In the build, dead logic removal at the floorplan also
       deleted the open high ties, synthesis dropped them until they got the
       ``keep`` attribute, and the scan order's sweep of buffers without loads
       deleted the spare inverters and buffers until it skipped them.
     - serious
     - The eight revision ties are set ``dont_touch`` before the tie repair,
       and the sweeps of the scan stitch and the scan order skip them and
       every ``spare_*`` cell by name. After global placement each pair is
       fixed beside its input of the read multiplexer, with the high tie
       abutting the east side of the low tie. The floorplan check confirms the
       four pairs.
     - The floorplan check on the placed and routed base, and its selftest
       case ``bad_revision``, which lacks one high tie and is seen to fail. The
       frozen check of the metal revision.
   * - Unscanned spare flops fail the floorplan and scan check ("80 flops are
       no scan flops"). Inserted before the scan swap, the spares would be
       swapped for scan flops and stitched into the chains.
     - serious
     - The spares are placed after the macros and the scan swap, and before
       global placement. The floorplan and scan checks leave the ``spare_*``
       flops out of the scan count for a written reason, their clocks being
       tied low. The check fails a spare flop that is a scan flop, sits on a
       scan net or has its clock off its group's low tie.
     - The floorplan and scan check in CI on the base with spares, and its
       selftest case ``bad_spare_chain``, which hangs a spare flop on a chain
       and is seen to fail. The scan shift simulation of the eight chains.
   * - The metal revision's bench cannot be the locked bench with one run
       added. Its APB task fails every transfer whose ``apb_pslverr`` differs
       from "unmapped address", the register run writes every word with
       ``ID`` among them, six ID expectations hold bits 11:8 at 0, and the
       bench already has the twelve runs that the sign-off allows.
     - moderate
     - A patch in ``eco/metal`` changes those expectations in a copy of the
       bench and adds the new cases to the existing register run. No run or
       check is removed.
     - The sign-off bench, coverage and mutants of ``almach_dpd_metal``, and
       ``metal-bench-selftest``, in which the patched bench is seen to fail
       on the unpatched RTL.
   * - The tie cells have no simulation models. The reset, lane-count and
       eight-lane checks take their kit-cell models from ``tb/models`` only.
     - moderate
     - Models of TIEHIx1 and TIELOx1 are added to ``tb/models`` as new files,
       and the locked files stay as they were.
     - ``check-reset-x``, ``check-lanes`` and ``bench-lanes8`` in CI on the
       base with revision bits.
   * - The metal round's touched instances were not counted, though the round
       connects spares, moves pins of existing cells and moves a revision
       bit's net.
     - minor
     - The metal round's list names every spare that it connects, every cell
       whose pin moved and both ties of the moved revision bit. The ECO limit
       check counts both rounds together, and an instance that both touch
       counts once.
     - ``make check-eco-metal`` on the metal revision, 892 of 116,571
       instances (0.77%) in run r27, *Metal round on the 1.2 GHz revision*.
       The two-round cases of ``check-eco-selftest``.

Eight-lane derivative review cases
----------------------------------

The eight-lane derivative builds the planned eight lanes as a lane tile placed
eight times under a top level (*Almach-DPD design plan*, *Eight-lane
derivative*). The first group of cases was worked through on the plan of the
derivative before its RTL was written. The second group was found in its
first full pass.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The east end column cannot hold its SRAMs. Four tiles of 82 um leave
       end columns of 41 um, and the four vector-store SRAMs and the weight
       store need 5 x 42 = 210 um in single file against a 205 um column. Two
       abreast back to back leave strips of 7.6 um, where no register can
       stand at their pins.
     - serious
     - A centre column splits each row into two pairs of tiles and holds the
       vector store beside the scalar unit, the r pair north of the spine and
       the q pair south of it. The west column holds the capture pair, the
       east column the weight store.
     - The top's floorplan check and its first placement and routing, run
       r32, *Top level of the eight-lane derivative*.
   * - The tile's pin edge and density. The SRAM pair reaches within 2 um of
       the spine edge, so half of that edge lies beside the SRAMs, and the
       logic half holds about 2,300 um2 of cells in about 3,500 um2.
     - moderate
     - Every pin stands on the logic half of the spine edge, the basis hop runs
       in the spine between registers, and the tile routes on M1 to M7 with its
       supply pins on M7. Its congestion is judged at its first placement
       against a stated limit.
     - The tile's first placement and global route in run r31, *Lane tile,
       first full pass* (no edge short of tracks, M3 at 35.3%), and the
       floorplan check of its pins.
   * - The tile has no typical view, so the top cannot link at TT, where the
       sign-off judges clock slew, power and IR drop.
     - moderate
     - The tile's Liberty is written at SS, TT and FF.
     - The top's first whole sign-off run, run r33, *First sign-off of the
       eight-lane derivative*.
   * - A registered ``scan_en`` in the tile lags the top's by one edge, so each
       chain would lose a bit where it enters its tile.
     - moderate
     - ``clk``, ``scan_en`` and ``lane_index`` are exempt from the tile's
       register rule, and ``scan_en`` drives the scan multiplexers and the
       clock gates' test enables directly.
     - ``make dpd8-scan-shift``, the shift simulation through all eight
       chains of the flat netlist.
   * - The CI time was eased to 90 minutes, against the 30 that the
       requirements aim at, and the top could start only after the tile's
       views.
     - moderate
     - CI lays out the top on the tile's early abstract and budget model
       while the tile routes, and the sign-off uses the routed tile's views.
       The measured time and any excess stand in the README.
     - The time of ``.ci/run`` on an otherwise idle machine, in run r35,
       *CI time with the eight-lane derivative*.
   * - Flat timing covered setup at SS and hold at FF only, and not the tile
       to top clock latency.
     - moderate
     - The flat timing reports setup and hold at SS and FF in both modes, and
       the latency of the tiles' registers against the top's at both corners.
     - ``make dpd8-flat-timing`` in ``make signoff``, with its selftest on a
       spoiled input.
   * - The plan gave two cell counts for eight lanes.
     - minor
     - The plan gives the count of the unit size table and says why the
       first trial synthesis gave 139,180.
     - None needed.
   * - The tile's pins on M3 and M5 cannot stand at R180. Mirrored in x, an M3
       pin lands on the top's tracks only with the tile's mirrored edge at
       0.018 um modulo 0.036 um, and an M5 pin only at 0.024 um modulo
       0.048 um, so the macro placer stops with MPL-0005 on the south row.
     - serious
     - Every tile pin stands on M5, on the free tracks between the tile's M5
       straps.
     - The top's macro placement in run r32, and the floorplan check, which
       holds the tile's pins to M5.
   * - The added command stage would make the residual latency 20 cycles, but
       the locked bench holds the latency at exactly 19 and fails every
       residual at 20.
     - serious
     - The sequencer issues each capture command one cycle earlier, so that
       it reaches the lanes at the same edge as in the flat design, and the
       row drain takes one more cycle.
     - ``make dpd8-bench`` and the sign-off's bench at eight lanes (latency
       19, iteration 4,243), run r30.
   * - The planned spine of about 33 um cannot carry the top's east-west
       nets. The tiles obstruct M1 to M7, so every such net runs in the spine
       on M2, M4 and M6. At 34 um global routing left 2,100 edges over the
       derated capacity and lost 329 ps of setup to detours.
     - serious
     - The first pass uses a spine of 48.6 um, which routes with 0 DRC
       markers. The die is then 414.342 by 226.260 um, 1.83:1, against the
       2:1 outline at 62% of the specification, which stays open.
     - Run r32, *Top level of the eight-lane derivative*, and the pending
       item ``dpd8-outline``.
   * - The tile's ``scan_out`` had the scan budget of 40% inside the tile,
       and the top's ``scan_out`` port takes 40% itself, so the chain's last
       hop had nothing left. The top laid out on the budget model missed by
       about 400 ps there.
     - moderate
     - The tile's ``scan_out`` takes the spine budget, 40% inside. The
       budget model still launches it at 40%, where the routed tile launches
       it from a flop beside its pin, so CI's top on the early abstract
       misses by 205 ps at SS on the longest chain end.
     - Runs r32 and r33, and the pending item ``dpd8-top-flow-slack``.
   * - The top's flow dropped setup from the scan inputs in functional mode,
       while the sign-off times a scan input's path to its first flop's scan
       input there. ``scan_in[7]`` missed by 216 ps at SS.
     - moderate
     - The flow drops setup from ``scan_en`` alone.
     - Runs r33 and r34, *First sign-off of the eight-lane derivative* and
       *Second sign-off of the top and flat timing*.

Eight-lane derivative after its first full pass
-----------------------------------------------

The plan's changes after the first full pass (the 2:1 outline at 62% counted
flat over the core, the top routing over the tiles) were worked through
against the budgets before part 2's layouts. The cases are findings 28 to 32
of the plan's review; each is now covered by a run of part 2.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28: with its signals ending at M5 the tile cannot reach its SRAMs.
       Both SRAMs' pins faced the 8 um channel between them and the logic lay
       west of A, so about 398 nets had to cross A, where M1 to M4 are
       obstructed and M5 runs north-south.
     - serious
     - The tile is SRAM, logic, SRAM: A at the west edge at R180, B at the
       east edge at MX, every SRAM pin facing the logic, 74.644 by 86.67 um.
       The SRAM clocks are aimed again at 28 ps.
     - Run r38: global route on M2 to M5 with no edge short of tracks (M3
       51.6%, M4 54.7% against the limit of 55% on four layers), no router
       violation, SRAM leads of 32.3 and 32.7 ps at FF; the floorplan check's
       SRAM and layer rules.
   * - 29: a 27 um spine cannot hold the tiles' pin escapes: about 982 nets
       at the cut between tile columns 0 and 1 against about 1,218 derated
       tracks in the spine.
     - serious
     - The top routes over the tiles on M6 and M7 between their straps; its
       own M5 to M7 straps stay off the tiles. The cut's demand and supply are
       the global-route target in the plan.
     - Run r39: 1,020 nets against 3,290 derated tracks at the cut (M2 391 of
       527, M4 385 of 421, M6 244 of 2,340), no edge short of tracks, no
       router violation; the floorplan check's rules on straps and signals
       over the tiles.
   * - 30: port input hold is smaller than the top's skew. ``scan_in[4]``
       reached a flop clocked 41 ps after the mean arrival from which its
       minimum delay counts.
     - moderate
     - The registers behind the input ports stay within 10 ps of the mean;
       each chain starts on a register of ``clk``, not on an APB register
       behind the test clock multiplexer; the flow repairs hold on input port
       paths to 25 ps in both modes, the resets aside.
     - Runs r39 to r43: the top's sign-off meets hold at FF in both modes
       (+6.2 ps worst, on no port path), and the flat timing reads +4.7 ps in
       functional and +6.2 ps in shift mode at FF, against -11.7 and -18.8 ps
       on ``scan_in[4]`` in run r34.
   * - 31: the stated core does not snap into the die limit: rounded up, the
       die is 83,161 um², 61 um² over.
     - minor
     - The core is rounded down: 400.95 by 200.34 um, the die 405.27 by
       204.66 um, 82,943 um², 1.98:1, 62.03%.
     - The top's floorplan step (run r39) and the sign-off's goals on
       ``die_area_um2`` and ``die_aspect_ratio``.
   * - 32: the tile's early timing model leaves 142 ps for the scan-out wire,
       launching ``scan_out`` at 40% of the period.
     - minor
     - ``scan_out`` keeps 15% of the period inside the tile, launched by the
       register that ends the chain, beside its pin, sized up and held.
     - Run r38: the tile meets its 15%; CI's top on the early abstract meets
       ``scan_out`` (run r39; its remaining misses are on the row sums, listed
       as ``dpd8-abstract-top-flow-slack``).

Release 2.1 review cases
------------------------

Release 2.1 recovers area at the eight-lane top, lays it out on the tile's
hand-off models and sets the tile's port budgets from what the tile needs
(*Almach-DPD design plan*, *Lane tile floorplan*). The RTL stays frozen. The
cases below are findings 33 to 37 of the plan's review of that job.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - 33: the tile's budgets keep 40% of the period inside for every spine
       output, and the early model launches the row sums 333 ps after the
       tiles' mean clock: CI's top on the early abstract missed the reduction
       tree by 26.3 ps (run r41), while the routed tile needs 231 ps there.
     - moderate
     - Each port group keeps what the routed tile needs at SS, with the 25 ps
       uncertainty, plus 15 ps, rounded up to a percent; the sign-off budgets,
       the tile's constraints and the early model share the figures.
     - Run r47 (the needs, and the relaid tile meeting every group); run r49
       (CI's top on the new early abstract meets setup and hold in both modes
       at SS and FF).
   * - 34: the router's repair after global route puts 15,275 buffers on the
       top's nets into or over hardened blocks for sharper edges, 25% of its
       placed cells, though no net breaks a limit.
     - moderate
     - The router's cures of nets that neighbours may throw are off at the
       top; its repairs still buffer for slew, capacitance, fanout, wire
       length, setup and hold.
     - Run r48 (no limit broken before the repair; 17,042 buffers with the
       cures, none without); run r49 (209 buffers of that class left on the
       layout of release 2.1, try 14).
   * - 35: the top is laid out on the tile's layout views, whose models rest on
       the router's extraction, while its sign-off and the hand-off time the
       tiles by the hand-off models: the two stood 3.6 ps apart at the median
       of the tile's ports and 12.3 ps at most (run r44).
     - minor
     - The top's flow reads the tile's hand-off views, the same that its
       sign-off and the chip's views use.
     - Run r49 (the top laid out on ``build/dpd8/handoff/tile``).
   * - 36: the sequencer's state registers are meant to be clocked 30 ps early,
       but hung on the nearest existing branch they came out 2 to 26 ps early
       after the tree and at the registers' mean once routed, their branch's
       edge at 88 ps: the paths into the scalar unit's shift amounts missed
       by 22.5 ps at global route on the hand-off models and by 17.9 ps on the
       early abstract (run r41).
     - moderate
     - The state registers and the norm flag get a clock buffer of their own
       beside them, fed from the branch that brings them nearest 30 ps early,
       and held against the tree's later evening.
     - Run r49 (30 ps ahead at the fast corner after the tree; the paths
       meet at global route and after routing).
   * - 37: the recovered buffers also slowed short paths and sped up long
       ones, so the top's hold and setup repairs grow when they go.
     - minor
     - The recovery is counted net of the other classes, each growth with its
       cause; hold at FF may not fall below release 2.0's in any mode.
     - Run r49 (cells by origin before and after, each growth with its
       cause); run r50 (hold at FF better than release 2.0's at the tile, the
       top and flat in both modes); run r52 (the release run of release
       2.1, with the same layouts and figures).
   * - 38: the core reset synchronizer's first stage is meant to be clocked
       about 35 ps early, but the post-CTS script offered its clock buffer
       only branches that feed other tree cells, and the nearest brought it
       18.7 ps ahead once routed; with the tiles' registers 12 to 17 ps before
       the top's at FF, the flat timing of both levels read ``rst_n``'s shift
       hold at -3.2 ps at FF, while the top's own sign-off read +9.4 ps
       (runs r55, r56).
     - moderate
     - The buffer may also feed from a leaf of the free tree, and the top's
       flow keeps 25 ps of shift hold on ``rst_n``'s path (10 ps before).
     - Run r59 (37.6 ps ahead after the tree; the top's sign-off +30.0 ps on
       that path, the flat timing +10.4 ps hold at FF in both modes, the
       functional bound +19.2 ps at SS); run r60 (the top's release run).
