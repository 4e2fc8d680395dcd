Clean-clone make signoff of part 2
==================================

This run cloned commit 040f99b into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record`` there with a home folder of its own: synthesis and
the flow of the four-lane block, its ECO and metal rounds and views, the
whole sign-off of the three released configurations and their own checks, then
``make signoff-dpd8``: the tile and the top to GDS, the whole sign-off of both
levels and the derivative's own checks. To finish within the session, the
derivative's two layouts (``make tile-views`` and ``make top8-final``) were
started in the same clone while the metal revision's sign-off ran, so that
``make signoff-dpd8`` found them built; no two sign-off runs ran at once. The
make took 139.8 minutes.

Layouts
-------

The released configurations' final DEFs and netlists are those of release 1.2
byte for byte (sha256 of the base, ECO and metal DEFs d70ac624..., 65379f15...,
315ff343...; synthesized netlists d0146486... and 53430d60...). The tile's and
the top's final DEFs equal those of the working builds of runs r38 and r39
(try 10) byte for byte (f0d2314dfae7... and 78f1c29b1dda...).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd8_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS almach_dpd8: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is written, not judged, under ``--record``; runs/signoff.csv of
commit 9ad2705 holds the figures that this run wrote.

========================  ==========  ==========  ==========  ==========  ==========
Figure                    almach_dpd  _eco        _metal      dpd8_lane   almach_dpd8
========================  ==========  ==========  ==========  ==========  ==========
Setup slack, SS           +21.6 ps    +13.3 ps    +11.4 ps    +26.8 ps    +25.1 ps
Hold slack, FF            +7.8 ps     +9.1 ps     +9.1 ps     +8.2 ps     +6.2 ps
Clock skew (sign-off)     29.8 ps     30.0 ps     30.0 ps     25.9 ps     75.4 ps
Workload power, TT        110.7 mW    112.4 mW    112.4 mW    15.3 mW     151.8 mW
Static IR drop            0.61%       0.64%       0.64%       0.18%       0.90%
Mutants, all and control  90%, 85%    90%, 85%    90%, 85%    86.7%, 75%  86.7%, 100%
Coverage, lines, branches 99.8, 99.2  99.8, 99.2  99.8, 99.2  100, 100    99.5, 99.1
========================  ==========  ==========  ==========  ==========  ==========

The four-lane figures are those of release 1.2 but for the mutant draw, which
the bench's added cases leave at 27 of 30 and 17 of 20. The top's sign-off
skew counts the six registers that take their clock early on purpose; by the
project's script it is 32.1 ps (run r39). The top's die is 82,943 um² at
1.980:1, and its goals passed.

Own checks
----------

The four-lane block's own checks all passed (``project-checks``,
``check-flow-slack``, ``equiv``, ``check-eco``, ``check-eco-exception``,
``check-frozen-grid``, ``equiv-eco``, ``check-clock-tree-eco``,
``bench-lanes8``, ``check-views`` of the three revisions, ``check-eco-metal``,
``equiv-metal`` and ``metal-bench``).

In ``make signoff-dpd8`` the flat timing's selftest failed: its slow net, the
tile's ``sum_valid`` with its resistance and capacitance a hundred times over,
left the part 2 tile 13.1 ps of setup, so the check passed the bad input and
make stopped. The selftest now spoils the net a thousandfold (commit 9ad2705);
with that change the remaining targets of ``make signoff-dpd8`` ran in the
same clone on the same sign-off outputs, and all passed::

    selftest-dpd8-flat-timing: PASS, the slow net failed setup at SS on a path from a tile
    dpd8-equiv-lane: PASS, 6_final.odb of dpd_lane_tile is equivalent to its RTL
    dpd8-equiv-top: PASS, 6_final.odb of almach_dpd8 is equivalent to 3_place.odb and 3_place.odb to the RTL
    dpd8-check-floorplan: PASS
    scan-shift: PASS, all 8 chains of the flat netlist shift their full length (2 s of simulation)
    flat-timing: PASS, no negative slack at SS func, SS shift, FF func, FF shift
    dpd8-ir-sum: PASS, 1.081% in all, at most 3%
    dpd8-bench: PASS, 12 runs, 4 goals met, 2 s
    dpd8-reset-x: PASS
    flow-slack: PASS, no negative slack

Not run
-------

``make signoff`` was not run again from the start on commit 9ad2705; its
change from 040f99b is the selftest's scale and the recorded figures. The
release bars (``--release``) were not applied; release 2.0 does that.
