Second sign-off of the top and flat timing
==========================================

The top's flow now times the scan inputs in functional mode, and the top's
configuration holds each tile's ``scan_in`` at 0 in the equivalence checks
(run r33). The top was laid out again on the tile of run r33 and signed off
whole, and the flat timing and the derivative's own checks ran on both
levels' sign-off outputs. Commit 45a88b5, 4 threads for the flow.

Layout
------

The flow's report after routing: 0 DRC markers, setup +1.8 ps at SS, hold
+30.0 ps (SS) and +10.8 ps (FF) in functional mode, and shift hold +15.0 ps
(SS) and -9.9 ps (FF). The shift miss is one path, from ``scan_in[4]`` to
the scan input of ``u_dpd.u_apb_regs.word_q[4]``::

    213.64  213.64   clock network delay (propagated)
      0.00  213.64 v input external delay
      ...   four hold buffers
            259.15   data arrival time
    254.83  254.83   clock network delay (propagated)
      8.00  262.83   clock uncertainty
      6.24  269.07   library hold time
             -9.93   slack (VIOLATED)

The input's minimum delay of 0 counts from the mean clock arrival, and this
flop is clocked 41 ps after it. The shift repair before the fillers works to
a margin of 5 ps on its own extraction and left the path short.

Sign-off
--------

::

    signoff run signoff/almach_dpd8.toml

    FAIL  slack        34 of 36 items passed, 235 s
        fail hold/shift/TT: -0.002646 ns (at least 0), scan_in[4] to
          u_dpd.u_apb_regs.word_q[4]$_DFF_P_/SI; 1 of 23883 endpoints miss
        fail hold/shift/FF: -0.011718 ns (at least 0), scan_in[4] to
          u_dpd.u_apb_regs.word_q[4]$_DFF_P_/SI; 1 of 23883 endpoints miss
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 1175 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL almach_dpd8 (not signed off): 28 passed; failed: slack, record

=====================================  =============  =============
Figure                                 Run r33        This run
=====================================  =============  =============
Setup slack, SS                        -215.7 ps      +1.2 ps
Hold slack, func, FF                   +5.4 ps        +8.6 ps
Hold slack, shift, FF                  passed         -11.7 ps
Top's register skew                    84.0 ps        65.2 ps
Top's register latency, SS             379.1 ps       358.3 ps
Clock slew                             30.0 ps        27.4 ps
Port skew                              65.2 ps        39.9 ps
Power (workload, TT)                   150.7 mW       150.7 mW
Static IR drop, top                    0.78%          0.78%
Placed cells, top                      58,079         58,048
Mutants, all and control               86.7%, 100%    86.7%, 100%
Coverage, lines and branches           99.5%, 99.1%   99.5%, 99.1%
=====================================  =============  =============

The scan input's setup at the far flop now passes. The one remaining miss is
the shift hold above, which stays open in signoff/pending for the top's hold
ECO, with the record, which waits for closed figures.

Flat timing
-----------

``make dpd8-flat-timing`` read both levels' final netlists and SPEF from the
sign-off's outputs, each tile's under its instance path, and linked the top,
one corner a session (46 s)::

    corner mode    setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold
    SS     func          5.6        0.0      27.1       0.0            19.5           74.4
    SS     shift      4251.0        0.0       6.1       0.0          4251.0           74.4
    FF     func        193.5        0.0       8.5       0.0           209.2           30.3
    FF     shift      5000.6        0.0     -18.8     -20.8          5000.6           30.3

Flat, the same shift hold path misses by 18.8 ps at FF, 7 ps more than in the
sign-off's top, which times the tiles by their Liberty. Every path that starts
or ends in a tile meets setup and hold at both corners in both modes. The
worst boundary setup is tile 0's row sum into the reduction tree's first
level (+19.5 ps at SS). The tiles' registers are clocked 2.1 ps earlier than
the top's on the mean at SS and 4.7 ps at FF in functional mode (12.7 and
12.2 ps in shift mode, where the APB registers join the top's count), and
lane by lane their mean latency at SS lies between 349.8 and 391.2 ps against
the top's 375.8 ps.

Own checks
----------

On these layouts the equivalence of each level proves in full (the tile in
15 s, the top in two steps of 15 s and 3 s), the floorplan and scan check
passes on both levels (57.8% counted flat), and the shift simulation on the
flat netlist shifts all eight chains of 3,224 or 3,225 flops. The static IR
drop is 0.25% in the tile and 0.78% in the top, 1.03% together against 3%.
