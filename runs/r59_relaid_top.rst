Record sign-off of the relaid top and the metal revision
========================================================

Run r59 repairs the flat hold miss of release 2.2's eight-lane top at its
cause, lays the top out again on release 2.1's tile, and writes the
sign-off's figures of the new top and of run r55's metal revision to
runs/signoff.csv, each in a run of its own with ``--record``, in the working
build of runs r55 to r58. Nothing else but the project's own checks and the
top's layout ran beside the sign-off runs.

The miss and its cause
----------------------

The flat timing of both levels (``make dpd8-flat-timing``, run r56) read
hold -3.2 ps at FF in shift mode from ``rst_n`` to the core reset
synchronizer's first stage, where the top's own sign-off read +9.4 ps. The
two differ by the mean that the port's minimum delay counts from: the flat
session takes it over the top's and the tiles' registers, and the tiles'
registers lie 12 to 17 ps before the top's at FF. The path itself was three
hold buffers from the pin to the first stage, whose functional bound at SS
had +18.2 ps left, so more hold delay would have broken that bound.

The first stage is meant to take its clock about 35 ps before the registers'
mean at FF, so that the hold repair needs less delay than the bound leaves;
the bound counts from the mean, not from the first stage's own clock. The
post-CTS script offered only branches that feed other tree cells, and the
nearest of those brought it 16.6 ps ahead after the tree and 18.7 ps once
routed. A probe on run r55's globally routed top reconnected the first
stage's clock buffer to every clock net within 150 um and timed it on the
placement's wire estimate: a leaf 21.5 um away (``clknet_leaf_24_clk``)
brought it 38.0 ps ahead.

Change (commit ea6c09e):

- ``flow/top8/reset_clock.tcl`` offers the leaves of the free tree as well,
  at their driver, leaving out SRAM feeds and held nets.
- ``RESET_HOLD_MARGIN_PS`` rises from 10 to 25 ps in the top's flow, so that
  the flow's own constraints, which count from the top's registers alone,
  leave room for the tiles' earlier mean.

Layout
------

``make top8-cts`` and then ``make top8-final handoff-top`` from the
floorplan, since the flow's settings file is an input of every stage; the
floorplan and placement came out as before. After the tree the first stage
hangs on ``clknet_leaf_24_clk``, 37.6 ps ahead of the registers' mean at the
fast corner.

=================================  ==================  ==================
Figure (the router's extraction)   Run r55             Run r59
=================================  ==================  ==================
Setup, slow                        +33.3 ps            +31.0 ps
Hold, fast                         +10.9 ps            +10.7 ps
Cells                              46,334              46,475
Router's DRC markers               0                   0
=================================  ==================  ==================

The LEF of the top is byte for byte run r55's; its three timing models
changed and are committed (``views/dpd8/top``). The layout picture of the
top was drawn again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd_metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd8: 30 passed; not applicable: frozen, antenna, faults, record

The metal revision ran from 11:23 to 12:07 (started at commit f1e19c1), the
top from 12:07 to 12:32 (the layout of commit ea6c09e). The top's power, IR
and levels checks read the tile's report of its release run (run r58).

=================================  ====================  ====================
Figure                             Metal revision        Top, almach_dpd8
=================================  ====================  ====================
Setup slack, SS                    +14.3 ps              +19.2 ps
Hold slack, FF                     +7.3 ps               +10.5 ps
Clock skew (sign-off)              34.9 ps               87.6 ps
Port skew, func, SS                18.0 ps               14.5 ps
Workload power, TT                 112.5 mW              151.3 mW
Static IR drop, worst rail         0.68%                 1.04%
Synthesized cells                  97,910                33,809
Placed cells                       111,878               46,475
Cell area                          17,380.5 um²          6,782.8 um²
Mutants, all and control           26/30, 17/20          26/30, 20/20
DRC                                0                     0
=================================  ====================  ====================

The metal revision's figures are the ECO revision's but where the metal
change shows: 97,910 synthesized cells (the patched RTL), one cell removed
against the ECO revision's layout and none moved or resized (frozen check).
Its four survivors over all modules and three in control logic are the
base's (run r56).

The top's worst setup path is still ``rst_n`` into the first stage, +19.2 ps
at SS (+18.2 ps in run r56), since fewer hold buffers now stand on it; its
shift hold at FF reads +30.0 ps (+9.4 ps). The sign-off's clock skew rose
from 73.8 to 87.6 ps because it counts the first stage, now 69.2 ps ahead
of the mean at SS; the port skew in functional mode, which does not count
the reset's asynchronous path, is 14.5 ps against its bound of 41.7 ps.

Own checks
----------

The flat timing of both levels, on this run's top and run r58's tile, at
their sign-off parasitics::

    flat-timing: SS func: setup 28.4 ps (boundary 51.5), hold 27.2 ps (boundary 79.2), tile registers -4.8 ps late and -5.8 ps early against the top's
    flat-timing: SS shift: setup 4672.5 ps (boundary 4672.5), hold 27.2 ps (boundary 79.2), tile registers -15.4 ps late and -15.2 ps early against the top's
    flat-timing: FF func: setup 186.0 ps (boundary 229.0), hold 10.4 ps (boundary 33.5), tile registers -9.9 ps late and -9.1 ps early against the top's
    flat-timing: FF shift: setup 5188.7 ps (boundary 5188.7), hold 10.4 ps (boundary 33.5), tile registers -17.0 ps late and -15.5 ps early against the top's
    flat-timing: PASS, no negative slack at SS func, SS shift, FF func, FF shift

The worst flat hold at FF is now inside tile 0 (a scan path from
``row_re[19]`` into ``row_re[22]``), as in release 2.1; the pending row
``dpd8-flat-timing`` is taken out of signoff/pending.

Register skew of the top by ``make dpd8-register-skew`` on the hand-off
parasitics, over all registers and tile clock pins but the nine clocked
early on purpose: 36.4 ps at SS (30.0 ps from the 1st to the 99th
percentile) and 33.6 ps at FF (20.3 ps); SRAM leads at FF 31.6 to 38.1 ps.

The derivative's other own checks of ``make signoff`` ran on the same
outputs, beside the metal revision's release run, and all passed:
``selftest-dpd8-flat-timing``, ``dpd8-equiv-lane``, ``dpd8-equiv-top``,
``dpd8-check-floorplan``, the shift simulation of the 8 chains on the flat
netlist, ``dpd8-ir-sum`` (1.232% of 3%), ``dpd8-bench`` (12 runs, 4 goals
met), ``dpd8-reset-x``, ``dpd8-flow-slack``, ``check-handoff-dpd8`` of both
levels and ``selftest-handoff-dpd8`` (it fails on every spoiled view).

The integration figures (``make dpd8-integration-figures``) and the power
breakdowns (``make power-breakdown-dpd8``; the tile's from its run r58
folder, ``make power-breakdown RUN=r58 REVISION=dpd8_tile``) were written
again from these runs, and *Almach-DPD integration notes* and *Almach-DPD
design plan* carry them (commit 4b7cfa8).
