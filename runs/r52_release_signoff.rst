Release 2.1 sign-off
====================

Run r52 cloned commit a09590b into an empty folder, on a machine whose build
folders were all empty, and ran ``make signoff SIGNOFF_FLAGS=--release``
there: synthesis and the flow of the four-lane block, its ECO and metal
rounds and views, the release sign-off of the three released configurations
and their own checks, then ``make signoff-dpd8``: the tile and the top to GDS
on release 2.1's flow (run r49, try 14), their hand-off views, the release
sign-off of both levels and the derivative's own checks. As in run r45, the
derivative's layouts and hand-off views (``make tile-final tile-views
handoff-tile``, then ``make top8-final handoff-top``) were built in the same
clone from the start, beside the four-lane flow, and were finished (593 s)
long before ``make signoff-dpd8`` reached them; no two sign-off runs ran at
once and nothing else ran on the machine. The make started at 18:55:23 and
ended with exit 0 at 21:17:13 (8,510 s, 141.8 minutes). The clone's tracked
files were unchanged afterwards (``git status`` clean).

Commit a09590b holds run r50's figures in runs/signoff.csv; it differs from
run r50's commit 3ac5114 only in records, documents and runs/signoff.csv.

Layouts and views
-----------------

- The released configurations' final DEFs are those of release 1.2 byte for
  byte (sha256 d70ac6244971..., 65379f15441b..., 315ff343a99f...).
- The tile's and the top's final DEFs equal those of run r50 and of the
  working build byte for byte (beb3234ed423... and b73154f3dc5d...).
- The hand-off timing models of both levels at SS, TT and FF and both
  abstracts equal the ones committed under ``views/dpd8`` byte for byte
  (``cmp`` of the eight files), and the sign-off's ``rebuilt`` check of both
  levels passed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS almach_dpd_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd8_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS almach_dpd8: 31 passed; not applicable: frozen, antenna, faults

Each ran with ``--release`` and passed its record check against
runs/signoff.csv of commit a09590b (run r50's figures): 21 of 21 items for
each four-lane configuration, 18 of 18 for the tile and 22 of 22 for the top.
signoff/pending is empty.

=========================  ==========  ==========  ==========  ===========  ===========
Figure                     almach_dpd  _eco        _metal      dpd8_lane    almach_dpd8
=========================  ==========  ==========  ==========  ===========  ===========
Setup slack, SS            +21.6 ps    +13.3 ps    +11.4 ps    +25.6 ps     +28.4 ps
Hold slack, FF             +7.8 ps     +9.1 ps     +9.1 ps     +10.4 ps     +9.6 ps
Shift setup, SS            +5.35 ns    +5.35 ns    +5.35 ns    +5.42 ns     +4.81 ns
Clock skew (sign-off)      29.8 ps     30.0 ps     30.0 ps     27.2 ps      68.1 ps
Workload power, TT         110.7 mW    112.4 mW    112.4 mW    15.37 mW     151.5 mW
Static IR drop             0.61%       0.64%       0.64%       0.19%        1.01%
Synthesized cells          97,615      97,615      97,975      13,496       33,636
Placed cells               112,068     112,309     112,309     16,151       47,600
Cell area                  17,386.0    17,407.5    17,407.5    2,390.5      6,865.1 um²
Mutants, all and control   90%, 85%    90%, 85%    90%, 85%    86.7%, 75%   86.7%, 100%
Coverage, lines, branches  99.8, 99.2  99.8, 99.2  99.8, 99.2  100, 100     99.5, 99.1
DRC, router markers        0, 0        0, 0        0, 0        0, 0         0, 0
=========================  ==========  ==========  ==========  ===========  ===========

Every figure equals run r50's. The top's clock figures: ``clk`` mean arrival
314.7, 241.5 and 202.5 ps at SS, TT and FF, ``apb_pclk`` 127.3, 95.7 and 78.8
ps. The bench at eight lanes measured a residual latency of 19 cycles, a
capture interval of 4 and an iteration of 4,243 cycles.

Own checks
----------

All passed. The four-lane block's: ``check-reset-x``, ``check-vt-mix``,
``check-lanes``, ``check-scan-shift``, ``check-clock-tree`` of the base and
the ECO revision, ``check-flow-slack``, ``equiv``, ``check-eco``,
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
    dpd8-ir-sum: PASS, 1.201% in all, at most 3%
    dpd8-bench: PASS, 12 runs, 4 goals met, 3 s
    dpd8-reset-x: PASS
    flow-slack: PASS, no negative slack
    handoff: PASS, tile: views arcs sdc
    handoff: PASS, top: views arcs sdc
    selftest-handoff-dpd8: PASS, the check failed on every spoiled view

The ``flat-timing: FAIL`` and ``handoff: ... FAIL`` lines in the log belong
to the self-tests, which feed each check a spoiled input and pass when it
fails.

Flat timing, as in run r50: setup +28.5 ps at SS (boundary +48.7 ps), hold
+10.4 ps at FF in functional mode (inside a tile; every boundary path at
least +29.6 ps) and +9.4 ps in shift mode (at the top); the tiles' registers
12.0 ps earlier than the top's at SS and 15.1 ps earlier at FF on the mean of
the late clock. The hand-off check compared the timing models at SS, TT and
FF with each level timed on this run's sign-off parasitics: worst difference
0.55 ps at the tile and 1.06 ps at the top.

Not run
-------

``--record`` was not applied: the record check compared and wrote nothing.
``make power-breakdown-dpd8``, ``make pictures-dpd8`` and ``make
dpd8-integration-figures`` were not run again; since every layout, view and
sign-off figure equals run r50's, the committed power tables
(runs/power/r50_dpd8_*.csv), pictures and integration figures of run r50 stand
for this run.
