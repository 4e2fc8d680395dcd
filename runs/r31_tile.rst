Lane tile, first full pass
==========================

The lane tile ``almach_dpd8_lane`` (module ``dpd_lane_tile``) was taken from
RTL to a routed GDS, views at three corners and a whole sign-off run, on
commit 72fbc2f with 4 threads (``make tile-final tile-views``).

Synthesis
---------

::

    cells 13071
    registers 2368
    area 4705.792
    worst slack -37.9366

The tile has 13,071 cells against the planned 14,000 and the ceiling of
28,000. The area counts both SRAMs (2 x 1,404.5 um2), so the cells take
1,896.8 um2. The synthesis estimate of -37.9 ps (ideal clocks, fan-out wires,
on the lane's multiplier from ``a_im1`` to ``qq_lo2``) was met by +43.0 ps at
the first placement, so no path went back to the RTL.

Floorplan and placement
-----------------------

The tile is 81.644 by 86.670 um. The SRAM pair stands on the east half, facing
south, with its edge 1.85 um from the spine edge. The logic half is 38.1 um
wide. All 479 pins are on M5 on the logic half of the spine edge, from
``basis_in`` at the west end to ``basis_out`` at the east end.

The first floorplan put the pins on M3 and M5. The top's placement of the
south row at R180 then stopped with MPL-0005: mirrored in x, an M3 pin needs
the tile's mirrored edge at 0.018 um modulo 0.036 um, and an M5 pin at 0.024 um
modulo 0.048 um, which no position meets. One vertical layer serves both rows,
so every pin is on M5, on the free tracks between the M5 straps (635 of them
for 479 pins).

The SRAM clocks were aimed three times:

====  ========================  =====================================  =====================
Run   SRAM control pins         SRAM clock tap                         Lead at FF (a, b)
====  ========================  =====================================  =====================
1     north end                 on ``clk``, 90 and 98 um away          11.2, 7.9 ps
2     south end                 at the root buffer, 67 and 75 um away  16.4, 13.3 ps
3     south end                 beside the clock pin, 38 and 46 um     29.9, 28.3 ps
====  ========================  =====================================  =====================

The tile's copy of the clock-tree script offers the SRAM tap beside the clock
pin instead of at the root buffer, which the base needs and the tile's shallow
tree does not. The routed leads are 34.3 and 36.7 ps, inside the plan's window
of 25 to 40 ps.

Placed timing at SS with scan flops, clock gates, 5% OCV and 25 ps of
uncertainty was +43.0 ps at 833.333 ps. The placer's routing estimate put the
top 1% of the tile at 0.967 of its target. The congestion limit of the tile is
no global-route edge short of tracks and no layer above 50% of its tracks.
Global routing left no edge short of tracks, 10 edges over the derated
capacity with free tracks, and M3 at 35.3% and M4 at 33.9%, the busiest
layers, whose capacity lies in the logic half because the SRAMs block M1 to
M4.

Power grid
----------

The base's strap pitches gave 3.4% of drop at TT with default switching
activity in the flow's own analysis, against the tile's share of 1%. M5 straps
every 2.7 um and M7 straps every 5.4 um (15 supply pin pairs) brought it to
1.65% there. The sign-off, with the bench's workload, reads 0.19%.

First routing
-------------

The first routing was clean, but the final report stopped on an unconnected
SRAM supply (PSM-0069), because the SRAM grid still named the first
orientations. It names all four now.

==================  ==========  =========  ==========  =========  =======
Stage               SS setup    SS hold    FF setup    FF hold    Cells
==================  ==========  =========  ==========  =========  =======
Placement (ideal)   +43.0       +11.0      +163.5      -11.2      14,296
Clock tree          +31.1       +21.8      +156.9      +10.0      15,178
Global route        +24.1       +26.4      +157.4      +10.0      15,257
Routed              +32.2       +29.1      +161.9      +10.6      15,439
==================  ==========  =========  ==========  =========  =======

Slacks are in ps at 833.333 ps. Detailed routing took 12 s and left 0 DRC
markers, and the flow from floorplan to views took 1.6 minutes.

Sign-off
--------

The first whole run read a final DEF that the views target had not rewritten,
with the pins of the first floorplan, so the GDS and the DEF disagreed (drc
``gds/wires``, lvs). The views target now depends on the final DEF. The run
also failed structure on one unread input, ``cmd[105]``, which is bit 2 of the
command's slot field. A lane reads that bit only when it holds two delays, at
four lanes, so it is listed under ``[[allow]]``. The second run::

    signoff run signoff/almach_dpd8_lane.toml

    SIGNOFF FAIL almach_dpd8_lane (not signed off): 27 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults

failed only the record, which had no row for the tile yet. The third run, with
``--record``, wrote that row::

    SIGNOFF PASS almach_dpd8_lane: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Its figures, equal to the second run's:

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, SS                        +37.7 ps
Hold slack, FF                         +10.1 ps
Clock skew                             11.6 ps
Clock latency, SS                      165.8 ps
Power (workload, TT)                   15.1 mW
Static IR drop                         0.19%
Cell area                              2,332.4 um2
Mutants, all and control               86.7%, 75.0%
Coverage, lines and branches           100%, 100%
=====================================  ===========

The tile is tested where it stands, by the top's bench at 8 lanes, through
all eight copies. The rtl check rests 262 of 7,617 compare points on random
cycles (the accumulators), as the base's does. The SRAM views are typical
only, so the SRAM paths, power and drop are estimates.
