Setup repair at placement
=========================

The first placement (First placement of the full RTL) left -10,609 ps of
setup TNS at the slow corner, and 6,893 instances on paths that fail at
833.333 ps. Placement removes the synthesis buffer trees before global
placement and rebuilds them for slew alone, which leaves chains of buffers on
wide nets, and the flow repaired nothing for setup before the clock tree.

The fix runs ``repair_timing`` for setup after the placement's design repair,
with the flow's margin of 20 ps, before detailed placement legalizes the
result. The RTL is that of commit 1f7298b in both runs.

========================================  ===========  ============
Figure                                    Before       After
========================================  ===========  ============
Setup WNS, slow corner                    -78.4 ps     -89.8 ps
Setup TNS, slow corner                    -10,609 ps   -160 ps
Instances failing 833.333 ps              6,893        2,333
SLVT share                                8.0%         10.2%
Instances                                 179,562      179,490
Placement time at 8 threads               43 s         66 s
========================================  ===========  ============

Two paths still fail, both from the broadcast pipeline into a lane:

.. code-block:: text

   -89.78 u_broadcast.level[2][3][109] -> g_lane[6].u_lane.delay_word[0][81]
   -70.25 u_broadcast.level[2][2][104] -> g_lane[4].u_lane.a_re1[11]

The broadcast register's value is decoded before it leaves for the lanes, so
the last wire to the lane is driven by small inverters with slews up to
280 ps. Decoding in the lane, behind the last broadcast register, would
leave that wire to a register alone. That is an RTL change and goes to the
RTL's owners. The repair after the clock tree gets another try at both paths.

Not checked: clock tree, routing and hold with a real tree.
