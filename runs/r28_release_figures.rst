Release 1.2 figures
===================

This run signed off the three configurations of release 1.2 in the working
build of commit 0a5b7d0 (``make final eco metal views views-eco views-metal``
at 8 threads), each with ``signoff run --record``, in the order metal, base,
ECO, which wrote their figures to runs/signoff.csv. The layouts are those of
runs r26, *Clock skew on the base with spares*, and r27, *Metal round on the
1.2 GHz revision*. Run r29 repeats the sign-off from a clean clone with the
release bars, and its record check holds its figures to these.

The first run of the ECO revision was killed by the machine's out-of-memory
killer during its timing checks, while a CI run and a flow in a clone shared
the machine. It was run again, alone with the flow, and passed; its figures are
those below.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd_metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not judged in a run that writes the record, and ``frozen``
applies to the ECO and metal revisions only. The metal revision's frozen table
held its base layers, placement, ports, pins, pin order, outline, clock tree
and the grid's layers V7 to M9 with no change. Its figures count 34 nets routed
again and one cell removed, although the placement and the base layers show
none. The netlists of both databases hold the same 178 tie cells, and the low
tie ``u_lo0``, whose only pin the change disconnects, is the one cell left
without a connection, so the figure most likely counts it. This was not
confirmed with the command.

Figures
-------

==================================  ==================  ==================  ==================
Figure                              Base, 869.565 ps    ECO, 833.333 ps     Metal, 833.333 ps
==================================  ==================  ==================  ==================
Setup slack, func, SS               +21.6 ps            +13.3 ps            +11.4 ps
Setup slack, func, TT and FF        +171.7, +246.0 ps   +149.9, +223.6 ps   +150.0, +224.2 ps
Hold slack, func and shift, FF      +7.8 ps             +9.1 ps             +9.1 ps
Hold slack, func and shift, SS      +16.6 ps            +25.7 ps            +25.7 ps
Setup slack, shift, SS              +5.35 ns            +5.35 ns            +5.35 ns
Clock skew and latency, SS          29.8 ps, 316.3 ps   30.0 ps, 316.4 ps   30.0 ps, 316.4 ps
Clock-pin slew, TT                  28.2 ps             44.7 ps             44.7 ps
Port skew, func, SS                 16.3 ps             16.4 ps             16.4 ps
Power, workload                     110.7 mW            112.4 mW            112.4 mW
Of it in the SRAMs                  77.1 mW             77.2 mW             77.2 mW
Static IR drop, VDD and VSS         0.61% and 0.58%     0.64% and 0.61%     0.64% and 0.61%
Coverage, lines and branches        99.8% and 99.2%     99.8% and 99.2%     99.8% and 99.2%
Mutants, all and control            27 of 30, 17 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20
Synthesized cells                   97,615              97,615              97,975
Cell area                           17,386 um²          17,407 um²          17,407 um²
Placed cells                        112,068             112,309             112,309
Utilization, cells with taps        63.9%               64.0%               64.0%
DRC and router markers              0 and 0             0 and 0             0 and 0
==================================  ==================  ==================  ==================

The metal revision's synthesized netlist is that of the patched RTL, its
reference for equivalence. Against release 1.1 (run r24), the base's setup
slack at SS is 1.0 ps smaller and its hold slack at FF 0.9 ps smaller, while
the clock skew fell from 37.9 to 29.8 ps and the power stayed at 110.7 mW.

Clock tree
----------

``make check-clock-tree`` on the routed base gave registers from 320.8 to
353.7 ps at SS and from 181.3 to 205.7 ps at FF, and register clock pin slews
of 33.3 ps on average and 40.6 ps at worst at SS. The SRAM clock pins lead
their units' registers by 28.9 to 49.8 ps at FF. Four SRAMs lie above the
plan's window of 25 to 40 ps: the basis stores
``g_lane[1].u_lane.g_delay[1].u_basis_a`` (43.3 ps),
``g_lane[2].u_lane.g_delay[1].u_basis_b`` (46.0 ps) and
``g_lane[0].u_lane.g_delay[0].u_basis_a`` (49.8 ps), and the capture store
``u_capture.u_store_a`` (47.6 ps). The SRAM aim sets its taps before the
tree is evened, and the evening then clocks the registers later, by 16 ps on
average at SS at the tree stage (run r26), so the leads grew. Hold at the SRAM
inputs is met in every configuration, and no locked limit judges the window.
The SRAM gates' clock pins see up to 42.4 ps of slew at SS, against 22.3 ps in
release 1.1.

Integration figures
-------------------

``make integration-figures`` ran on the three routed databases and their views
in the same build. Its figures (clock insertion delays and port register
arrivals at three corners, pins, supplies and scan chains) are those of
*Almach-DPD integration notes*.

Power
-----

``make power-breakdown`` wrote runs/power/r28_base.csv, r28_eco.csv and
r28_metal.csv from these runs, and ``make power-table`` the tables of the
plan's *Power* section. The spare flops and gates add no switching power, since
their inputs are tied.

Not checked
-----------

The release bars were not applied in this run; run r29 applies them. The
metal revision's power and timing views of the SRAMs are typical only, as in
every revision.
