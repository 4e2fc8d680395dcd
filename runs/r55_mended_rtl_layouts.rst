Layouts of the mended RTL
=========================

Run r55 lays out every configuration that holds the sequencer and the scalar
unit again, after two RTL faults were mended at their causes (commit
e8d1c71): the sequencer now takes the waiting beat's chain when it leaves
``IDLE``, so ``STATUS`` shows the new chain through PRIOR, and the scalar
unit's ``round_sat24`` forms its rounding sum in 26 bits, so a value within
128 of 2\ :sup:`31` saturates to 8,388,607 instead of wrapping to
−8,388,608. The lane tile holds neither unit and is unchanged.

The build folder was empty at the start, so every result was built from the
committed files: ``make final``, then ``make eco eco-record metal
metal-record views views-eco views-metal metal-synth`` for the four-lane
revisions, and beside them ``make tile-final tile-views handoff-tile`` and
``make top8-final handoff-top`` for the derivative, all at the pinned thread
counts. The ECO and metal records and the views written here were committed
in 56b0267 and 2fafc60. Figures are the flow's own routed reports (router's
extraction); the sign-off's figures of the same layouts are in run r56.

Bench
-----

The locked bench, with its new framing and floor cases, passed before the
layouts: the sign-off's bench at four lanes (16 of 16 items, latency 19,
interval 8, iteration 8,348 cycles), ``make bench-lanes8`` (12 of 12 runs,
iteration 4,238), ``make dpd8-bench`` (12 of 12) and ``make metal-bench``
(12 of 12, with the regenerated bench patch). On the RTL before the mends,
``make bench-lanes8`` failed 3 of 12 runs::

    BENCH FAIL ... STATUS 00000133 in PRIOR while chain 8's first beat waits: CHAIN 3
    BENCH FAIL ... residual exponent saturated: RESULT 8dfffebf, expected 8dfffebe

Four-lane revisions
-------------------

=================================  ==============================  ==============================
Figure                             Release 1.2 (runs r26 to r28)   Run r55
=================================  ==============================  ==============================
Synthesized cells (synthesis log)  97,615 by the sign-off          97,490 by synthesis
Floorplan utilization              61.9%                           61.9%
Global route                       no edge short of tracks         no edge short of tracks (1 edge
                                                                   over the derated capacity)
Base routed, setup SS / hold FF    +14.8 / +8.0 ps                 +20.4 / +7.4 ps
Base cells, cell area              112,068, 17,386.0 um²           111,567, 17,355.1 um²
                                   (sign-off)
Base at 833.333 ps before the ECO  −21.4 ps, 1,354 instances       −15.9 ps, 329 instances
ECO round touched, area            875 (0.75%), +0.12%             613 (0.53%), +0.15%
ECO routed, setup SS / hold FF     +8.8 / +9.4 ps                  +9.7 / +7.3 ps
Metal round                        17 instances, 35 nets           17 instances, 35 nets
DRC markers from the router        0                               0
=================================  ==============================  ==============================

The ECO round sized the same three kinds of tree buffer as before (one leaf
of the sequencer state up, the two gated leaves of the shift counts down),
now ``clkbuf_leaf_50_clk``, ``clkbuf_0__022218_`` and ``clkbuf_0__022219_``,
and swapped 155 capture registers to SLVT before the repair. The metal round
found every register and revision tie that its script names and took its 14
spare gates from groups 06_00, 07_00, 08_00 and 07_01.

Eight-lane derivative
---------------------

The tile's final DEF equals release 2.1's byte for byte (sha256
beb3234ed423...), and so do its hand-off views. The top was laid out again
on them:

=================================  ==============================  ==============================
Figure                             Release 2.1 (run r49, try 14)   Run r55
=================================  ==============================  ==============================
Synthesized cells in the top       33,636 by the sign-off          33,816 by synthesis
Global route                       no edge short of tracks         no edge short of tracks
Routed setup SS / hold FF          +28.4 / +9.6 ps (sign-off)      +33.3 / +10.9 ps
Placed cells, cell area            47,600, 6,865.1 um²             46,334, 6,741.8 um²
Mean register latency at SS, top   339.2 ps                        357.3 ps
DRC markers from the router        0                               0
=================================  ==============================  ==============================

The top's clock latency moved by 18 ps on the new placement, within the
60 ps that release 2.1 lists as the weakness of a tree whose depth the flow
does not hold.

Not run here
------------

Sign-off, the project's own checks and CI's steps were not run in this
run; they are runs r56 and r57.
