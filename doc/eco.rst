Almach-DPD timing ECO to 1.2 GHz
================================

The 1.2 GHz revision of ``almach_dpd`` is the routed 1.15 GHz base with one
scripted ECO round on its database. The RTL, the bench and the flow scripts of
the base stay as they are, so ``make`` rebuilds the base database, and the
round then runs on a copy of it. The round keeps the netlist's function, the
floorplan, the SRAMs, the pins, the power grid and the clock tree's topology.
It changes no pipeline stage, so latency and iteration time stay those of the
base.

You run it with ``make eco``. It writes the database, netlist, parasitics,
merged GDS and final DEF of the ``eco`` flow variant beside the base, and the
list of touched instances, which ``make eco-record`` copies to
``eco/round1_touched.tsv``. The metal revision is built on the database of
this revision and described in *Almach-DPD metal revision*.

What the round does
-------------------

The round reads the base at both corners and in both modes, with the
functional constraints at a core period of 833.333 ps, and extracts the
routed wires. It then makes five kinds of change:

1. It sizes up the leaf clock buffers of the sequencer state registers
   (``ECO_ADVANCE`` in ``eco/eco.mk``), so that they launch earlier.
2. It sizes down the gated leaf buffers of the scalar unit's shift counts
   (``ECO_DELAY``), so that they capture later.
3. It swaps the capture register of every path under the setup margin of
   10 ps from an LVT to the SLVT scan flop of the same size. The repair in the
   next step works on a path's gates and leaves its registers alone, though the
   SLVT flop needs a few ps less setup time.
4. It repairs setup with threshold swaps (LVT to SLVT of the same footprint),
   sizes and swaps of like pins, with the same margin, at the area price that
   ``tools/eco_repair.tcl`` sets.
5. It repairs hold at the fast corner, in both modes, to a margin of 5 ps with
   hold buffers.

Each clock change is taken back if a register below the buffer then misses
setup by more than before. Only the changed and new cells are legalized, while
every other cell is locked. The wires of the nets on resized, moved and new
cells are removed and routed again, incrementally. A threshold swap keeps the
cell's outline and pins, so its nets keep their wires. The rows are then
filled again with the same filler and decap cells.

Why clock buffers
-----------------

The paths from the sequencer state (``u_sequencer.state``) into the shift
counts of the scalar unit (``u_scalar.shift_a`` and ``shift_c``) run through
gates that are already all SLVT. The shift counts sit behind clock gates, so
their clock arrives earlier than the state's. In release 1.0 one leaf buffer
of the state, sized up, gave the repair enough (run r20, *Base rebuilt with
the resets timed in shift mode*). The base of release 1.1 has a tree
rebuilt around 23 more clock gates (run r22, *SRAM clock gates on the base*),
and on it (run r23, *SRAM clock aim on the gated base*) the paths missed by
20.7 ps in the flow's report. Both leaves of the state sized up to BUFx12f
brought that to −13.6 ps, the two gated leaves of the shift counts sized down
to BUFx2 to −7.2 ps, and the repair closed the rest. The registers below the
four buffers kept at least 36.8 ps of setup slack at their own inputs and
90.6 ps at their outputs.

The base has its register leaves evened out after the SRAM aim. In run r55
it misses 833.333 ps by 15.9 ps in the flow's report, with 329 instances on
failing paths. Its worst path lies inside lane 1's product
(``g_lane[1].u_lane.product_re3``), and the paths from the sequencer state
into the shift counts miss by 10.2 ps through 35 gates, with the shift counts
clocked about 34 ps before the state. The round sized one leaf of the state
(``clkbuf_leaf_50_clk``) up from BUFx3 to BUFx12f and the two gated leaves of
the shift counts (``clkbuf_0__022218_`` and ``clkbuf_0__022219_``) down from
BUFx5 to BUFx2, as its list of touched instances shows. The registers below
them kept at least 64.6 ps of setup slack at the state's inputs and 73.5 ps
at the shift counts' outputs. The worst slack stayed at −15.9 ps after the
clock changes, the 155 capture registers swapped to SLVT brought it to
−11.4 ps, and the repair closed the rest. The tree keeps its cells, places
and sinks apart from those three buffers' sizes.

