Release 2.1 record sign-off
===========================

Run r50 cloned commit 3ac5114 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` there, with the build folder empty: synthesis and the
flow of the four-lane block, its ECO and metal rounds and views, the sign-off
of the three released configurations and their own checks, then ``make
signoff-dpd8``: the tile and the top to GDS on release 2.1's flow (run r49,
try 14), their hand-off views, the sign-off of both levels and the
derivative's own checks. ``--record`` writes each configuration's main
figures to runs/signoff.csv instead of comparing them, since the recovered
area moves the top's figures by more than the 2% within which a release run
compares them with the file. The make started at 15:01:47 and ended with exit 0 at
17:41:56 (160.2 minutes). It was not alone on the machine: a whole
``.ci/run`` of 3ac5114 (15:01 to 15:43) and CI's eight-lane group of 32908da
(15:44 to 16:08) ran beside it, so its time is no measure of the flow's.

Layouts and views
-----------------

- The released configurations' final DEFs are those of release 1.2 byte for
  byte (sha256 d70ac6244971..., 65379f15441b..., 315ff343a99f...).
- The tile's and the top's final DEFs equal those of the working build at
  3ac5114 byte for byte (beb3234ed423... and b73154f3dc5d...), from which
  runs r49's try 14, the committed views and the layout picture come.
- The sign-off's ``rebuilt`` check of both levels found the committed
  abstracts and models under ``views/dpd8`` equal to the ones just built.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd8_lane: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record
   SIGNOFF PASS almach_dpd8: 30 passed; not applicable: frozen, antenna, faults, record

With ``--record`` the record check writes and does not compare, so each
configuration has one check fewer than in a release run. This is not the
release sign-off of release 2.1: that is ``--release`` from a clean clone of
the commit that holds these figures. Every own check of ``make signoff``
passed: the four-lane project checks, equivalence of the three revisions,
the ECO and metal checks, the views, and the derivative's flat timing,
floorplan and scan rules, shift simulation, equivalence of each level, IR
sum, bench, reset check, flow slack and hand-off views with their self-tests.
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
Mutants, all and control   90%, 85%    90%, 85%    90%, 85%    86.7%, 75%   86.7%, 100%
Coverage, lines, branches  99.8, 99.2  99.8, 99.2  99.8, 99.2  100, 100     99.5, 99.1
DRC, router markers        0, 0        0, 0        0, 0        0, 0         0, 0
=========================  ==========  ==========  ==========  ===========  ===========

The four-lane figures are release 1.2's. The top's clock figures: ``clk``
mean arrival 314.7, 241.5 and 202.5 ps at SS, TT and FF, port skew of its 201
functional port registers 16.6 ps at SS (bound 41.7 ps; release 2.0: 10.3
ps, before the capture registers' clock moves were taken back, run r49);
``apb_pclk`` 127.3, 95.7 and 78.8 ps. The sign-off's clock skew counts the
nine registers clocked early on purpose.

Flat timing of both levels
--------------------------

``make dpd8-flat-timing``, part of the run, on the sign-off's parasitics of
both levels:

=======  ======  =========  =========  ==============  =============
Corner   Mode    Setup      Hold       Boundary setup  Boundary hold
=======  ======  =========  =========  ==============  =============
SS       func    +28.5 ps   +27.2 ps   +48.7 ps        +75.8 ps
SS       shift   +4.83 ns   +27.2 ps   +4.83 ns        +75.8 ps
FF       func    +174.7 ps  +10.4 ps   +245.2 ps       +29.6 ps
FF       shift   +5.28 ns   +9.4 ps    +5.28 ns        +29.6 ps
=======  ======  =========  =========  ==============  =============

- Flat hold at FF in functional mode, +10.4 ps (release 2.0: +4.7 ps), is
  set inside a tile: lane 0's scan path from ``row_re[19]`` into
  ``row_re[22]``'s scan input. In shift mode, +9.4 ps (release 2.0: +6.2
  ps), it is set at the top: ``apb_presetn`` into the APB reset
  synchronizer's ``rst_q``. Every path across a tile boundary keeps at least
  29.6 ps of hold.
- Flat setup at SS, +28.5 ps (release 2.0: +24.8 ps), is the sequencer's
  ``state[0]`` into the scalar unit's ``divisor3[15]``, at the top.
- The tiles' registers lie 12.0 ps earlier than the top's at SS and 15.1 ps
  earlier at FF on the mean of the late clock (12.3 and 14.0 ps on the early
  clock); release 2.0's lay 1.2 ps later and 4.5 ps earlier (run r40). The
  top's tree came out shorter on this layout (mean 329.2 ps late at SS in
  flat timing) while the tile's insertion delay stayed as it was.

Derivative's own figures
------------------------

- IR drop (``make dpd8-ir-sum``): tile 0.190% of its 1% share, top 1.011% of
  its 2%, 1.201% together of 3%.
- Floorplan (``make dpd8-check-floorplan``): outline 405.270 x 204.660 um,
  82,943 um², 1.980:1; utilization counted flat over the core 66.8% (cells
  26,304 um², of them 8 x 2,414 um² in the tiles with their taps, SRAMs
  27,387 um², core 80,326 um²), against 67.8% after release 2.0's layout
  (run r40); 8 chains of 3,224 or 3,225 flops.
- Power by class at TT (``make power-breakdown-dpd8 RUN=r50
  SIGNOFF_ROOT=build/signoff`` in the run's clone, written to
  runs/power/r50_dpd8_top.csv and runs/power/r50_dpd8_tile.csv):

  =======================  ================  ================  ===============
  Class, the top's cells   Release 2.0 r45   Release 2.1 r50   Change
  =======================  ================  ================  ===============
  Combinational logic      4.17 mW           2.92 mW           -1.26 mW
  Registers                3.55 mW           3.68 mW           +0.13 mW
  Clock tree               4.78 mW           4.78 mW           0.00 mW
  Clock gates              0.376 mW          0.373 mW          -0.003 mW
  SRAMs (fixed share in)   16.81 mW          16.81 mW          0.00 mW
  Eight tiles              122.11 mW         122.99 mW         +0.88 mW
  All                      151.81 mW         151.55 mW         -0.26 mW
  =======================  ================  ================  ===============

  The combinational class holds the repairs' buffers; it fell by 30% with
  the recovered buffers. Each tile draws 15.37 mW against 15.26 mW, for
  its 3.8 mW of combinational logic (3.65 mW in release 2.0) with more
  hold and setup repair cells.
- Integration figures (``make dpd8-integration-figures`` in the run's
  clone): pins and supplies as in release 2.0 (both abstracts unchanged),
  the clocks, power and IR drop above; *Almach-DPD integration notes*,
  *Eight-lane derivative*, carries them.
