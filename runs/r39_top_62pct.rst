Top of the derivative on the 2:1 die at 62%, routing over the tiles
=====================================================================

The top was laid out again on the outline that the specification fixes at RTL
freeze (*Almach-DPD design plan*, *Size and RTL freeze* and *Top level
floorplan*; findings 29 to 31), with the tile of run r38. Every try ran
``make top8-final`` (or as far as global route) at 4 threads; tries 1 to 10
stand on the routed tile's views, the floorplan try on the tile's early
abstract. Commit bb439e8 holds the flow of try 10, the top in use, which the
clean-clone ``make signoff`` of run r43 rebuilt byte for byte (DEF sha256
78f1c29b1dda...).

Floorplan
---------

::

    core_area: counted flat 49852.5 um2 over the core, 62.06%; die 405.270 x 204.660 um, 82942.6 um2, 1.980:1
    core_area: tiles 74.64 x 86.67 um, west column 22.00 um, centre column 52.37 um, east column 28.00 um, spine 27.00 um
    core_area: core 400.950 x 200.340 um, the top's own area 28571.2 um2 at 36.2%
    post_pdn: 24 grid blockages over the tiles taken away
    post_pdn: no strap of the top on M5 to M7 crosses a tile

The tile's new abstract obstructs M6 and M7 only at its straps, and the grid
generator then ran the top's M6 and M7 straps straight across the tiles (18 M6
and 14 M7 shapes over them, with 71 V6 and 59 V7 vias). Blockages on M5 to M7
over each tile, taken away after the grid is built, keep them off, while the
tile grid's V7 vias onto the tiles' M7 pins stay (916).

Before the first placement the cells of the first pass's top (run r34, 58,048
placed cells from 33,731 synthesized) were counted by origin with
``scripts/dpd8_cell_classes.tcl``:

====================================  ===============  ===============
Class                                 Run r34          This run, try 10
====================================  ===============  ===============
Synthesized cells                     33,332           32,813
Buffers of the global-route repair    14,232           15,275
for edges into or over blocks
Setup repair                          5,956            7,647
Hold repair                           2,150            2,530
Clock tree                            766              1,008
Clock gate copies                     138              175
Wire length repair                    361              214
Spares                                871              611
Port buffers                          242              163
Other                                 0                58
Placed cells, taps and fillers aside  58,048           60,494
Their area                            7,743.4 um²      7,936.9 um²
====================================  ===============  ===============

The largest class comes from the repair after global route, which buffers
13,500 to 13,700 nets into or over hardened blocks for sharper edges in every
try, with or without routes over the tiles, and no limit of the sign-off asks
for it; it is not the spine's detours. The setup repair grew with the tighter
tree and the hold repair with the 25 ps hold margin on port paths. The 7,937
um² fit the top's own area of 28,571 um² at 28%.

Tries
-----

=====  ======================================================  =========  ========  ==============
Try    Change                                                  Setup SS   Hold FF   Register skew
                                                               (routed)   (routed)  at SS
=====  ======================================================  =========  ========  ==============
fp     new floorplan on the early abstract, tree as in run     -71.3 ps   +3.5 ps   53 ps at
       r34 (skew bound 60 ps, clock wires on M4 to M7)         at GR      at GR     GR
A      skew bound 25 ps                                        (tree)               22.5 ps at
                                                                                    CTS (26.7)
1      routed tile's views; port registers within 10 ps of     -69.3 ps   +6.5 ps   72 ps at GR
       the mean; hold margin 25 ps on port paths               at GR      at CTS
c      clock wires on M5 to M7                                 -70.8 ps             46 ps at GR
                                                               at GR
2      state registers 30 ps early, resets out of the          -8.3 ps    +9.9 ps   56.5 ps
       margin, chains start on clk
3      clk and rst_n under the centre column                   -38.4 ps                latency 342
                                                               at GR                 ps from 437
4, 6   core reset synchronizer beside rst_n                    +6.3 ps    +8.7 ps   39.0 ps
5      the reset's test bypass beside rst_n too                -199.6 ps            (undone)
                                                               at CTS
