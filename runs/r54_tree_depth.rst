Depth of the top's clock tree in tries 13 and 14
=================================================

Run r49 left open why the top's tree came out 63 ps shorter at SS on try 14,
the layout of release 2.1, than on try 13 (mean register latency 339.2
against 401.9 ps by ``make dpd8-register-skew``), with the same insertion
delay in the tile's models. Run r54 rebuilt try 13 in a scratch clone of
commit 394e492 (``make -j2 handoff-dpd8``, then ``make
dpd8-register-skew``), which gave the same 401.9 ps, and compared it with the
build of run r52 (try 14, commit a09590b): the tree builder's log of each,
the clock path to the same sinks traced back to the ``clk`` port on the final
databases at SS on the hand-off parasitics, and the cells' places at each
stage. The tracing and place dumps were scratch scripts, not committed.

Cause
-----

The tree builder made a deeper tree on try 13's placement; nothing after it
did:

=======================================  ===================  ===================
Figure (tree builder's log, 4_1_cts)     Try 13               Try 14
=======================================  ===================  ===================
Path depth, port to register             5 to 14 stages       3 to 12 stages
Latency by its own estimate              197.4 to 387.6 ps    141.7 to 339.1 ps
Clock wire                               17,161 um            17,077 um
Leaf buffers                             813                  827
Root buffer ``clkbuf_0_clk``             at (220.9, 8.4) um,  at (196.5, 92.6)
                                         beside the port,     um, the die's
                                         fanout 1             centre, fanout 2
=======================================  ===================  ===================

- On try 13 the root buffer stands beside the ``clk`` port on the south
  edge (198.0, 0) and drives one segment buffer 106 um north at the die's
  centre, whose one load at the next level is again a buffer with one load
  (``clkbuf_2_1_0_clk``, a BUFx4); the main tree's buffer names reach level
  index 11 against 10. On try 14 the port's wire runs 92 um to the root at
  the centre, which drives two branches. Every path of try 13 carries two
  more stages.
- Traced on the final databases, the same sinks lie 55 to 78 ps later on
  try 13: a tile's ``clk`` pin (lane 2) 218.8 against 141.4 ps, a scalar
  unit register 397.3 against 328.4 ps, a broadcast register 411.0 against
  333.3 ps, the sequencer's early state register 341.3 against 281.1 ps.
- The placements differ because the top's synthesis maps against the
  tile's timing model, which the tile's scan-order fix (run r49, try 14)
  changed: the two synthesized netlists differ (for instance 243 against 206
  SLVT AND2x2 cells), and after placement the top's registers stand a
  median of 10 um apart between the tries (4,780 of 6,896 moved by more than
  5 um). The tree builder's choice of root place and depth follows from the
  sinks' places; no setting of the flow differs between the tries.

Try 14's tree is not the odd one: release 2.0's top (run r39, try 10) had a
mean register latency of 342.0 ps at SS, and try 14 has 339.2 ps.

What stays open
---------------

The flow does not hold the tree's depth or its root's place, so a change of
placement can move the top's clock latency by about 60 ps, and with it the
clock figures of the integration notes. The budgets and the skew figures
count from the mean arrival, which moves with it, and the tiles' clock pins
move with the rest of the tree (their registers lay 5 ps earlier than the
top's on the mean on try 13 and 10 ps on try 14 by this measurement). The
release's layout is try 14's, signed off in run r52.
