Lane regions under the basis SRAMs
==================================

After Setup repair at placement, each lane's registers still lay far from the
lane's SRAMs. Lane 4's SRAM pair stands at x 174 to 216 um, but the median of
its registers lay at x 382 um, in the free margin east of the basis row, and
lane 0's at x 78 um against SRAMs at x 2 to 43 um. The plan puts each lane's
logic directly south of its SRAMs. These two runs tried to hold it there.

Both runs kept the lanes as modules in synthesis, so that their cells carry
the lane's path (15,000 cells a lane), and gave each lane an inclusive region
one pair pitch wide under its own SRAM pair. Run r04 bounded the regions by
the two macro rows (43 by 76 um), run r05 let them reach the south edge of
the core, over the 256x64 SRAMs.

=============================  ===============  ===============  ===============
Figure (slow corner, placed)   No regions       r04 band         r05 to the edge
=============================  ===============  ===============  ===============
Setup WNS                      -89.8 ps         -272.5 ps        -2,419.8 ps
Setup TNS                      -160 ps          -117,338 ps      -8,314,936 ps
Instances failing 833.333 ps   2,333 (1.30%)    11,051 (6.29%)   31,667 (17.5%)
Placement time                 49 s             76 s             135 s
=============================  ===============  ===============  ===============

In r04 the worst paths run from the broadcast pipeline's last level into the
lane's alignment registers, such as

.. code-block:: text

   -272.51 u_broadcast.level[2][1][109] -> g_lane[3].u_lane.align_a_re4[2]

where one broadcast bit fans out to about a hundred registers across the lane.
Inside a column 43 um wide the lane and the broadcast stages crowd each other,
and repair cannot shorten the fan-out tree. In r05 the regions overlapped the
south SRAMs, and the lane's own multiplier paths broke by over 2 ns.

Regions made timing worse in both forms, so the flow leaves the lanes free, as
in Setup repair at placement, and synthesis flattens the lanes again. The
lanes' distance from their SRAMs stays a risk for routing, since every SRAM's
128 data and address pins then reach logic up to 200 um away. The first
global route will show whether it overflows there.

Not checked: clock tree and routing for any of the three placements.
