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

The worst paths of the base at 833.333 ps run from the sequencer state
(``u_sequencer.state``) into the shift counts of the scalar unit
(``u_scalar.shift_a`` and ``shift_c``), through 34 gates that are already all
SLVT. The shift counts sit behind clock gates, whose branches reach them
about 50 ps before the leaves of the sequencer state. In release 1.0 one leaf
buffer of the state, sized up, gave the repair enough (run r20, *Base rebuilt
with the resets timed in shift mode*). The base of release 1.1 has a tree
rebuilt around 23 more clock gates (run r22, *SRAM clock gates on the base*),
and on it (run r23, *SRAM clock aim on the gated base*) the paths missed by
20.7 ps in the flow's report. Both leaves of the state sized up to BUFx12f
brought that to −13.6 ps, the two gated leaves of the shift counts sized down
to BUFx2 to −7.2 ps, and the repair closed the rest. The registers below the
four buffers kept at least 36.8 ps of setup slack at their own inputs and
90.6 ps at their outputs.

The base of release 1.2 has its register leaves evened out after the SRAM aim,
and it missed 833.333 ps by 21.4 ps in the flow's report, with 1,354 instances
on failing paths (run r26, *Clock skew on the base with spares*). Its round
sized one leaf of the state (``clkbuf_leaf_61_clk``) up from BUFx3 to BUFx12f
and the two gated leaves of the shift counts (``clkbuf_0__022218_`` and
``clkbuf_0__022219_``) down from BUFx5 to BUFx2, as its list of touched
instances shows, and the repair closed the rest. The tree keeps its cells,
places and sinks apart from those three buffers' sizes.

The tree builder names its buffers afresh on each rebuild of the base, so the
frozen table of the ECO's sign-off configuration cannot name them by hand.
``make eco-record`` copies the round's list of touched instances to
``eco/round1_touched.tsv`` and writes the clock-tree cells on it into the
except list of the frozen clock tree, and ``check-eco-exception`` fails when
the two differ (*Almach-DPD design review*, *Release 1.1 review cases*).

Limits and results
------------------

The flow's figures come from its own reports on the ECO database of
release 1.2, built from commit 897a775 (run r26, *Clock skew on the base with
spares*, and run r27, *Metal round on the 1.2 GHz revision*). The sign-off
figures of release 1.2 come from run r28, *Release 1.2 figures*. Release 1.1's round is given beside
them, with the sign-off's figures of run r24, *Release 1.1 sign-off*, and the
flow's of run r23, *SRAM clock aim on the gated base*, where the sign-off has
none.

===============================  ================  ==============  ==============  ==============
Item                             Limit             Flow            Sign-off        Release 1.1
===============================  ================  ==============  ==============  ==============
Setup slack at 833.333 ps, SS    not negative      +8.8 ps         +13.3 ps        +14.0 ps
Hold slack, func and shift, FF   not negative      +9.4 ps         +9.1 ps         +8.1 ps
Touched instances                5% of instances   875, 0.75%                      627, 0.54%
Cell area growth                 2%                +0.12%                          +0.15%
SLVT cells                       32%               14.8%                           14.9%
Router and DRC markers           none              0               0 and 0         0
Frozen items                     unchanged                         pass            pass
===============================  ================  ==============  ==============  ==============

The setup slack is that of run r26, and the hold slack that of the ECO database
as the metal round read it in run r27. The cell area growth is the one that
``make check-eco-metal`` reported in run r27, since the metal round adds no
cell. The 875 touched instances (run r26) are 499 threshold swaps (341 of them
registers), 132 size changes (the three clock buffers among them), 241 hold
buffers and 3 cells that legalization moved. The round's own report counts them
against the 116,812 instances after the round, and the limit check against the
base's 116,571, which gives 0.75% either way. On the base without the evening
the same round touched 149 fewer (run r26). The except list of the frozen clock
tree names exactly the three tree buffers that the round resized.

In release 1.1 the two shift-count leaves sized down to BUFx2 gave their
registers the block's slowest register clock edge, 61.9 ps of slew at SS in
``check-clock-tree-eco``, where the base's register clock pins saw 40.6 ps at
worst. The sign-off's clock-pin slew at the typical corner was 41.1 ps against
its limit of 60 ps (27.0 ps in the base). The round of release 1.2 sizes the
same two leaves down. In run r28 the leaf of the shift counts gives its
registers the highest clock-pin slew of the ECO revision at the typical corner,
44.7 ps at ``u_scalar.vector_ex[6]``, against the limit of 60 ps (28.2 ps in
the base).

The limits count every round together. In the metal revision the check
therefore counts this round's list and the metal round's, 892 instances in all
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
