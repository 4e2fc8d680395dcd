Almach-DPD integration notes
============================

``almach_dpd`` is placed in the radio SoC as one hard block of ASAP7, flat
inside, 379.08 um by 191.70 um, with 23 SRAMs and four lanes. It exists in
three revisions. The base is signed off at 1.15 GHz. The ECO revision is the
same routed layout carried to 1.2 GHz by a timing ECO, with the same function.
The metal revision is the ECO revision's layout with one change on the routing
layers alone, in which a write to a read-only register answers with an error
(*Almach-DPD interface*, *Revisions*). These notes describe the layouts of
run r55, laid out again from the RTL of commit e8d1c71. The base holds the
spare cells and revision bits that release 1.2 added, and the metal revision
is made from them. Release 1.2 (run r29, *Release 1.2 sign-off*), release 1.1
(run r24, *Release 1.1 sign-off*) and release 1.0 (run r21, *Release 1.0
sign-off*) have the same ports, outline, grid and budgets. These notes give
what you need to place, connect, time and test the block. Its ports and
registers, framing, handshakes and reset behaviour are in *Almach-DPD
interface*, which these notes cite rather than repeat.

Release 2.0 adds a second block, ``almach_dpd8``, the eight-lane
configuration built as a hierarchy of hardened lane tiles; *Eight-lane
derivative* below describes it.

The clock, pin, supply and scan figures below (clock insertion delay, arrival
at the port registers, pin spans, supply straps and scan chains) come from
``make integration-figures`` at commit 2fafc60. It was run on the routed
databases and views of all three revisions of run r55, the build of that
commit. The pin size and grid come from the abstracts that are committed
under ``views/`` (commit 2fafc60). Power, IR drop and slack at sign-off come
from run r56, *Record sign-off of the mended RTL*, for the base and the ECO
revision. The metal revision of these layouts has not been signed off yet,
so its sign-off figures are open.

Revisions
---------

==========================  ==================================  ==================================  ==================================
Item                        Base                                ECO revision                        Metal revision
==========================  ==================================  ==================================  ==================================
Core clock                  869.565 ps (1.15 GHz)               833.333 ps (1.2 GHz)                833.333 ps (1.2 GHz)
``METAL_REVISION``          0                                   0                                   1
Write to ``ID``,            ignored, ``apb_pslverr`` low        ignored, ``apb_pslverr`` low        ignored, ``apb_pslverr`` high
``STATUS`` or ``RESULT``
Built by                    ``make``                            ``make eco``, on the base           ``make metal``, on the ECO
                                                                                                    revision
Routed database             ``build/flow/results/asap7/``       ``build/flow/results/asap7/``       ``build/flow/results/asap7/``
                            ``almach_dpd/base/6_final.odb``     ``almach_dpd/eco/6_final.odb``      ``almach_dpd/metal/6_final.odb``
Final DEF                   ``build/flow/``                     ``build/flow/``                     ``build/flow/``
                            ``almach_dpd.final.def``            ``almach_dpd_eco.final.def``        ``almach_dpd_metal.final.def``
Views                       ``make views``                      ``make views-eco``                  ``make views-metal``
Sign-off configuration      ``signoff/almach_dpd.toml``         ``signoff/almach_dpd_eco.toml``     ``signoff/almach_dpd_metal.toml``
Instances touched by ECO    none                                613, 0.53% (run r55)                630, 0.54%, both rounds
rounds                                                                                              (run r55)
Setup slack, SS, flow       +20.4 ps (run r55)                  +9.7 ps (run r55)                   +9.7 ps (run r55)
Hold slack, FF, flow        +7.4 ps (run r55)                   +7.3 ps (run r55)                   +7.3 ps (run r55)
Setup slack, SS, sign-off   +31.2 ps (run r56)                  +14.3 ps (run r56)                  open
Hold slack, FF, sign-off    +3.7 ps (run r56)                   +7.3 ps (run r56)                   open
Clock skew, SS, sign-off    35.3 ps (run r56)                   34.9 ps (run r56)                   open
Workload power              110.8 mW (run r56)                  112.5 mW (run r56)                  open
Static IR drop, VDD, VSS    0.63%, 0.65% (run r56)              0.66%, 0.68% (run r56)              open
==========================  ==================================  ==================================  ==================================

The flow's slacks are those of its own reports, the base's at 869.565 ps and
the other two at 833.333 ps. Release 1.1 signed off with +22.6 and +14.0 ps of
setup slack at SS and +8.7 and +8.1 ps of hold slack at FF in the base and the
ECO revision (run r24).

The base is made from the RTL of commit e8d1c71, the constraints in
``constraints/``, the layout settings and scripts in ``flow/``, and the
synthesis script and flow hooks in ``tools/``. That RTL has a clock gate in
each SRAM wrapper and the metal revision bits, and in it ``STATUS`` shows the
new chain through ``PRIOR`` and the scalar unit's 24-bit rounding no longer
wraps near 2\ :sup:`31`. ``make`` runs synthesis, floorplan, placement, clock tree,
routing and the final step, writes the database, netlist, parasitics, merged
GDS and final DEF, and then the views. ``make final`` stops before the views.

