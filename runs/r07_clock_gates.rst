Clock gates from synthesis
==========================

The placement at four lanes (Placement at four lanes) held 130,442 instances
against the plan's 85,000, and sign-off fits about 110,000 cells on this
machine. About 17,000 of its cells were AO32 multiplexers that hold a
register's value while its enable is low. This run had synthesis put a kit
clock gate, ICGx1_ASAP7_75t_L, in front of each group of registers that share
an enable, in place of those multiplexers. The RTL is that of commit c0966b9
in every run below.

Synthesis ties the test enable of the gates that it infers low. The scan swap
now moves the test enable of every clock gate to ``scan_en``, so that the
gated registers shift, and the floorplan check fails any scan flop or clock
gate whose test enable does not come from ``scan_en``.

Least group size
----------------

Synthesis takes a least number of register bits that must share an enable
before they get a gate. Two sizes were placed.

=====================================  ==============  ==============  ==============
Figure                                 No gates        8 bits          16 bits
=====================================  ==============  ==============  ==============
Synthesized cells                      114,477         96,010          95,502
Clock gates, 32 of them in the RTL     32              1,822           928
AO32 hold multiplexers                 16,981          9,125           9,061
Core                                   382.32 x        374.76 x        373.68 x
                                       191.16 um       187.38 um       186.84 um
Placed instances, taps and SRAMs       130,442         109,117         108,804
Cell area                              18,518.0 um²    16,730.1 um²    16,555.8 um²
SLVT share of cells                    13.1%           10.9%           11.1%
Setup WNS, slow corner                 -90.5 ps        -40.2 ps        +19.9 ps
Setup TNS, slow corner                 -208 ps         -40 ps          0 ps
Hold WNS, fast corner, ideal clocks    -14.3 ps        -11.6 ps        -14.3 ps
Setup WNS at 833.333 ps                -126.8 ps       -76.5 ps        -16.4 ps
Instances failing 833.333 ps           4,473 (3.43%)   3,556 (3.26%)   1,374 (1.26%)
=====================================  ==============  ==============  ==============

A group of 16 bits gives the fewest cells, half as many gates for the clock
tree to balance, and the best timing, so the flow keeps 16. With 8 bits the
worst path was again the broadcast pipeline's last wire into lane 2
(``u_broadcast.level[1][1][107]`` to ``g_lane[2].u_lane.delay_word[1][3]``);
with 16 bits that path meets, and the worst ones at 833.333 ps lie inside the
basis unit and the scalar unit:

.. code-block:: text

   -16.36 u_basis.m2_4[2]          -> u_basis.m6_low5[23]
   -12.87 u_scalar.factor_im2[1]   -> u_scalar.low_im3[22]
   -12.76 u_basis.m4_4[3]          -> u_basis.b5_re_low5[22]

The broadcast path moves with each placement, so its slack here is no proof
that the decode in front of the lanes no longer matters.

At 8 threads synthesis took 11 s, the floorplan 12 s and placement 36 s, with
1.7 GB at most. The floorplan and scan check passed every rule, and the scan
shift check shifted all eight chains of the placed netlist over their full
length.

Not checked
-----------

Timing here uses ideal clocks, so the clock gates' own enable paths are timed
without the earlier clock that the gates get from the tree. Hold with a real
tree, routing, IR drop and DRC were not run.
