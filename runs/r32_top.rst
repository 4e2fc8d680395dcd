Top level of the eight-lane derivative
======================================

The top ``almach_dpd8`` was synthesized with the lane tile as a hardened
block, laid out on the tile's views from run r31 and routed, on 4 threads
(``make top8-final``). The layout scripts are those of commit 9b58d23.

Synthesis
---------

The tile's slow timing model is read last among the libraries, so its cell
``dpd_lane_tile`` stands in for the module of that name and the eight tiles
stay instances ``u_dpd.g_tiles.g_lane[L].u_lane``::

    top8-synth: 23 RTL files, tile views from build/dpd8/tile/views, 4 threads
    cells 33739
    registers 6849
    top8-synth: 33731 cells in the top, the 8 tiles not counted (ceiling 74000)

The top has 33,731 cells with its seven 256x64 SRAMs, against the planned
37,000 and the ceiling of 74,000. With the eight tiles of 13,069 cells each,
the derivative has 138,283 synthesized cells in both levels. The top is
synthesized at high effort, since it has no ECO to follow and the run takes
seconds. Its ideal-clock estimate of -132.8 ps at 833.333 ps was closed by
placement (+7.7 ps at SS).

Placement and the spine
-----------------------

The first placement used the planned 34 um spine (core 410 x 207.4 um) and a
placement region that held the scalar unit's and the sequencer's registers
around the centre column. Global routing failed::

    M2 104.41%  M4 100.28%  M6 97.18%
    [WARNING GRT-1285] 7664 nets must cross the edge of the area from (126.0, 0.0)
      to (303.2, 211.7) um, but at these settings the router counts 3221 tracks across it
    [INFO GRT-0018] Total wirelength: 1890005 um

The layout picture showed the placer packing the held registers at the edges
of the region and leaving its middle empty, so every net of the scalar unit
crossed the region's edge. Without the region the wire fell to 0.63 to
0.72 m. The spine was then judged on its own, with the same netlist and flow:

=======  ==================  ==========================================  ==================
Spine    Core                Global route                                SS setup at
                                                                         global route
=======  ==================  ==========================================  ==================
34.0 um  410 x 207.4 um      2,100 edges over the derated capacity,      -328.7 ps
                             all with free tracks
48.6 um  410 x 221.9 um      6 edges over the derated capacity           -14.0 ps
60.5 um  410 x 233.8 um      none                                        -89.2 ps (reset)
=======  ==================  ==========================================  ==================

The tiles obstruct M1 to M7, so every east-west net of the top runs in the
spine on M2, M4 and M6. The planned spine routes only with detours that cost
about 300 ps, so the first pass keeps 48.6 um: core 410.022 x 221.940 um, die
414.342 x 226.260 um, which is 1.83:1 and not the 2:1 of the specification.
Counted flat, the cells and SRAMs of both levels fill 57.6% of this die.

Two more faults were found at placement. A tile with pins on M3 and M5 cannot
stand at R180 with its pins on the tracks (MPL-0005), so the tile's pins moved
to M5 (run r31). Stacked SRAMs that abut put one SRAM's end pin 0.05 um from
the other's obstruction, which left three M4 spacing violations, so each pair
stands 0.5 um apart.

First routing
-------------

The first routed top had 0 DRC markers and failed timing at two reset paths::

    rst_n -> u_dpd.u_core_reset.u_sync.first_stage/D   func SS  setup -16.2 ps (max_delay of one period)
    rst_n -> u_dpd.u_core_reset.u_sync.first_stage/D   shift    hold  -33.8 ps (SS) / -32.6 ps (FF)

The functional bound on the reset wire starts from the mean clock arrival plus
40% of the period, and shift mode asks for the reset to arrive after the
synchronizer's clock. With the tree's 425 ps of latency at SS, the derates
alone leave no wire delay that meets both. The tree is now built from SLVT
buffers, which took the register latency at SS from 425 to 365 ps, and the
synchronizer's first stage takes its clock from a branch 25 ps ahead of the
registers' mean, after which the shift hold repair adds the delay it needs.

The router's repair after routing stops with an internal error of its wire
estimate when both modes are loaded at both corners. The repair right after
routing therefore runs in functional mode, and the shift repair before the
fillers loads three scenes.

=======================================  ==================  ==================
Figure                                   First routing       After the fixes
=======================================  ==================  ==================
Router DRC markers                       0                   0
SS setup, func                           -16.2 ps            +3.1 ps
SS hold, func                            +25.4 ps            +30.9 ps
FF setup, func                           +187.9 ps           +192.8 ps
FF hold, func                            +8.9 ps             +10.4 ps
Shift hold, SS and FF                    -33.8, -32.6 ps     +30.9, +10.4 ps
Top register latency, SS and FF          425.0, 260.1 ps     370.8, 235.3 ps
Tiles' registers minus top's, SS         -6.3 to +21.8 ps    -0.7 to +26.6 ps
Tiles' registers minus top's, FF         -5.6 to +15.1 ps    -1.7 to +11.8 ps
Cells (taps and fillers aside)           58,309              58,128
Hold buffers                             1,896               2,122
=======================================  ==================  ==================

The tiles' register latency is the clock pin's arrival plus the timing
model's insertion delay at that pin's slew, not a flat figure. The worst paths
across the tile boundary at SS are tile 4's ``sum_re`` into the reduction
tree (+33.8 ps) and the broadcast's pair registers into tile 0's ``cmd`` pins
(+149.2 ps). The SRAM taps stand 36 to 84 um from their SRAMs. The routed
leads at FF were 25.5 to 39.1 ps, except the capture pair's outer SRAM at
18.4 ps, whose inputs meet hold by 19.3 ps.

The top was also laid out on the tile's early abstract, in a folder of its
own, as CI does (``make top8-route TILE_VIEWS=build/dpd8/tile/abstract
TOP8_WORK=build/dpd8/top_abstract``, 0 DRC markers in about 5 minutes).
There ``scan_out`` missed by about 400 ps, because the tile's budgets gave its
``scan_out`` 60% of the period inside and the top's ``scan_out`` port takes
40% itself. The tile's ``scan_out`` now takes the spine budget like its other
outputs, which run r33 lays out.
