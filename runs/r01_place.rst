First placement of the full RTL
===============================

This run took the RTL of commit 1f7298b through synthesis, floorplan and
placement at 8 threads. It is the first layout of the whole design, and it
fixes the outline, the SRAM rows and the scan chains that later stages
start from.

Figures
-------

=====================================  ===============  ===============
Figure                                 Plan             This run
=====================================  ===============  ===============
Synthesized cells                      about 85,000     158,426
Registers                              about 16,000     24,727
Placed instances, taps and SRAMs       about 85,000     179,562
Core                                   370 x 185 um     408.24 x 204.12 um
Utilization, cells, taps and SRAMs     62%              63.2%
Scan chains                            8 of about 2,000 8 of 3,090 to 3,091
SLVT share of cells                    under 20%        8.0%
Setup WNS, slow corner                 20 ps margin     -78.4 ps
Setup TNS, slow corner                                  -10,609 ps
Hold WNS, fast corner, ideal clocks                     -13.9 ps
Instances on paths failing 833.333 ps  under 4,250      6,893 (3.84%)
Global placement overflow                               0.0996
=====================================  ===============  ===============

Times at 8 threads were 16 s for synthesis, 12 s for the floorplan and
43 s for placement.

Worst paths
-----------

The slow corner's worst setup paths at placement, with ideal clocks:

.. code-block:: text

   -78.44 g_lane[4].u_lane.a_im1[6]   -> g_lane[4].u_lane.qi_lo2[26]
   -73.09 g_lane[4].u_lane.a_re1[5]   -> g_lane[4].u_lane.ii_lo2[25]
   -71.48 u_scalar.op_q[0]            -> u_scalar.u_float.product[31]
   -70.86 u_scalar.op_q[0]            -> u_scalar.u_float.product[26]

They are the first stage of the lane's complex multiplier and the product
stage of the scalar unit's floating-point multiplier. Both are register to
register inside one unit, so they are logic depth, not wire.

Diagnosis
---------

The netlist is almost twice the planned size. 17,378 inverters sit on flop
outputs, because the DFFHQN flop drives only its inverted output and
synthesis keeps every register's polarity, and 11,660 AO32 cells feed flop
data pins, most of them as the hold path of registers with an enable.
The core was therefore sized from
the synthesized area to 408.24 by 204.12 um, which still holds 62% and keeps
the 2:1 aspect, and the east margin of the basis row grew to 65.5 um.

Sign-off fits this machine up to about 110,000 synthesized cells in one level,
so 158,426 cells will not fit a full sign-off run as they stand.

The instances on paths that fail at 833.333 ps already make 3.84% of the
design, against the ECO's budget of 5% of instances, before the clock tree
and routing.

Outcome
-------

The floorplan and scan check passed every rule on this layout, and the early
sign-off passed its constraint, exception and tap checks. The placement is
kept as it is, and the netlist size and the two multiplier stages go back to
the RTL.

Not checked
-----------

Clock tree, routing, hold with a real tree, IR drop and DRC were not run.
Timing rests on placement estimates and the SRAMs' typical-only views, so its
figures are estimates.
