Timing ECO to 1.2 GHz
=====================

This run took the routed base of the frozen RTL (the layout of Whole sign-off
of the frozen RTL) to 833.333 ps in one scripted ECO round, ``make eco`` at
commit 363d588 with 8 threads. The round itself took 77 seconds, and its
final report, GDS merge and timing reports a few minutes more.

Trials
------

Trial sessions on the base database, timed at the slow corner with the
extracted wires, settled what the round does.

==========================================  ============  =========  ==========
Trial                                       Setup, SS     TNS        Cells
==========================================  ============  =========  ==========
Base at 833.333 ps                          −23.6 ps      −306.0 ps  0
Threshold swaps alone                       −16.8 ps      −232.9 ps  28
Swaps, sizes, pin swaps and buffers         −18.6 ps      −258.0 ps  17
The same, speed priced 20 times higher      −18.4 ps      −256.3 ps  17
Sequencer leaf BUFx4 to BUFx12f             −6.3 ps       −82.5 ps   1
That leaf, then threshold swaps             −1.0 ps       −5.0 ps    180
That leaf, then swaps and sizes             +5.0 ps       0          187
==========================================  ============  =========  ==========

The worst paths run from ``u_sequencer.state`` into ``u_scalar.shift_a`` and
``shift_c`` through 34 gates that are already SLVT, so repair on the data path
alone stops near −18 ps, even with speed priced far higher. The launch
registers sit behind a BUFx4 leaf that drives nine registers in 40 ps, and
are clocked 43 ps later than the capture registers:

.. code-block:: text

   20.26  264.33 ^ clkbuf_7_4__f_clk/Y (BUFx4f_ASAP7_75t_L)
   22.82  287.15 ^ clkbuf_leaf_44_clk/Y (BUFx6f_ASAP7_75t_L)
   40.62  327.77 ^ clkbuf_leaf_64_clk/Y (BUFx4_ASAP7_75t_L)
    0.66  328.43 ^ u_sequencer.state[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)

Sizing that leaf gains 17 ps, and its nine registers keep 36.7 ps of setup
slack at their inputs. Slowing the capture registers' buffer instead gained
2 ps more but raised their clock-pin slew to 73 ps at the slow corner, so it
was left out. The trials without a threshold filter also picked the kit's
``xp`` cells, which the flow bars, so the round applies the flow's list of
barred cells, less the scan flops.

Result
------

===============================  ================  ==========================
Item                             Limit             Measured
===============================  ================  ==========================
Setup slack at 833.333 ps, SS    not negative      +6.4 ps
Hold slack, func and shift, FF   not negative      +7.4 ps
Touched instances                5% of instances   752 of 115,770, 0.65%
Cell area growth                 2%                +0.16%, 17,383.9 um²
SLVT cells                       32%               17.1%
Router DRC markers               none              0
===============================  ================  ==========================

.. code-block:: text

   start setup -23.6 ps, hold 7.3 ps
   leaf clkbuf_leaf_64_clk of u_sequencer.state* from BUFx4_ASAP7_75t_L to
     BUFx12f_ASAP7_75t_L, worst setup slack at its sinks' inputs 36.7 ps
   after the clock change setup -6.3 ps
   after setup repair setup 3.4 ps, hold 7.3 ps
   touched 752 of 116111 instances (0.65%): threshold 229 size 178 added 341 moved 4
   cell area 17383.9 um2, +0.16%
   1133 nets to route again
   routed setup 6.3 ps, hold 7.4 ps

The repair stopped at +3.4 ps against its margin of 10 ps, and the routed
wires gave +6.3 ps. Hold repair added 341 buffers where the faster cells left
less than the 5 ps margin, though no end missed hold. The sign-off command's
frozen check passed on the round's DEF against the base's, with the one
listed clock buffer as the only change to the clock tree. The whole sign-off
of the revision is in Whole sign-off of both revisions.
