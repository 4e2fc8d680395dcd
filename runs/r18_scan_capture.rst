Base rebuilt with scan_en free in shift mode
============================================

Shift mode held ``scan_en`` at 1, so the timer left the scan-enable pins of
every scan flop and clock gate untimed in that mode, and functional mode holds
the pin at 0. Commit 3a2e8c2 leaves ``scan_en`` free in shift mode with the
port budget of 40% of the 10 ns period. This run measured the change on the
routed base of run r16, *Whole sign-off of both revisions*, then rebuilt the
base from the clock tree on (``make final eco`` at commit edb9b7e, 8 threads)
so that the repairs after the tree, on the global routes and on the routed
wires time the new mode, and redid the ECO round.

The floorplan and placement stages were not rerun, because their inputs did
not change. The outline is the one that the floorplan step computed from the
frozen netlist:

.. code-block:: text

   core_area: cells 14666.8 um2, scan growth 1429.1 um2, macros 27387.4 um2
   core_area: basis row 342.72 um wide
   core_area: core 374.760 x 187.380 um, utilization 61.9% (target 62%)
   core_area: CORE_AREA 2.160 2.160 376.920 189.540
   core_area: DIE_AREA 0.000 0.000 379.080 191.700

The 61.9% counts the synthesized cells, the area that the scan flops add and
the SRAMs, over the core. The die is 72,669.6 um², against the limit of
72,670 um².

Before the rebuild
------------------

The routed base of r16 was timed at the fast corner with extracted wires,
once with the old and once with the new shift constraints (a scratch session
that listed every hold endpoint with its worst path):

=================================  =================  =================
Shift mode, FF                     scan_en held at 1  scan_en free
=================================  =================  =================
Endpoints with a hold check        42,984             63,508
Worst hold slack                   +7.3 ps            +7.3 ps
Worst hold slack, new endpoints                       +21.4 ps
Hold violations                    0                  0
=================================  =================  =================

All 20,524 new endpoints are scan-enable pins driven from ``scan_en``: 19,583
scan flops and the 941 test enables of the clock gates. The functional inputs
of the scan flops were already timed with ``scan_en`` held, because the scan
flop's timing arcs carry no condition on its enable, so the capture paths,
those between the core and the APB registers included, had been timed in
shift mode before. The new endpoints met hold by 21 ps or more, because the
flow's functional mode already left ``scan_en`` free at 869.565 ps, and its
hold check at a port budget of 0 is the same in both modes.

After the rebuild
-----------------

=================================  ============  ============
Flow report                        r16 layout    This run
=================================  ============  ============
Setup slack, SS, routed            +12.6 ps      +11.6 ps
Hold slack, FF, func and shift     +7.3 ps       +6.8 ps
Hold slack, shift, SS              +21.1 ps      +20.0 ps
Hold buffers after the tree        1,673         1,673
Hold buffers, routed               2,797         2,756
Placed cells, taps and fill aside  111,267       111,177
Cell area                          17,355.4 um²  17,323.2 um²
SLVT share of cells                17.0%         13.5%
Router DRC markers                 0             0
=================================  ============  ============

The repair after the tree took a different course with the new endpoints in
view. It used fewer SLVT cells and added 41 fewer hold buffers on the routed
wires. None of the new endpoints needed a buffer.

The ECO round, redone on this base, touched 586 instances (0.51% of
115,971): 152 threshold swaps, 139 size changes, 291 hold buffers and 4
moved cells, with cell area +0.15%. It sized the same leaf buffer of the
sequencer state. Its routed setup slack at 833.333 ps is +9.5 ps at SS and its
hold slack +9.2 ps at FF (flow reports). The new list is
eco/round1_touched.tsv.

Not checked here: the sign-off's own timing, which run r19 gives.
