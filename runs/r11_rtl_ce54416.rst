Routed base on the RTL of commit ce54416
========================================

The RTL moved on by three commits after Routed base and hand-off. This run
took the RTL of commit ce54416 through the unchanged flow from an empty build,
with ``make route`` and then ``make final views pictures``, and serves as the
measure of the flow's cost in CI.

Figures
-------

=========================  ==========  ==========  ==========  ==========
Figure                     Placed      Tree        Global      Routed
=========================  ==========  ==========  ==========  ==========
Setup WNS, slow            −210.4 ps   −2.8 ps     −17.3 ps    +1.8 ps
Setup TNS, slow                                                0
Setup WNS, fast            +220.6 ps   +221.2 ps   +207.6 ps   +212.2 ps
Hold WNS, slow             +9.2 ps     +18.7 ps    +20.1 ps    +28.0 ps
Hold WNS, fast             −14.3 ps    +6.5 ps     +6.0 ps     +10.3 ps
Hold WNS, shift, fast                                          +10.3 ps
Hold at SRAM inputs, fast  +24.2 ps    +15.4 ps    +15.4 ps    +14.9 ps
Cells, no taps or fillers  108,789     111,947     113,087     113,327
Hold buffers               138         1,653       2,793       3,033
SLVT share of cells                                            12.7%
=========================  ==========  ==========  ==========  ==========

Placed hold uses ideal clocks. Global routing left 4 edges over the derated
capacity by 4 tracks, all with free tracks, and the router ended with no DRC
marker. The routed design has 255,528 instances, of them 137,698 fillers. The
scan shift, clock tree, floorplan and SLVT checks passed on it. At the slow
corner the registers' clock arrives from 323.8 to 354.4 ps, 30.6 ps apart, and
the SRAMs' 68.8 ps before the register mean; at the fast corner from 189.2 to
206.7 ps, and the SRAMs' 42.4 ps before it.

Worst paths
-----------

The placed WNS comes once more from the broadcast pipeline's last wire into
lane 3; repair after the tree mends it. From the tree on, the worst paths run
from the sequencer's state into the scalar unit's shift registers, which
global routing left 17 ps short and the routed base meets by 1.8 ps:

.. code-block:: text

   -210.41 u_broadcast.level[1][1][107] -> g_lane[3].u_lane.delay_word[1][6]   placed
     +1.78 u_sequencer.state[2]         -> u_scalar.shift_a[3]                 routed

At 833.333 ps the routed base misses by 34.5 ps, with a TNS of −1,068 ps, and
1,244 instances lie on failing paths, 1.06% of those that are not fillers.
The same path leads. That is nearly the whole 36 ps that the ECO has to find,
on one path that repair could not shorten.

Cost
----

``make route`` from an empty build took 9 min 35 s at 8 threads, with 7.7 GB
at most, in the clock tree step. Other engineers' runs loaded the machine at
the same time, and the clock tree step took 201 s against 94 to 104 s in the
runs before. ``make final views pictures`` took 1 min 34 s more, with 2.4 GB
at most.

=====================  ==========
Step at 8 threads      Time
=====================  ==========
Synthesis              13 s
Floorplan              14 s
Placement              49 s
Clock tree             201 s
Global route           116 s
Detailed route         72 s
Final report           11 s
Merged GDS             13 s
Views                  52 s
=====================  ==========

Not checked
-----------

No sign-off check ran on this layout. The SRAM timing rests on typical-only
views.