The ECO revision is the base's routed database with one ECO round applied.
``eco/timing_eco.tcl`` runs the round and ``eco/eco.mk`` holds its period,
moves and margins. The round sizes up a leaf clock buffer of the sequencer
state and sizes down the two gated leaves of the scalar unit's shift counts,
swaps the capture registers of its worst paths to SLVT, repairs setup by
threshold swaps, sizes and swaps of like pins, and adds hold buffers. It then
legalizes and routes again only what it changed. *Almach-DPD timing ECO to
1.2 GHz* describes the round.

The metal revision is the ECO revision's routed database with the change that
``eco/metal_change.tcl`` makes from spare cells and one revision tie, on the
routing layers alone. *Almach-DPD metal revision* describes it, and *Making a
metal change* below tells you how to make another. All three revisions have
the floorplan, SRAMs, pins, power grid and clock tree topology of the base, so
they are interchangeable in your floorplan.

The list of touched instances is ``eco/round1_touched.tsv``, one line per
instance with the change and the cell before and after. ``make check-eco``
fails if it differs from the list that the built round wrote, and ``make
eco-record`` copies the built list over it, and writes the clock-tree cells on
it into the except list of the ECO's frozen clock tree. The timing round
touched 613 instances, 0.53% of the base's 116,070, and added 0.15% to the
cell area (run r55). Of its threshold swaps, 180 are registers. The metal
round's list is ``eco/metal_touched.tsv``, and ``make check-eco-metal`` counts
both lists together.

============================  =========
Change in round 1 (run r55)   Instances
============================  =========
Threshold swap, LVT to SLVT   216
Size change                   86
Hold buffer added             311
Moved by legalization         0
All                           613
============================  =========

Views
-----

``make views`` writes the views of the base into ``build/flow/views``,
``make views-eco`` those of the ECO revision into ``build/flow/views_eco`` and
``make views-metal`` those of the metal revision into
``build/flow/views_metal``, the last two at 833.333 ps. The LEF and the Liberty
views of each revision are also committed under ``views/base``, ``views/eco``
and ``views/metal``, so that you can read them without a build. The first line
of each names the make target that wrote it, and the sign-off compares the
committed views with the ones it builds.

========================  ====================================================
File                      Contents
========================  ====================================================
``almach_dpd.gds``        merged layout
``almach_dpd.lef``        abstract with pins, supply straps and obstructions
``almach_dpd.v``          routed netlist, scan chains included
``almach_dpd_slow.lib``   timing model, slow corner (SS, 0.63 V, 100 °C)
``almach_dpd_fast.lib``   timing model, fast corner (FF, 0.77 V, 0 °C)
``almach_dpd_slow.spef``  parasitics for the slow corner
``almach_dpd_fast.spef``  parasitics for the fast corner
``almach_dpd_func.sdc``   functional constraints as timed on the routed tree
``almach_dpd_shift.sdc``  shift-mode constraints as timed on the routed tree
========================  ====================================================

The sign-off times every mode at SS, TT and FF, and uses the typical corner
(TT, 0.7 V) for power and clock slew. No typical view is written. The kit's
extraction rules hold one process corner, so both SPEF files carry the same
wires.

Note the following when you use the views:

- The timing models are written without a driving cell at the inputs, so that
  only your own drivers are counted. They carry the clock insertion delay as
  clock tree arcs of ``clk`` and ``apb_pclk``.
- The timing models leave out path exceptions that name a through or end
  point, so they can be somewhat tighter than the block.
- In the views of run r55, the base model sets a minimum period of 849.2 ps
  on ``clk`` at the slow corner, and the ECO and metal models 823.6 ps. Above
  1.15 GHz, use the views of the ECO or the metal revision.
- The kit has no layout of its SRAMs (``fakeram_256x128`` and
  ``fakeram_256x64``), so the GDS holds them as black boxes, and the sign-off's
  DRC and LVS took them as their LEF pins.

Floorplan, pins and layers
--------------------------

The die is 379.08 um by 191.70 um, with the core inset by 2.16 um on every
side. The 16 basis SRAMs stand in a row along the north edge and the seven
256x64 SRAMs along the south edge (*Almach-DPD design plan*, *Floorplan*).
Every signal pin is 0.024 um wide and 0.084 um deep, placed on a 0.096 um
grid. In run r55 all three revisions have the same 301 signal pins in the
same places, and each abstract agrees with its final DEF. Every pin keeps the
edge and layer of releases 1.1 and 1.2, but 204 of the 301 pins stand
elsewhere along their edge than in release 1.2, so the spans below are those
of run r55.

=====  =====  ====  ======================================  ======================
Edge   Layer  Pins  Ports                                   Span
=====  =====  ====  ======================================  ======================
West   M4     71    ``cap_*``                               y 45.228 to 69.228 um
East   M4     120   ``res_*`` (y 59.916 to 66.156 um),      y 59.916 to 81.612 um
                    ``wgt_*`` (y 74.892 to 81.612 um)
South  M5     110   ``apb_*`` data, then ``apb_pclk``,      x 171.948 to 193.740 um
                    ``apb_presetn``, ``rst_n``, ``clk``
                    (x 188.844 to 190.284 um), then
                    ``scan_*`` and ``test_mode``
North               none
=====  =====  ====  ======================================  ======================