The tree builder names its buffers afresh on each rebuild of the base, so the
frozen table of the ECO's sign-off configuration cannot name them by hand.
``make eco-record`` copies the round's list of touched instances to
``eco/round1_touched.tsv`` and writes the clock-tree cells on it into the
except list of the frozen clock tree, and ``check-eco-exception`` fails when
the two differ (*Almach-DPD design review*, *Release 1.1 review cases*).

Limits and results
------------------

The flow's figures come from its own reports on the ECO database of run r55,
built from commit 2fafc60. The sign-off figures come from run r56, *Record
sign-off of the mended RTL*. Release 1.1's round is given beside them, with the
sign-off's figures of run r24, *Release 1.1 sign-off*, and the flow's of run
r23, *SRAM clock aim on the gated base*, where the sign-off has none.

===============================  ================  ==============  ==============  ==============
Item                             Limit             Flow            Sign-off        Release 1.1
===============================  ================  ==============  ==============  ==============
Setup slack at 833.333 ps, SS    not negative      +9.7 ps         +14.3 ps        +14.0 ps
Hold slack, func and shift, FF   not negative      +7.3 ps         +7.3 ps         +8.1 ps
Touched instances                5% of instances   613, 0.53%                      627, 0.54%
Cell area growth                 2%                +0.15%                          +0.15%
SLVT cells                       32%               15.4%                           14.9%
Router and DRC markers           none              0               0 and 0         0
Frozen items                     unchanged                         pass            pass
===============================  ================  ==============  ==============  ==============

The 613 touched instances are 216 threshold swaps (180 of them registers),
86 size changes (the three clock buffers among them) and 311 hold buffers,
and legalization moved no cell. The round's own report counts them against
the 116,381 instances after the round, and the limit check against the base's
116,070, which gives 0.53% either way. The except list of the frozen clock
tree names exactly the three tree buffers that the round resized.

In release 1.1 the two shift-count leaves sized down to BUFx2 gave their
registers the block's slowest register clock edge, 61.9 ps of slew at SS in
``check-clock-tree-eco``, where the base's register clock pins saw 40.6 ps at
worst. The sign-off's clock-pin slew at the typical corner was 41.1 ps against
its limit of 60 ps (27.0 ps in the base). The round of run r55 sizes the
same two leaves down. In run r56 the sign-off's highest clock-pin slew of
the ECO revision at the typical corner is 46.3 ps, against the limit of 60 ps
(26.6 ps in the base).

The limits count every round together. In the metal revision the check
therefore counts this round's list and the metal round's, 630 instances in all
(*Almach-DPD metal revision*).

Checks
------

===============================  ==============================================
Command                          What it checks
===============================  ==============================================
``make check-eco``               the limits above, the flow's slack in both
                                 modes, and that the committed list of
                                 touched instances is the built one
``make equiv-eco``               the ECO netlist against the RTL, with scan
                                 held off
``make check-clock-tree-eco``    skew, insertion delay and clock slew of each
                                 clock at each corner and mode
``make check-frozen-grid``       the 23 SRAMs' places and orientations, the
                                 supply nets' special wiring and the grid's
                                 vias, against the base's final DEF
``signoff run``                  the whole sign-off of the revision, with
``signoff/almach_dpd_eco.toml``  its frozen items against the base's DEF,
                                 the grid's own layers V7 to M9 among them
===============================  ==============================================

The ECO's sign-off configuration shares the locked limits and the settings of
the base, reads the functional constraints at 833.333 ps, and takes a design
description in which the core clock has that period, so that the bench and
the gate-level runs use it too.
