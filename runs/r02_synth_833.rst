Synthesis for the ECO period
============================

The timing ECO must later find about 36 ps in place, so this run asked
whether synthesis should build the logic for 833.333 ps from the start. It
set ``SYNTH_CORE_PERIOD=833.333`` on the RTL of commit 1f7298b and otherwise
ran as the first placement (First placement of the full RTL).

Synthesis met its estimate at 833 ps with 22 ps to spare, for 163,746 cells
against 158,426. After placement the slow corner was far worse than before:

.. code-block:: text

   -397.56 g_lane[4].u_lane.a_re1[9] -> g_lane[4].u_lane.iq_hi2[26]

The path starts with five buffers in a row (load_slew27760 to load_slew27764,
440 ps) on the register's output. The faster netlist gives the multiplier's
input registers wider fan-out, placement removes the synthesis buffer trees,
and the slew repair rebuilds them as chains.

With setup repair after placement, as the flow does from Setup repair at
placement on, the two netlists compare as follows.

================================  ====================  =====================
Figure (slow corner, placed)      Built for 869.565 ps  Built for 833.333 ps
================================  ====================  =====================
Setup WNS                         -89.8 ps              -272.8 ps
Setup TNS                         -160 ps               -1,018 ps
Instances failing 833.333 ps      2,333 (1.30%)         1,888 (1.05%)
SLVT share                        10.2%                 10.1%
Instances                         179,490               180,082
================================  ====================  =====================

The ECO figure gains 445 instances, which the ECO's budget of about 9,000
instances at this size does not need, while the base loses 183 ps of worst
slack. Synthesis therefore stays at the sign-off period, and the variable
stays available for later comparisons.

Not checked: clock tree, routing and hold with a real tree.
