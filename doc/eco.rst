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
``eco/round1_touched.tsv``.

What the round does
-------------------

The round reads the base at both corners and in both modes, with the
functional constraints at a core period of 833.333 ps, and extracts the
routed wires. It then makes four kinds of change:

1. It sizes up the leaf clock buffer of the sequencer state registers.
2. It swaps the capture register of every path under the setup margin of
   10 ps from an LVT to the SLVT scan flop of the same size. The repair in the
   next step works on a path's gates and leaves its registers alone, though the
   SLVT flop needs a few ps less setup time.
3. It repairs setup with threshold swaps (LVT to SLVT of the same footprint),
   sizes and swaps of like pins, with the same margin.
4. It repairs hold at the fast corner, in both modes, to a margin of 5 ps with
   hold buffers.

Only the changed and new cells are legalized, while every other cell is
locked. The wires of the nets on resized, moved and new cells are removed
and routed again, incrementally. A threshold swap keeps the cell's outline and
pins, so its nets keep their wires. The rows are then filled again with the
same filler and decap cells.

Why a clock buffer
------------------

The worst paths of the base at 833.333 ps run from the sequencer state
(``u_sequencer.state``) into the shift counts of the scalar unit
(``u_scalar.shift_a`` and ``shift_c``), through 34 gates that are already all
SLVT. On the base of run r16 they missed by 23.6 ps, and setup repair by
threshold swaps and sizes alone reached only −18.6 ps. The launch registers are clocked 43 ps after the
capture registers, and their leaf buffer, a BUFx4 that drives nine registers,
is the slowest stage of their branch at 40 ps. A BUFx12f in its place clocks
those nine registers about 17 ps earlier, which brings the miss to −6.3 ps, and
the repair closes the rest. On the current base (run r20, *Base rebuilt with
the resets timed in shift mode*) the miss is 29.9 ps, the buffer brings it to
−14.4 ps, and the repair alone stopped at −2.7 ps, because the worst capture
register was an LVT scan flop. Swapping the capture registers first gives
the repair the last few ps. The nine registers keep 37.0 ps of setup slack at
their own inputs. The tree keeps its cells, places and sinks apart from that
one buffer, which the ECO's sign-off configuration lists as the only
exception to its frozen clock tree.

Limits and results
------------------

The flow's figures come from its own reports on the ECO database, from
``make eco`` at commit 251e7e1 (run r20, *Base rebuilt with the resets timed
in shift mode*). The sign-off figures come from run r21, *Release 1.0
sign-off*.

===============================  ================  ==============  ==============
Item                             Limit             Flow            Sign-off
===============================  ================  ==============  ==============
Setup slack at 833.333 ps, SS    not negative      +2.7 ps         +5.4 ps
Hold slack, func and shift, FF   not negative      +9.2 ps         +9.0 ps
Touched instances                5% of instances   619, 0.54%
Cell area growth                 2%                +0.12%
SLVT cells                       32%               12.9%
Router and DRC markers           none              0               0
Frozen items                     unchanged                         pass
===============================  ================  ==============  ==============

The base missed 833.333 ps by 29.9 ps in the flow's report. The 619 touched
instances are 275 threshold swaps (177 of them capture registers), 96 size
changes (the clock buffer among them), 244 hold buffers and 4 cells that
legalization moved, out of 115,345 instances in the base.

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