7      SRAMs aimed again on the global routes at 34 ps         +2.0 ps    +10.3 ps
8      each SRAM corrected by its routing shift of try 7       +3.9 ps    +9.1 ps   48.7 ps
9      10 ps of setup in the repair on the routed wires        +10.7 ps   +9.0 ps
10     20 ps on the reset's wire bound in the flow alone       +22.4 ps   +8.2 ps   32.1 ps
=====  ======================================================  =========  ========  ==============

GR: global route; CTS: after the tree. The register skew is that of
``scripts/dpd8_register_skew.tcl`` over the top's registers and the tiles'
registers through their clock pins' insertion delay, on the late edge, with
the six registers clocked early on purpose (the reset synchronizer's first
stage and the five state registers) left out; skews at GR and CTS stand on
estimated wires.

What decided each step:

- fp: the tree builder spends skew on timing up to its bound (at 60 ps the
  first pass's top came out at 65 ps); at 25 ps the tree itself came out at
  22.5 ps (try A). The worst setup paths start at the sequencer's state
  registers (about 750 ps of logic into the scalar unit's shift amounts),
  which a loose tree had paid for by clocking their ends late.
- 1 and c: on M4 the clock nets' global routes put the registers 100 ps later
  than the tree's estimate on M5, and spread its groups to 53 ps; on M5 to M7
  they stay within 20 ps of it.
- 2: ``scan_in[4]`` and ``scan_in[5]`` entered their chains at APB registers,
  which the test clock multiplexer clocks in shift mode behind a tree of their
  own (finding 30); chains now start on a register of ``clk``. The reset
  wire's functional bound, the period less the mean latency and 40% of the
  period, leaves no room for 25 ps more hold delay, so the resets keep the
  repair's own margin. Routed, ``rst_n`` missed by 8.3 ps, since the tree's
  latency of 453 ps at SS left its wire 47 ps.
- 3: with ``clk`` and ``rst_n`` under the centre column the latency at CTS
  fell from 376 to 311 ps, but the placer left the synchronizer 300 um from
  its pin.
- 4: with both stages beside the pin every mode and corner met (try 6 repeats
  try 4 byte for byte, DEF sha256 a3571b8e2495...).
- 5: the test bypass at the pin moved the root of the core reset's tree to the
  die's edge and cost the reset paths 200 ps; undone.
- 7 and 8: the SRAM leads after routing were 25.9 to 52.1 ps in try 4 and 28.3
  to 43.8 ps in try 7, so global route aims each SRAM again on its global
  routes, and in try 8 with a correction per SRAM for the shift measured from
  try 7's global route to its extracted layout: all seven came out within 25
  to 40 ps.
- 8 to 10: the sign-off read the reset's wire bound 1.5 ps short where the
  flow read +3.9 ps, since the two take another register as the one nearest
  the mean arrival, whose latency counts in the bound; 10 ps of setup in the
  routed repair left it 1.3 ps short, and 20 ps kept on the bound in the flow's
  constraints alone closed it (run r40).

Try 10, the top in use
----------------------

====================================  ===============================
Figure                                Value
====================================  ===============================
Setup slack, SS (flow)                +22.4 ps
Hold slack, FF, functional and shift  +8.2 ps (flow)
Register latency at SS, top and       342.0 and 345.8 ps (late edge,
tiles                                 means)
Register skew at SS                   32.1 ps (all but six early on
                                      purpose), 17.3 ps from the 1st to the
                                      99th percentile
SRAM leads at FF                      capture a 37.1, b 29.6; vector store
                                      q 34.9, 31.8, r 28.4, 26.3; weight
                                      32.1 ps
Hold buffers                          2,530 (2,150 in run r34)
Global route                          no edge short of tracks, 107 over the
                                      derated capacity; M4 34.6%, M6 14.0%
Track demand at the cut               1,020 nets against 3,290 derated
                                      tracks (M2 391 of 527, M4 385 of 421,
                                      M6 244 of 2,340)
Detailed route                        0 violations
====================================  ===============================

The register skew is 32.1 ps against the plan's target of about 30 ps, from
65.2 ps by the sign-off's count in run r34; the sign-off's own figure for this
layout is 75.4 ps, since it counts the six registers clocked early on purpose.
The tiles' registers are clocked within the top's: 3.8 ps later on the mean at
SS by this script, +1.2 and -4.5 ps at SS and FF by the flat timing (run
r40). The hold buffers rose by 380 over run r34, for the 25 ps margin on the
input ports.
