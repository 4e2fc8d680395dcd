Routed base and hand-off
========================

This run took the RTL of commit 0f41ad3 from synthesis to the merged GDS, the
final DEF and the hand-off views at 8 threads, with the clock tree of Clock
tree with early SRAM clocks and the global route of Global route and the lanes
away from their SRAMs. It is the base that the timing ECO starts from.

Three faults turned up in partial sign-offs of the first routed layouts, and
all are mended here:

- Hold in shift mode failed on 66 scan inputs at the fast corner, by up to
  18 ps, where the chains cross between ``clk``'s registers and the APB
  domain. The APB domain takes ``clk`` through the test clock mux in shift
  mode alone, and the flow timed the functional mode alone. Every repair after
  the tree now times both modes, each at both corners.
- 49 nets had no parasitics at sign-off. The scan port buffers were named
  ``scan_in[3].scan_buffer``, and the bracket came back from the DEF as a bus
  index. They are now named ``scan_in_3_buffer``.
- 23 nets had partial parasitics. The net from each SRAM clock tap bore its
  tap's own name, ``sram_clock_tap_0``, and the parasitics file's inner nodes
  of that net were read as pins of the tap. The nets are now named
  ``sram_clock_feed_0`` and so on, and no net of the final DEF shares a name
  with an instance.

Detailed routing then left APB write data 2.8 ps short of hold at the fast
corner, because the constraints that the flow wrote at the tree still named
the reference register of the tree before its repair. The routed design reads
the constraints again and repairs hold on the extracted wires to 5 ps.

Figures
-------

Timing is read at each stage in a session of its own for each corner, with
the constraints read afresh; the routed stage is extracted with the kit's
rules.

=========================  ==========  ==========  ==========  ==========
Figure                     Placed      Tree        Global      Routed
=========================  ==========  ==========  ==========  ==========
Setup WNS, slow            +12.8 ps    +27.0 ps    +19.7 ps    +25.9 ps
Setup TNS, slow            0           0           0           0
Setup WNS, fast            +244.2 ps   +220.3 ps   +225.0 ps   +237.6 ps
Hold WNS, slow             +10.8 ps    +20.6 ps    +25.2 ps    +22.3 ps
Hold WNS, fast             −14.7 ps    +7.3 ps     +8.6 ps     +9.2 ps
Hold WNS, shift, fast                                          +9.2 ps
Hold at SRAM inputs, fast  +23.1 ps    +14.5 ps    +18.0 ps    +11.1 ps
Cells, no taps or fillers  108,433     112,778     114,091     114,091
Hold buffers               86          1,986       3,295       3,295
Clock tree cells           0           1,925       1,925       1,925
SLVT share of cells        12.4%       15.6%       18.9%       18.9%
=========================  ==========  ==========  ==========  ==========

Placed hold uses ideal clocks. The routed design has 256,710 instances, of
them 138,097 fillers, 4,499 taps and 23 SRAMs, and 17,661 um² of cells.
Global routing left 9 edges over the derated capacity by 9 tracks, all with
free tracks; the wire length was 1,251,129 um. The router ended with no DRC
marker.

ECO readiness
-------------

At 833.333 ps the routed base misses by 10.3 ps at worst, with a TNS of
−198.2 ps. 473 instances lie on failing paths, 0.40% of the 118,613
instances that are not fillers, against the ECO's budget of 5%. The worst
paths run from the sequencer's state into the scalar unit's shift registers:

.. code-block:: text

   -10.34 u_sequencer.state[2] -> u_scalar.shift_a[4]
   -2.95  u_sequencer.state[0] -> u_scalar.u_float.exponent[11]

The broadcast path into lane 3 that set the placed WNS at four lanes (Placement
at four lanes) meets with room since the clock gates came in.

Stages and cost
---------------

==============================  =============  =============
Step at 8 threads               Time           Peak memory
==============================  =============  =============
Synthesis                       14 s           0.7 GB
Floorplan                       13 s           0.9 GB
Placement                       48 s           1.9 GB
Clock tree and its repair       104 s          7.3 GB
Global route and its repair     96 s           6.8 GB
Detailed route, hold repair     62 s           4.9 GB
Stage timing reports            about 2 min    not measured
Final report                    16 s           2.4 GB
Merged GDS                      18 s           1.0 GB
Views                           65 s           under 2.4 GB
==============================  =============  =============

``make route`` took 7 min 29 s from the floorplan on; with synthesis it takes
about 7 min 45 s from an empty build. ``make final views pictures`` takes
another 2 min.

Hand-off
--------

``make views`` writes the GDS, the abstract LEF, a timing model and a SPEF for
each corner, the netlist, and the constraints of each mode into
``build/flow/views``. Each corner's model comes from a session of its own,
from constraints without input drivers. The kit's extraction rules hold one
process corner, so both SPEF files come from the same rules. The fast model's
clock-to-output for ``res_valid`` is 276 ps against 449 ps in the slow one.

The merged GDS has its pins on datatype 251 over drawn metal; 11 of the 110
pins on M5 reach 0.002 um² past the end of their wire. They were not copied to
the drawn layer.

Partial sign-off runs judged these layouts as follows.

==========================  ======================================================
Sign-off check              Verdict
==========================  ======================================================
``slack``                   36 of 36 items pass on this layout: setup slack 34.1 ps,
                            hold slack 8.4 ps over both modes and three corners
``parasitics``              passes on this layout
``electrical``              13 of 13 items pass, on the layout before the tap nets
                            were renamed
``clocks``, ``corners``     pass, on the first routed layout, whose tree this one
                            keeps
==========================  ======================================================

Not checked
-----------

Sign-off's DRC, LVS, IR drop, power, antenna, placement and the function
and logic checks were not run here. The SRAM timing rests on typical-only
views.