Signal routing inside the block uses M2 to M7 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` of the flow), and M1 carries only the rails. The power
grid has M1 and M2 rails, M5 and M6 straps over the whole core and the SRAMs,
sparse M7 straps, and M8 and M9 straps, which are the supply pins. The
supply pins and obstructions below are the same in all three revisions
(run r55).

========  =====  =========================  ======  =======
Net       Layer  Straps                     Width   Pitch
========  =====  =========================  ======  =======
VDD, VSS  M9     18 each, north to south    1.6 um  21.6 um
VDD, VSS  M8     9 each, east to west       1.6 um  21.6 um
========  =====  =========================  ======  =======

The abstract obstructs M1 to M9, and the threshold implant layers, over the
whole outline. You therefore cannot route over the block on any layer, and
your grid connects to the block only at these straps.

Clocks
------

``clk`` and ``apb_pclk`` each enter at their pin on the south edge and drive a
tree of their own. The insertion delay below is the arrival at the register
clock pins, midway between the early and the late arrival, as the sign-off
measures it. The port registers are the 209 registers on ``clk`` and the 78 on
``apb_pclk`` that capture an input or launch an output.

==============================================  ================  ================  ================
Figure, base (run r55)                          Slow              Typical           Fast
==============================================  ================  ================  ================
``clk``, mean over 19,259 registers             281.6 ps          209.1 ps          168.7 ps
``clk``, range over the registers               264.3 to 297.1    194.3 to 220.7    155.3 to 180.4
``clk``, range over the 23 SRAM clock pins      217.0 to 243.3    162.4 to 180.5    132.1 to 144.9
``clk``, range over the port registers          275.5 to 294.8    203.3 to 219.7    161.6 to 177.9
``clk``, port registers, most from the mean     13.2 ps           10.6 ps           9.2 ps
``clk``, the five clock gates of ``wgt_ready``  241.8 to 243.2    181.6 to 183.0    147.0 to 148.8
``apb_pclk``, mean over 344 registers           142.5 ps          102.7 ps          80.4 ps
``apb_pclk``, range over the registers          137.3 to 151.5    98.6 to 109.6     76.7 to 86.0
``apb_pclk``, range over the port registers     137.4 to 141.2    98.7 to 102.2     76.7 to 80.0
``apb_pclk``, port registers, most from mean    5.1 ps            4.1 ps            3.6 ps
==============================================  ================  ================  ================

The 19,259 registers on ``clk`` and the 344 on ``apb_pclk`` add up to the
19,603 flops on the scan chains. The figures leave out 78 register clock pins
that take no single clock, as many as there are spare flops, whose clocks are
tied low.

The ECO revision resizes three buffers of the base's clock tree (*Almach-DPD
timing ECO to 1.2 GHz*), and the metal revision keeps the ECO revision's tree
(*Almach-DPD metal revision*). In run r55 the ECO revision agrees with the
base within 0.1 ps in every figure of the table above except the earliest
register on ``clk``, which it clocks 0.3 ps later at the slow corner and
0.2 ps later at the typical corner. The metal revision clocks every register
and SRAM on ``clk`` later than the ECO revision, by 0.8 ps at the slow corner,
0.5 to 0.6 ps at the typical corner and 0.4 to 0.5 ps at the fast corner. The
spread of the port registers and their distance from the mean therefore stay
within 0.1 ps of the base's. On ``apb_pclk`` both revisions agree with the
base within 0.1 ps.

============================================  =======  ===============  ===============  ===============
Figure (run r55)                              Corner   Base             ECO revision     Metal revision
============================================  =======  ===============  ===============  ===============
``clk``, mean over the registers              slow     281.6 ps         281.7 ps         282.5 ps
``clk``, range over the registers             slow     264.3 to 297.1   264.6 to 297.1   265.4 to 297.9
``clk``, mean over the registers              typical  209.1 ps         209.2 ps         209.7 ps
``clk``, range over the registers             typical  194.3 to 220.7   194.5 to 220.8   195.0 to 221.3
``clk``, mean over the registers              fast     168.7 ps         168.7 ps         169.1 ps
``clk``, range over the registers             fast     155.3 to 180.4   155.4 to 180.5   155.8 to 180.9
============================================  =======  ===============  ===============  ===============

In release 1.1 the sign-off measured a port skew of 13.6 ps in the base and
13.7 ps in the ECO revision at the 209 ``clk`` port registers in functional
mode, against limits of 43.5 ps and 41.7 ps (run r24). The sign-off's skew of
release 1.2 was 16.3 ps in the base and 16.4 ps in the ECO and metal
revisions (run r28), and that of run r56 is 18.0 ps in the base and the ECO
revision, against the same limits.

Every port budget below is counted from the clock edge at the register nearest
the mean arrival, not from the clock pin. Build your tree so that the
registers that face the block's ports are clocked at the block's mean arrival,
within the uncertainty below.

The block's constraints put 25 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, in both modes. This is all that the block allows
for the jitter of your clocks and for skew between your registers and the
block's at the ports. ``apb_pclk`` is asynchronous to ``clk``, and every
crossing between them is a handshake inside the block, so you need no timing
between the two clocks.

Port budgets
------------

Each budget is the share of the period that the block's constraints give to
your side of the port. For an input it is the delay before the input reaches
the pin, and for an output the delay that the output must still meet after
the pin. The block's side has the rest, less the uncertainty. The minimum input and output delay is
0 at every port, so the block's hold checks assume that nothing you drive
changes before the clock edge.

===================================  ======  ========  ==============  ==============  ==========
Ports                                Edge    Share     At 869.565 ps   At 833.333 ps   Registered
===================================  ======  ========  ==============  ==============  ==========
``cap_valid``, ``cap_data``,         west    45%       391.3 ps        375.0 ps        yes
``cap_chain``, ``cap_last``,
``cap_ready``
``res_valid``, ``res_data``          east    49.8%     433.0 ps        415.0 ps        yes
``wgt_valid``, ``wgt_data``,         east    42%       365.2 ps        350.0 ps        yes
``wgt_chain``, ``wgt_last``
``wgt_ready``                        east    42%       365.2 ps        350.0 ps        no
``scan_in``, ``scan_out``,           south   40%       347.8 ps        333.3 ps        yes
functional mode
``apb_*`` (on ``apb_pclk``)          south   40%       4.0 ns          4.0 ns          yes
``rst_n``                            south   40%       347.8 ps        333.3 ps        synchronizer
``apb_presetn`` (on ``apb_pclk``)    south   40%       4.0 ns          4.0 ns          synchronizer
Every port, shift mode               all     40%       4.0 ns          4.0 ns
===================================  ======  ========  ==============  ==============  ==========

Every functional port is registered at the block's boundary (*Almach-DPD
interface*, *Ports*), so an input goes straight to a register and an output
comes straight from one. The exception is ``wgt_ready``, which drives the load
enable of the weight port's output register directly. Inside the block its
path has 479 ps from the pin at 1.15 GHz and 458 ps at 1.2 GHz. It ends at
four control flops of the weight port and at the enables of five clock gates,
which clock the port's output and holding registers and are clocked about
39 ps ahead of the mean at the slow corner (run r55). The sign-off of run r24
met this path in both revisions of release 1.1, but it is the one port whose
path inside the block passes logic.

``test_mode`` and ``scan_en`` are static in functional mode, and the views'
functional constraints hold both at 0.

In functional mode each reset is asynchronous at its pin and enters a
two-stage synchronizer. Its wire from the pin is bounded to one period of its
own clock (869.565 ps or 833.333 ps for ``rst_n``, 10 ns for
``apb_presetn``), and hold is not checked on it. In test mode each synchronizer
passes its pin straight through to the resets of the units, so the shift-mode
constraints time ``rst_n`` and ``apb_presetn`` on ``clk`` with setup and hold,
with the same budget as every other port. Your tester must therefore drive
both resets like any other input.

The block's constraints drive every input, clocks included, from a
``BUFx4_ASAP7_75t_L``, and load every output with 10 fF. Keep your drivers and
loads at the ports within these, or time the ports again with your own.

Resets
------

Both resets are active low. The minimum lengths and what each reset does are
given in *Almach-DPD interface*, *Resets*, and summed up here.

===============  ===================================  ================================================
Reset            Minimum length                       Alone, it
===============  ===================================  ================================================
``rst_n``        70 ns (81 ``clk`` cycles at          returns the sequencer to idle, abandons the
                 1.15 GHz, 84 at 1.2 GHz)             capture, solve or output in hand and clears every
                                                      chain's warm start, while the registers keep
                                                      their values
``apb_presetn``  50 ns (5 ``apb_pclk`` cycles)        returns every register to its reset value, so
                                                      ``CTRL.RUN`` becomes 0 and recorded errors are
                                                      lost, while the core finishes the chain in hand
===============  ===================================  ================================================

Both clocks must run during either reset, because every flop is reset
synchronously. No order between the two resets is needed. When you assert them
together, each must meet its own minimum. Change ``test_mode`` only while both
resets are asserted, which is the one way the bench has verified.

Scan
----

Every functional flop of the block is a scan flop on one of eight chains,
stitched by location. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
The table gives the chains, which are the same in all three revisions
(run r55).

=====  ======  ===========
Chain  Flops   Inverting
=====  ======  ===========
0      2,450   no
1      2,450   no
2      2,451   yes
3      2,450   no
4      2,450   no
5      2,451   yes
6      2,450   no
7      2,451   yes
=====  ======  ===========

The eight chains hold all 19,603 functional flops. Chains 2, 5 and 7 invert,
so a bit leaves ``scan_out`` inverted from the way it entered ``scan_in``. The
78 spare flops are on no chain, and their clock and data are tied low.

For test, hold ``test_mode`` at 1 throughout. The test clock mux then clocks
the APB domain from ``clk``, so one clock reaches every flop and the chains
need no lockup latches, and ``apb_pclk`` is not used. ``scan_en`` at 1 shifts
the chains and at 0 captures. It is also the test enable of every clock gate,
the 23 SRAM gates included, so the gates are open while the chains shift. Every
SRAM is then clocked and writes wherever the shifting chip-enable, write-enable
and address registers point, so SRAM contents are undefined after scan test
(*Almach-DPD interface*, *Test*). The shift clock is ``clk`` at
100 MHz (10 ns), and a full load of the longest chain takes 2,451 cycles, or
24.51 us. The shift-mode constraints leave ``scan_en`` free and time every
port on ``clk``, the resets included, so both the shift and the capture cycles
are timed at 100 MHz at every corner. In functional mode hold ``test_mode``
and ``scan_en`` at 0, and ignore ``scan_out``, which then follows the last
flop of each chain.

Power and IR drop
-----------------

The power figures are those of the bench's workload run (six captures on
several chains) at the typical corner in functional mode. The table gives
the base and the ECO revision of run r56, *Record sign-off of the mended
RTL*. The metal revision of these layouts is not signed off yet. They include
the specification's fixed share of 70 mW for the 23 SRAMs. The IR drop is static, with ideal supplies at the
18 M9 straps of each net, and the limit is 3% of 0.7 V (21 mV) on each rail,
shared between the block and the SoC. Release 1.0 (run r21) drew 178.8 mW in
the base and 183.4 mW in the ECO revision, with drops of up to 1.12%, because
its SRAM clock pins toggled on every edge.

=================================  ================  ================
Figure (run r56)                   Base, 1.15 GHz    ECO, 1.2 GHz
=================================  ================  ================
Workload power                     110.8 mW          112.5 mW
Of it in the 23 SRAMs              77.1 mW, 69.5%    77.2 mW, 68.7%
Clock tree and clock gates         5.8 mW            6.0 mW
Registers and logic                28.0 mW           29.2 mW
Static IR drop, VDD                0.63% (4.43 mV)   0.66% (4.62 mV)
Static IR drop, VSS                0.65% (4.55 mV)   0.68% (4.75 mV)
Left to the SoC, VDD               2.37% (16.6 mV)   2.34% (16.4 mV)
Left to the SoC, VSS               2.35% (16.5 mV)   2.32% (16.3 mV)
=================================  ================  ================

Release 1.2 drew 110.7, 112.4 and 112.4 mW in the three revisions, with
drops of up to 0.64% (run r28, *Release 1.2 figures*), and release 1.1 the
same power with drops of up to 0.87% (run r24, *Release 1.1 sign-off*). The
metal revision's change adds a few gates on the APB unit's error path and no
measurable power.

The worst drop lies in the logic band, at about x 287 um and y 77 um, on both
rails in the base and the ECO revision (run r56). Your grid must therefore bring each rail
to the block's straps within the share that is left to the SoC, there too.
*Almach-DPD design plan*, *Power*, breaks the workload power down by class and
by unit for every release.

Spare cells
-----------

The base holds 78 groups of spare cells (run r55), so that a revision can
change the logic on the routing layers alone. The groups stand on a grid of
25 um, each at the free place nearest to its grid point, and every register
lies within 20 um of a complete group (*Almach-DPD design plan*,
*Floorplan*). A group is 5.238 um of one row and holds 13 LVT cells, fixed
and side by side.

====================  =====================  ============================
Cells                 Kit cell               Inputs
====================  =====================  ============================
``inv0``, ``inv1``    INVx2_ASAP7_75t_L      low tie
``buf``               BUFx4_ASAP7_75t_L      low tie
``nand0``, ``nand1``  NAND2x1_ASAP7_75t_L    high tie
``nor0``, ``nor1``    NOR2x1_ASAP7_75t_L     low tie
``aoi``               AOI22x1_ASAP7_75t_L    high tie
``oai``               OAI22x1_ASAP7_75t_L    low tie
``xor``               XOR2x1_ASAP7_75t_L     low tie
``dff``               DFFHQNx1_ASAP7_75t_L   low tie, clock and data
``tiehi``             TIEHIx1_ASAP7_75t_L    drives the high tie net
``tielo``             TIELOx1_ASAP7_75t_L    drives the low tie net
====================  =====================  ============================

Each cell is named ``spare_CC_RR_`` followed by its role, where *CC* and *RR*
are the column and row of the group's grid point, for example
``spare_06_00_oai``. The
tie nets are ``spare_CC_RR_high`` and ``spare_CC_RR_low``. Every output is
open. The cells and their tie nets are ``dont_touch``, and the spare flops are
plain flops on no scan chain. The 1,014 cells take about 110 um² in all.

``make spare-map`` writes the map of the groups to ``doc/spare_map.rst``, from
the routed base's DEF and the metal revision's list of touched instances. It
gives the place of each group and the cells of it that the metal revision
uses. The metal revision uses 14 cells of four groups, ``spare_06_00``,
``spare_07_00``, ``spare_08_00`` and ``spare_07_01`` (run r55).

Revision field
--------------

``ID[11:8]`` is ``METAL_REVISION``. It reads 0 in the base and the ECO
revision, and 1 in the metal revision. ``ID`` therefore reads 0xA1D50004,
0xA1D50004 and 0xA1D50104 at four lanes.

Each bit *N* of the field comes from a low tie,
``u_apb_regs.u_metal_revision.u_loN``, and beside it stands a high tie,
``u_hiN``, whose output is open. Each pair is fixed in one row beside its load,
an inverter of the ``ID`` read multiplexer, with the high tie abutting the east
side of the low tie. The four pairs stand at about x 186.8 to 187.9 um and
y 62.1 to 64.3 um (run r55). To set a bit on metal alone, the bit's net is
taken off the ``L`` pin of ``u_loN`` and put on the ``H`` pin of ``u_hiN``,
which leaves the low tie's output open. The RTL of such a revision makes the
same move in ``dpd_metal_revision``. The metal revision moves bit 0.

Making a metal change
---------------------

A metal change starts from the routed database of the ECO revision and keeps
every cell where it is. You describe it in the RTL, the bench and the database
edits, and the project checks that the three agree.

1. Write the RTL change as ``eco/metal/rtl.patch``, against ``rtl/``, and give
   the revision field its new value in ``dpd_metal_revision`` in the same
   patch.
2. Write the bench change as ``eco/metal/bench.patch``, against ``tb/``.
   Change the expectations that the new behaviour breaks, and add the new cases
   to an existing run, because the bench already has the twelve runs that the
   sign-off allows. Remove no run or check. Both patches must apply without
   fuzz, and the locked RTL, bench and models stay as they are.
3. Run ``make metal-bench`` and ``make metal-bench-selftest``. The selftest
   must see the patched bench fail on the unpatched RTL and the locked bench
   fail on the patched RTL, each with messages that you name in
   ``eco/metal/metal.mk``.
4. Run ``make metal-synth``. It synthesizes the patched RTL as the reference
   of the equivalence check and checks that the ties give the revision that
   ``eco/metal/metal.mk`` expects.
5. Write the database edits as ``eco/metal_change.tcl`` does. Find the change's
   signals by the names of registers and their pins, and take each spare by
   query, the nearest free one of its kind. Move a spare's inputs from its tie
   nets to their new nets, and lift ``dont_touch`` on one net or cell at a time.
   Never add, move, resize or remove a cell, since the frozen placement and
   base layers forbid it. If hold must be mended, mend it only with spares.
6. Route only the changed nets. Run ``make metal``, which stops on any router
   DRC marker and on any cell added, moved, resized or removed. Then run
   ``make metal-record``, which copies the list of touched instances to
   ``eco/metal_touched.tsv``.
7. Run ``make check-eco-metal``, which counts the timing round and the metal
   round together against the ECO limits, and ``make equiv-metal``, which
   proves the metal layout against the patched RTL.
8. Run ``make spare-map``, ``make views-metal`` and ``make views-commit``, and
   sign off with ``signoff/almach_dpd_metal.toml``. Its frozen table holds the
   placement, base layers, ports, pins, pin order, outline and clock tree, and
   the wires and vias from V7 to M9, to the ECO revision's final DEF.
   ``make signoff`` signs off all three revisions and runs the project's own
   checks.

The tool commands behind these steps are in ``tools/README.rst``.

Estimates
---------

The kit's SRAM views exist at the typical corner only. The block's constraints
therefore derate the SRAMs' delays by 10% early and late instead of the 5% of
every other cell. The following figures rest on those views and are
estimates:

- timing at the SRAM pins, both the hold at their inputs, for which the
  SRAMs are clocked ahead of the registers, and the read and write paths,
- the SRAMs' power, and with it 69% of the workload power and
  the IR drop.

No port path passes an SRAM, so the port budgets and the timing models' port
arcs do not rest on these views.

Eight-lane derivative
---------------------

Release 2.0 adds ``almach_dpd8``, the eight-lane configuration, as a second
hard block beside the three revisions above. It is a hierarchy: the lane tile
``almach_dpd8_lane`` (module ``dpd_lane_tile``) is hardened once and placed
eight times under a top level that wraps ``almach_dpd`` at eight lanes. You
place and connect the top alone; the tiles are inside it. Release 2.2 lays
the top out again for an RTL fix and a hold repair on release 2.1's tile,
which is byte for byte release 2.1's. The figures below come from the record
sign-off of release 2.2's top (run r59, *Record sign-off of the relaid top*),
the tile's release sign-off (run r58) and ``make dpd8-integration-figures``
on those runs' databases and reports, unless a row names another run.
Release 2.1's figures are in run r50 and release 2.0's in run r45. The top's
pins and outline are release 2.1's; its clock arrives about 50 ps later at
SS than release 2.1's (mean 365.8 ps against 314.7 ps), since its tree is
deeper on the new placement.

What the chip sees
~~~~~~~~~~~~~~~~~~

The top has the ports, registers, framing, handshakes, resets and test
behaviour of ``almach_dpd`` (*Almach-DPD interface*, *Eight-lane derivative*),
301 signal pins in all. What depends on the lane count is this, as the
sign-off's bench measured it at 833.333 ps:

==============================  ==============  ===========================
Figure                          Four lanes      Eight lanes (run r59)
==============================  ==============  ===========================
``ID``                          0xA1D50004      0xA1D50008
Capture interval                8 cycles        4 cycles
Residual latency                19 cycles       19 cycles
Iteration                       8,348 cycles    4,243 cycles (at most 4,296)
Core clock                      869.565 or      833.333 ps (1.2 GHz)
                                833.333 ps
Outline                         379.08 x        405.27 x 204.66 um
                                191.70 um
==============================  ==============  ===========================

The derivative has one revision. Its ``ID[11:8]`` reads 0, from the same four
revision ties as the four-lane block (see *Revision field* above for how a bit
is set on metal alone).

Pins and supplies
~~~~~~~~~~~~~~~~~

Every signal pin is 0.024 um wide and 0.084 um deep, on the edge and layer of
the four-lane block's, but at other places along the edge. The abstract and
the final DEF agree on every pin (``make check-handoff-dpd8``).

=====  =====  ====  ===============================================  ===================
Edge   Layer  Pins  Ports                                            Span
=====  =====  ====  ===============================================  ===================
West   M4     71    ``cap_*``                                        y 88.908 to 115.788
East   M4     120   ``res_*`` (y 97.644 to 102.252), ``wgt_*``       y 97.644 to 115.788
                    (y 109.068 to 115.788)
South  M5     110   ``clk`` (x 198.060) and ``rst_n`` (x 198.156)    x 198.060 to 399.468
                    under the centre column of tiles; ``apb_*``
                    data, ``apb_pclk``, ``apb_presetn`` (x 378.828
                    to 396.012); ``scan_*`` and ``test_mode``
                    (x 396.108 to 399.468)
North               none
=====  =====  ====  ===============================================  ===================

``clk`` and ``rst_n`` stand about 200 um west of the rest of the south edge,
under the middle of the tile rows, so that the tree reaches all eight tiles
with one trunk. Route them to that place.

========  =====  =========================  ======  =======
Net       Layer  Straps                     Width   Pitch
========  =====  =========================  ======  =======
VDD, VSS  M9     19 each, north to south    1.6 um  21.6 um
VDD, VSS  M8     10 each, east to west      1.6 um  21.6 um
========  =====  =========================  ======  =======

The abstract obstructs M1 to M9 and the threshold implant layers over the
whole outline, as the four-lane block's does. Inside, the tiles use M2 to M5
for their signals and M6 and M7 for their straps, and the top routes over
them on M6 and M7.

Clocks
~~~~~~

The insertion delay below is the mean arrival at the top's register clock
pins in functional mode, as the sign-off measures it. The tiles' registers
are clocked through the tiles' clock pins and their own trees, whose delay
the tile models carry as clock tree arcs; the tree builder balanced the tile
pins against the top's registers with that delay.

==============================================  ==========  ==========  ==========
Figure (run r59)                                Slow        Typical     Fast
==============================================  ==========  ==========  ==========
``clk``, mean over the top's registers          365.8 ps    282.3 ps    237.6 ps
``clk``, the 201 port registers, most from      14.5 ps     12.2 ps     12.0 ps
the mean
``apb_pclk``, mean over its registers           167.4 ps    128.0 ps    107.0 ps
``apb_pclk``, the 78 port registers, most       2.5 ps      1.6 ps      1.1 ps
from the mean
Tile's ``clk``, mean over its registers, from   172.2 ps    124.7 ps    98.1 ps
the tile's pin (tile's own run)
==============================================  ==========  ==========  ==========

The port registers' figures are the sign-off's port skew in functional mode,
against its bound of 41.7 ps (5% of the period) on ``clk``.

The register skew of the top is 36.4 ps at SS by the project's script
(``make dpd8-register-skew``) over all registers and tile clock pins but nine
clocked early on purpose (the reset synchronizer's first stage and the
sequencer's five state registers, norm flag, issue flag and stream start),
and 30.0 ps from the 1st to the 99th percentile; at FF 33.6 and 20.3 ps (run
r59; release 2.1: 28.2 and 20.3 ps at SS). The sign-off's own figure counts
those nine and reads 87.6 ps (release 2.1: 68.1 ps), most of it the reset
synchronizer's first stage, which leads the mean by 69.2 ps at SS on
purpose (*Almach-DPD design plan*, *Eight-lane derivative*, *Clock tree*). In flat timing
(``make dpd8-flat-timing``) the tiles' registers lie 4.8 ps earlier than the
top's at SS and 9.9 ps earlier at FF in functional mode, on the mean of the
late clock, and 15.4 and 17.0 ps earlier in shift mode (run r59); release
2.1's lay 12.0 and 15.1 ps earlier in functional mode (run r50). The
uncertainty that the constraints allow you is that of the four-lane block:
25 ps for setup and 8 ps for hold on both clocks.

Port budgets and modes
~~~~~~~~~~~~~~~~~~~~~~

The top runs the four-lane block's constraints at 833.333 ps, so every port
budget is the share given in *Port budgets* above, in its 833.333 ps column,
counted from the register nearest the mean clock arrival: 375.0 ps for the
``cap_*`` ports, 415.0 ps for ``res_*``, 350.0 ps for ``wgt_*``, 333.3 ps for
``scan_*`` and ``rst_n`` in functional mode, and 4.0 ns for the ``apb_*``
ports and in shift mode. ``rst_n`` and ``apb_presetn`` enter two-stage
synchronizers, and ``wgt_ready`` is the one input that passes logic inside
the block before its register.

There are two modes, as for the four-lane block: functional
(``constraints/dpd8_func.sdc``, ``test_mode`` and ``scan_en`` held at 0) and
shift (``constraints/dpd8_shift.sdc``, ``clk`` at 100 MHz). The constraints
views of both modes are in the hand-off folder. The layout flow alone adds
25 ps of hold margin on input port paths and 20 ps on the reset's wire bound;
the sign-off and the views use the constraints without them.

Scan
~~~~

Chain *K* runs from ``scan_in[K]`` through one eighth of the top's flops,
stitched by location, into tile *K* at its ``scan_in``, through the tile's
2,368 flops and out of its ``scan_out`` to ``scan_out[K]``. The shift
simulation of the flat routed netlist (``make dpd8-scan-shift``) shifts every
chain its full length.

=====  ======  ===========  ==========
Chain  Flops   In the top   Inverting
=====  ======  ===========  ==========
0      3,224   856          no
1      3,224   856          no
2      3,224   856          no
3      3,225   857          yes
4      3,224   856          no
5      3,224   856          no
6      3,224   856          no
7      3,224   856          no
=====  ======  ===========  ==========

The chains hold all 25,793 functional flops, and a full load takes 3,225
cycles of 10 ns, 32.25 us. Test is run as for the four-lane block (see *Scan*
above): ``test_mode`` at 1 throughout, ``scan_en`` at 1 to shift, and SRAM
contents undefined afterwards.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power is that of the derivative's bench workload at the typical corner in
functional mode at 833.333 ps. The top's figure counts each tile with its own
run's power. The IR drop is static, with ideal supplies at the top's M9
straps; the tile's drop is measured in the tile's own run from its M7 straps,
and the two add up at a tile's registers.

=====================================  =====================  =====================
Figure (top run r59, tile run r58)     Top, 1.2 GHz           Tile, 1.2 GHz
=====================================  =====================  =====================
Workload power                         151.3 mW               15.37 mW
Of it in the eight tiles               123.0 mW               (one tile)
SRAMs, fixed share included            16.8 mW (7 SRAMs),     8.04 mW (2 SRAMs),
                                       14.0 mW fixed          7.0 mW fixed
Registers                              3.69 mW                2.60 mW
Clock tree and clock gates             5.02 mW                0.92 mW
Combinational logic                    2.78 mW                3.81 mW
Static IR drop, worst rail             1.04% (7.29 mV)        0.19% (1.33 mV)
Both levels' drop together             1.23% of 3% (8.6 mV)
Left to the SoC                        1.77% (12.4 mV)
=====================================  =====================  =====================

By unit, the top's own cells draw 10.5 mW in the vector store, 5.1 mW in
the capture unit, 4.6 mW in the clock tree, 2.3 mW in the weight store,
2.2 mW in the scalar unit, 1.5 mW in the broadcast tree, 0.9 mW in the
reduction tree, and less than 0.5 mW in each other unit; each lane draws
15.38 to 15.45 mW, its tile's 15.37 mW and the top's cells that serve it.
``make power-breakdown-dpd8`` writes both breakdowns, by class and by unit,
to ``runs/power/r59_dpd8_top.csv`` and ``runs/power/r58_dpd8_tile.csv``
(release 2.1's are ``r50_dpd8_*.csv``, release 2.0's ``r45_dpd8_*.csv``).
The SRAMs of both levels, with the specification's fixed share, draw
81.1 mW of the 151.3 mW.

Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare groups of the four-lane block's kind (see *Spare cells* above) stand on
the 25 um grid in the top's own area and inside every tile: 47 groups of 13 cells (611 cells) in the top and 12 groups (156 cells) in each tile, 143 groups in all. A
metal change inside a tile changes all eight copies, since they are one
layout.

The revision ties are those of the four-lane block, in the top's register
file: ``u_dpd.u_apb_regs.u_metal_revision.u_loN`` and ``u_hiN`` for *N* from 0
to 3, at x 391.07 to 391.93 um and y 10.8 to 11.6 um, near the APB pins
(run r59).

Views
~~~~~

``make handoff-dpd8`` writes the views of both levels into
``build/dpd8/handoff/top`` and ``build/dpd8/handoff/tile``; the abstracts and
timing models are also committed under ``views/dpd8``. Use the top's views;
the tile's serve only to time the top hierarchically.

=============================  ===================================================
File (top)                     Contents
=============================  ===================================================
``almach_dpd8.gds``            merged layout, the eight tiles inside
``almach_dpd8.lef``            abstract, tiles included, obstructing M1 to M9
``almach_dpd8.v``              routed netlist of the top, the tiles as instances
``almach_dpd8_ss.lib``         timing model, SS, 0.63 V, 100 °C
``almach_dpd8_tt.lib``         timing model, TT, 0.7 V
``almach_dpd8_ff.lib``         timing model, FF, 0.77 V, 0 °C
``almach_dpd8_ss.spef`` (and   parasitics of the top's own wires; the three files
``_tt``, ``_ff``)              are one extraction, since the kit has one RC corner
``almach_dpd8_func.sdc``,      constraints of each mode, as timed on the routed
``almach_dpd8_shift.sdc``      tree
=============================  ===================================================

Use the SS model and parasitics for setup, the FF ones for hold, and the TT
model for typical timing. Each model was written in a session with only its
corner's libraries loaded, without driving cells at the inputs, and on
parasitics extracted as the sign-off extracts them. ``make check-handoff-dpd8``
compares every view with its database: outline, pins, components and nets
with the final DEF, each model port by port with the level timed on the
sign-off's parasitics (within 1.1 ps at the top), and the netlist with each
mode's constraints view with the database under the source constraints (run
r45). A reset's bound that ends at the reset bypass mux has no form
in a model, so the model's ``rst_n`` arc covers its path to the synchronizer
alone.

For flat timing across both levels, read the top's netlist and parasitics,
the tile's netlist eight times, and the tile's parasitics with
``read_spef -path`` for each tile instance, as ``make dpd8-flat-timing`` does.

Estimates at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM views are typical only at both levels, so these figures are
estimates: timing at the SRAM pins of the top's 7 SRAMs and the tiles' 16
(derated by 10%), the SRAMs' power, and with it the IR drop. No port path of
the top passes an SRAM.


Open items and weaknesses
-------------------------

No item of either revision of release 1.1 was open in its sign-off (run r24).
These are listed because they were found.

- The block is built with four lanes, the size that *Almach-DPD design plan*
  (Size) gives, so ``ID`` reads 0xA1D50004 in the base and the ECO revision
  and 0xA1D50104 in the metal revision. The eight-lane configuration is the
  derivative ``almach_dpd8`` of release 2.0 (see *Eight-lane derivative*).
- The mutant figure can move by a few points between runs of the same seed,
  because a mutant that the prover cannot settle in time is drawn again
  (24, 25 and 27 of 30 caught in runs r12, r14 and r16).
- In run r16, six sampled mutants survived, three of them in the control draw,
  with both bars met. None changes a port in any cycle that the specification
  lets the bench judge (*Almach-DPD verification*, *Testbench*).
