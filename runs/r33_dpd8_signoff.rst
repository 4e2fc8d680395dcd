First sign-off of the eight-lane derivative
===========================================

Both levels were laid out again after the tile's ``scan_out`` took the spine
budget (run r32), and each went through ``signoff run`` whole, the tile
first. Working build of commit b4779de, which carries the budget change, 4 threads for
each flow.

Tile
----

The tile's flow ran again from synthesis, since its constraints are an input
of every stage, and gave a slightly different layout (15,687 cells against
15,439). Its sign-off with ``--record``::

    SIGNOFF PASS almach_dpd8_lane: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

=====================================  ===========  ===========
Figure                                 Run r31      This run
=====================================  ===========  ===========
Setup slack, SS                        +37.7 ps     +37.2 ps
Hold slack, FF                         +10.1 ps     +10.2 ps
Clock skew                             11.6 ps      23.8 ps
Clock latency, SS                      165.8 ps     163.3 ps
Power (workload, TT)                   15.1 mW      15.3 mW
Static IR drop                         0.19%        0.25%
Placed cells                           15,439       15,687
=====================================  ===========  ===========

Top
---

The top was laid out on the new tile views (``make top8-final``): 0 DRC
markers, setup +1.4 ps at SS and hold +7.1 ps at FF in the flow's report,
shift hold +29.9 ps (SS) and +7.1 ps (FF). The tiles' registers stood 2.0 to
30.6 ps after the top's at SS and -3.8 to +17.0 ps at FF, by the clock pin's
arrival and the timing view's insertion delay.

Its first whole sign-off run::

    signoff run signoff/almach_dpd8.toml

    FAIL  slack        34 of 36 items passed, 169 s
        fail setup/func/SS: -0.21572 ns (at least 0), scan_in[7] to
          u_dpd.u_basis.square_re_high1[11]$_DFFE_PP_/SI; 4 of 16581 endpoints miss
        fail setup/func/TT: -0.021862 ns (at least 0), scan_in[7] to
          u_dpd.u_basis.square_re_high1[11]$_DFFE_PP_/SI; 1 of 16581 endpoints miss
    FAIL  equiv        5 of 6 items passed, 233 s
        fail macros: 8 of 2485 macro inputs differ from the synthesised netlist:
          u_dpd.g_tiles.g_lane[7].u_lane/scan_in, ... and 3 more
    FAIL  rtl          4 of 6 items passed, 422 s
        error registers: 703 of 7296 registers' next states are undecided, with
          differences elsewhere
        fail macros: 8 of 2485 macro inputs differ from the RTL: ...
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for almach_dpd8
    SIGNOFF FAIL almach_dpd8 (not signed off): 26 passed; failed: equiv, rtl, slack, record

Diagnosis:

- **slack.** The scan chains start at the top's south pins and chain 7 enters
  its segment in the basis generator at the west end. The flow's functional
  constraints dropped setup from ``scan_en`` and the scan inputs while the
  flow leaves ``scan_en`` free, on the belief that holding ``scan_en`` low
  turns off the checks at the flops' scan inputs. It does not: the sign-off
  times ``scan_in`` to each first flop's scan input in functional mode with
  the port's budget of 40%, so the unrepaired wire across the die missed by
  216 ps. The flow now drops setup from ``scan_en`` alone.
- **equiv, rtl.** The RTL ties each tile's ``scan_in`` low, and the stitch
  connects it to the last flop of the top's segment, so the eight macro
  inputs differ. Inside the tile, ``scan_in`` reaches only the scan input of
  the tile's first flop, which is used only while ``scan_en`` is 1. The
  configuration now holds ``dpd_lane_tile/scan_in`` at 0 beside ``scan_en``
  and ``test_mode`` under ``[[inserted]]``. An ``--only equiv`` run with it
  passed 6 of 6 in 39 s. The rtl check's undecided registers were reported
  with those differences elsewhere.
- **record.** No row for the top yet.

Every other check passed: timing at the other corners and modes, clocks,
crossings, the bench, gate simulations, coverage (99.5% and 99.1%), mutants
(86.7% and 100%, with the extra bench), power, IR drop, DRC, LVS, the
levels check and the goals of the specification at eight lanes.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Setup slack, SS                        -215.7 ps (scan_in[7])
Hold slack, FF                         +5.4 ps
Top's register skew                    84.0 ps
Top's register latency, SS             379.1 ps
Clock slew                             30.0 ps
Port skew                              65.2 ps
Power (workload, TT)                   150.7 mW, each tile at 15.29 mW
Static IR drop, top                    0.78%
Placed cells, top                      58,079
Cells of both levels, synthesized      138,163
Die                                    414.342 x 226.260 um
DRC violations                         0
=====================================  ===========================

The top's register skew of 84 ps is well over the plan's target of about
30 ps, which the lock does not hold. It comes from the clock gates copied
along the 410 um spine, whose branches the tree builder balances coarsely.
