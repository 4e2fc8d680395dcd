Placement at four lanes
=======================

The RTL of commit c0966b9 builds four lanes, each with two delays, to come
nearer the planned instance count. The flow needed no change: the SRAM
placement orders the basis pairs by global delay, so the 16 basis SRAMs keep
their west to east order at either lane count. This run is the flow's
current base.

=====================================  ==================  ==================
Figure                                 Eight lanes         Four lanes
=====================================  ==================  ==================
Synthesized cells                      158,426             114,477
Registers                              24,727              19,561
Placed instances, taps and SRAMs       179,490             130,442
Core                                   408.24 x 204.12 um  382.32 x 191.16 um
Utilization, cells, taps and SRAMs     63.3%               63.0%
Scan chains                            3,090 to 3,091      2,445 to 2,446
SLVT share of cells                    10.2%               13.1%
Setup WNS, slow corner                 -89.8 ps            -90.5 ps
Setup TNS, slow corner                 -160 ps             -208 ps
Hold WNS, fast corner, ideal clocks    -13.9 ps            -14.3 ps
Instances failing 833.333 ps           2,333 (1.30%)       4,473 (3.43%)
Global placement overflow                                  0.0993
=====================================  ==================  ==================

At 8 threads synthesis took 10 s, the floorplan 10 s and placement 50 s, with
2.2 GB at most. The floorplan and scan check passed every rule.

Three paths fail at the slow corner, all from the broadcast pipeline into
lane 3:

.. code-block:: text

   -90.52 u_broadcast.level[1][1][104] -> g_lane[3].u_lane.a_im1[15]
   -90.50 u_broadcast.level[1][1][104] -> g_lane[3].u_lane.a_im1[16]
   -25.26 u_broadcast.level[1][1][104] -> g_lane[3].u_lane.a_im1[14]

They have the cause that Setup repair at placement found at eight lanes: the
broadcast value is decoded before its last wire into the lane.

The lanes' share of instances on paths failing 833.333 ps grew from 1.30% to
3.43%, since each lane now runs two delays' columns through the same
multiplier stages. It stays under the ECO's budget of 5%, with less room.

Not checked: clock tree, routing, hold with a real tree, IR drop and DRC.
