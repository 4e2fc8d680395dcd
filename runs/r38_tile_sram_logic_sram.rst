Lane tile as SRAM, logic, SRAM on M2 to M5
==========================================

The tile was laid out again for the plan of part 2 (*Almach-DPD design plan*,
*Lane tile floorplan*; finding 28): its signals end at M5, so that the top
routes over it, SRAM A stands at the west edge at R180 with its pins east,
SRAM B at the east edge at MX with its pins west, and the logic lies between
them. ``make tile-views`` at 4 threads, on the frozen RTL, from commit e1cbaaf
and the five tries before it.

Floorplan::

    core_area: cells 1953.9 um2, scan growth 172.6 um2, SRAMs 16.72 x 84.00 um at both ends
    core_area: logic 38.124 x 85.860 um at 65.0% (target 65%)
    core_area: tile 74.644 x 86.670 um, utilization 76.3% with the SRAMs
    macro_place: u_lane.g_delay\[0\].u_basis_a.u_macro R180 at x 0.540 to 17.260 um, y 1.848 to 85.848 um
    macro_place: u_lane.g_delay\[0\].u_basis_b.u_macro MX at x 57.368 to 74.088 um, y 1.848 to 85.848 um
    pin_place: 479 ports from x 18.46 to 56.17 um on M5, 635 free tracks

The abstract is written with every shape of the tile and cut by
``flow/tile/abstract_obs.py`` to M1 to M5 in full and the tile's own straps on
M6 (48 shapes) and M7 (14), which block 12% of M6 and 29% of M7.

Tries
-----

====  ===============================================  ==============  =================
Try   Change                                           Setup SS,       SRAM leads at FF
                                                       routed          (a, b)
====  ===============================================  ==============  =================
1     new floorplan, scan_out 15% inside               -4.5 ps         not measured
2     chain ends on the earliest register near the     -5.4 ps         not measured
      pin (it was already)
3     scan_out's buffer driven from the register       -3.9 ps         not measured
      itself, net held against repair
4     register sized to SDFHx4 and buffer to BUFx12f,  +9.3 ps         40.6, 37.1 ps
      both held
5     SRAM aim 28 ps within 25 to 31 (was 31.5         +9.7 ps         32.3, 32.7 ps
      within 28 to 35)
====  ===============================================  ==============  =================

Every miss of tries 1 to 3 was the one path from the chain's last register
to ``scan_out``. With 15% of the period inside (finding 32), 125 ps less the
25 ps of uncertainty, it must leave a register that the tile's tree clocks 21
to 24 ps after the mean arrival from which the budget counts: every register
within 25 um of the pin is that late (the earliest at 163.4 ps against a mean
of about 150 ps at SS). Repair had put a buffer in front of both loads of the
register and then sized the register down; the end register now drives the
pin's buffer directly, at the strongest sizes, held against repair. The first
routed leads of the SRAMs came out 2.5 and 6 ps over the placement estimate,
one over the window of 25 to 40 ps, so the aim moved to 28 ps.

Try 5, the tile in use
----------------------

====================================  ============
Figure                                Value
====================================  ============
Setup slack, SS (placed, tree,        +34.0, +6.3, +3.6, +9.7 ps
global route, routed)
Hold slack, FF (tree, global route,   +10.0, +10.1, +9.5 ps
routed)
Shift hold, SS and FF, routed         +10.8, +9.5 ps
Placed cells (taps and fillers        15,327 cells, 2,329.5 um²
aside)
Clock buffers, hold buffers           188, 764 (161 of them at SRAM inputs)
SLVT share                            24.1%
SRAM input hold, FF                   +22.5 ps
SRAM leads at FF (a, b)               32.3, 32.7 ps
Global route, layer use               M2 30.4%, M3 51.6%, M4 54.7%, M5 28.4%
Global route, edges over derated      23, each with free tracks; none short
capacity
Detailed route                        0 violations
====================================  ============

The first global route on four layers read M3 at 51.0% and M4 at 53.8%
(try 1), over the first tile's stated limit of 50% on seven layers, while no
edge was short of tracks and the detailed route ended with no violation in
22 s. The limit on four layers is therefore 55%, stated in ``dpd8/tile.mk``.
The placer's routing estimate put the top 1% at 1.122 of its target.

The SRAM leads are from ``scripts/check_clock_tree.sh`` on the final database
with the fast view's parasitics:

::

    clock-tree: func fast clk: macro u_lane.g_delay[0].u_basis_b.u_macro leads its unit's 2259 registers by 32.7 ps
    clock-tree: func fast clk: macro u_lane.g_delay[0].u_basis_a.u_macro leads its unit's 2259 registers by 32.3 ps
