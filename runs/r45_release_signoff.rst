Release 2.0 sign-off
====================

Run r45 cloned commit acf8e9e into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` there, with the build folder empty: synthesis and
the flow of the four-lane block, its ECO and metal rounds and views, the
release sign-off of the three released configurations and their own checks,
then ``make signoff-dpd8``: the tile and the top to GDS, their hand-off views,
the release sign-off of both levels and the derivative's own checks. To save
time, the derivative's layouts and hand-off views (``make tile-final
tile-views handoff-tile``, then ``make top8-final handoff-top``) were built in
the same clone while the ECO and metal revisions were signed off, and were
finished (1,094 s) before ``make signoff-dpd8`` reached them; no two sign-off
runs ran at once. The make ended with exit 0 after 8,751 s (145.9 minutes).

Layouts and views
-----------------

- The released configurations' final DEFs are those of release 1.2 byte for
  byte (sha256 d70ac6244971..., 65379f15441b..., 315ff343a99f...), and so is
  the synthesized netlist (d01464868bdf...).
- The tile's and the top's final DEFs equal those of run r43 and of the
  working build byte for byte (f0d2314dfae7... and 78f1c29b1dda...).
- The hand-off timing models of both levels and the top's abstract equal the
  ones committed under ``views/dpd8`` byte for byte.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS almach_dpd_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd8_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS almach_dpd8: 31 passed; not applicable: frozen, antenna, faults

Each ran with ``--release``, and each passed its record check against
runs/signoff.csv and, for the derivative, its ``rebuilt`` check of the
committed views. signoff/pending holds one row, the project's own
``dpd8-abstract-top-flow-slack``, which no sign-off check reads.

=========================  ==========  ==========  ==========  ===========  ===========
Figure                     almach_dpd  _eco        _metal      dpd8_lane    almach_dpd8
=========================  ==========  ==========  ==========  ===========  ===========
Setup slack, SS            +21.6 ps    +13.3 ps    +11.4 ps    +26.8 ps     +25.1 ps
Hold slack, FF             +7.8 ps     +9.1 ps     +9.1 ps     +8.2 ps      +6.2 ps
Shift setup, SS            +5.35 ns    +5.35 ns    +5.35 ns    +5.36 ns     +4.21 ns
Clock skew (sign-off)      29.8 ps     30.0 ps     30.0 ps     25.9 ps      75.4 ps
Workload power, TT         110.7 mW    112.4 mW    112.4 mW    15.26 mW     151.8 mW
Static IR drop             0.61%       0.64%       0.64%       0.18%        0.90%
Synthesized cells          97,615      97,615      97,975      13,069       33,739
Mutants, all and control   90%, 85%    90%, 85%    90%, 85%    86.7%, 75%   86.7%, 100%
Coverage, lines, branches  99.8, 99.2  99.8, 99.2  99.8, 99.2  100, 100     99.5, 99.1
DRC, router markers        0, 0        0, 0        0, 0        0, 0         0, 0
=========================  ==========  ==========  ==========  ===========  ===========

The top's clock figures: ``clk`` mean arrival 320.2, 246.6 and 207.4 ps at
SS, TT and FF, port skew of its 201 functional port registers 10.3 ps at SS
(bound 41.7 ps); ``apb_pclk`` 132.8, 99.3 and 81.2 ps. The bench at eight
lanes measured a residual latency of 19 cycles, a capture interval of 4 and
an iteration of 4,243 cycles.

Own checks
----------

All passed. The four-lane block's: ``check-reset-x``, ``check-vt-mix``,
``check-lanes``, ``check-scan-shift``, ``check-clock-tree`` of the base and the
ECO revision, ``check-flow-slack``, ``equiv``, ``check-eco``,
``check-eco-exception``, ``check-frozen-grid``, ``equiv-eco``,
``check-bench-lanes8``, ``check-views`` of the three revisions,
``check-eco-metal``, ``equiv-metal``, ``check-revision-ties`` and
``metal-bench``. The derivative's::

    selftest-dpd8-flat-timing: PASS, the slow net failed setup at SS on a path from a tile
    dpd8-equiv-lane: PASS, 6_final.odb of dpd_lane_tile is equivalent to its RTL
    dpd8-equiv-top: PASS, 6_final.odb of almach_dpd8 is equivalent to 3_place.odb and 3_place.odb to the RTL
    dpd8-check-floorplan: PASS
    scan-shift: PASS, all 8 chains of the flat netlist shift their full length (2 s of simulation)
    flat-timing: PASS, no negative slack at SS func, SS shift, FF func, FF shift
    dpd8-ir-sum: PASS, 1.081% in all, at most 3%
    dpd8-bench: PASS, 12 runs, 4 goals met, 3 s
    dpd8-reset-x: PASS
    flow-slack: PASS, no negative slack
    handoff: PASS, tile: views arcs sdc
    handoff: PASS, top: views arcs sdc
    selftest-handoff-dpd8: PASS, the check failed on every spoiled view

Flat timing: setup +24.8 ps at SS and hold +4.7 ps at FF in functional mode,
the tiles' registers 1.2 ps later than the top's at SS and 4.5 ps earlier at
FF on the mean. The hand-off check compared the timing models at SS, TT and
FF with each level timed on this run's sign-off parasitics: worst difference
0.47 ps at the tile and 1.09 ps at the top.

Power by class and unit
-----------------------

``make power-breakdown-dpd8 RUN=r45`` on this run's sign-off folders wrote
``runs/power/r45_dpd8_tile.csv`` and ``runs/power/r45_dpd8_top.csv``; both add
up to the sign-off's figures (15.264 and 151.797 mW). The top's eight tiles
count 122.11 mW, each with its own run's 15.264 mW.

Not run
-------

The sign-off's ``--record`` was not applied in this run; the record check
compared against runs/signoff.csv of commit 9ad2705 (run r43) and passed for
all five. ``make pictures`` was not run; doc/layout_dpd8_top.png is that of
commit 21cb020, drawn from the same top DEF.
