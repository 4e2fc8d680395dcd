Almach-DPD integration notes
============================

``almach_dpd`` is placed in the radio SoC as one hard block of ASAP7, flat
inside, 379.08 um by 191.70 um, with 23 SRAMs and four lanes. It exists in two
revisions of the same netlist function: the base, signed off at 1.15 GHz, and
the ECO revision, the same routed layout carried to 1.2 GHz by a timing ECO.
These notes describe release 1.1, which gates the clock of every SRAM; both
revisions gave SIGNOFF PASS in run r24, *Release 1.1 sign-off*. Release 1.0
(run r21, *Release 1.0 sign-off*, commit 46e0c4c) has the same ports, pins,
outline, grid and budgets. These notes give
what you need to place, connect, time and test the block. Its ports and
registers, framing, handshakes and reset behaviour are in *Almach-DPD
interface*, which these notes cite rather than repeat.

The layout figures below (clock insertion delay, arrival at the port
registers, pins and scan chains) come from ``make integration-figures`` at
commit b6f9264, run on the routed databases and views of run r23, *SRAM clock
aim on the gated base*, which run r24 rebuilt from a clean clone. Power, IR
drop and slack come from the sign-off reports of run r24.

Revisions
---------

=========================  ====================================  ====================================
Item                       Base                                  ECO revision
=========================  ====================================  ====================================
Core clock                 869.565 ps (1.15 GHz)                 833.333 ps (1.2 GHz)
Built by                   ``make``                              ``make eco``, on the base
Routed database            ``build/flow/results/asap7/``         ``build/flow/results/asap7/``
                           ``almach_dpd/base/6_final.odb``       ``almach_dpd/eco/6_final.odb``
Final DEF                  ``build/flow/almach_dpd.final.def``   ``build/flow/almach_dpd_eco.final.def``
Views                      ``make views``                        ``make views-eco``
Sign-off configuration     ``signoff/almach_dpd.toml``           ``signoff/almach_dpd_eco.toml``
Setup slack, SS (run r24)  +22.6 ps                              +14.0 ps
Hold slack, FF (run r24)   +8.7 ps                               +8.1 ps
=========================  ====================================  ====================================

The base is made from the RTL of release 1.1 (commit d210fbb, the frozen RTL of
commit 5f1c32d with a clock gate in each SRAM wrapper), the constraints in
``constraints/``, the layout settings and scripts in ``flow/``, and the
synthesis script and flow hooks in ``tools/``. ``make`` runs synthesis,
floorplan, placement, clock tree, routing and the final step, writes the
database, netlist, parasitics, merged GDS and final DEF, and then the views.
``make final`` stops before the views.

The ECO revision is the base's routed database with one ECO round applied.
``eco/timing_eco.tcl`` runs the round and ``eco/eco.mk`` holds its period,
moves and margins. The round sizes up the two leaf clock buffers of the
sequencer state and sizes down two gated leaves of the scalar unit's shift
counts, swaps the capture registers of its worst paths to SLVT, repairs setup by threshold swaps, sizes
and swaps of like pins, and adds hold buffers. It then legalizes and routes
again only what it changed. The netlist's function, floorplan, SRAMs, pins,
power grid and clock tree topology are those of the base, so the two
revisions are interchangeable in your floorplan.
*Almach-DPD timing ECO to 1.2 GHz* describes the round.

The list of touched instances is ``eco/round1_touched.tsv``, one line per
instance with the change and the cell before and after. ``make check-eco``
fails if it differs from the list that the built round wrote, and ``make
eco-record`` copies the built list over it, and writes the clock-tree cells on
it into the except list of the ECO's frozen clock tree. There is one round. In
run r23 it touched 0.54% of the base's instances and added 0.15% to the cell
area. Of its threshold swaps, 174 are capture registers.

============================  =========
Change in round 1 (run r23)   Instances
============================  =========
Threshold swap, LVT to SLVT   241
Size change                   72
Hold buffer added             310
Moved by legalization         4
All, of 115,612               627
============================  =========

Views
-----

``make views`` writes the views of the base into ``build/flow/views`` and
``make views-eco`` those of the ECO revision into ``build/flow/views_eco``, at
833.333 ps. The LEF and the Liberty views of each revision are also committed
under ``views/base`` and ``views/eco``, so that you can read them without a
build. The first line of each names the make target that wrote it, and the
sign-off compares the committed views with the ones it builds.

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
- In the views of run r23, the base model sets a minimum period of 854.4 ps
  on ``clk`` at the slow corner and the ECO model 823.5 ps. Above 1.15 GHz,
  use the ECO views.
- The kit has no layout of its SRAMs (``fakeram_256x128`` and
  ``fakeram_256x64``), so the GDS holds them as black boxes, and the sign-off's
  DRC and LVS took them as their LEF pins.

Floorplan, pins and layers
--------------------------

The die is 379.08 um by 191.70 um, with the core inset by 2.16 um on every
side. The 16 basis SRAMs stand in a row along the north edge and the seven
256x64 SRAMs along the south edge (*Almach-DPD design plan*, *Floorplan*).
Every signal pin is 0.024 um wide and 0.084 um deep, placed on a 0.096 um
grid, and both revisions have the same pins in the same places.

=====  =====  ====  ======================================  ======================
Edge   Layer  Pins  Ports                                   Span
=====  =====  ====  ======================================  ======================
West   M4     71    ``cap_*``                               y 45.228 to 70.284 um
East   M4     120   ``res_*`` (y 45.228 to 52.524 um),      y 45.228 to 81.612 um
                    ``wgt_*`` (y 74.892 to 81.612 um)
South  M5     110   ``apb_*`` data, then ``rst_n``,         x 171.948 to 193.740 um
                    ``apb_presetn``, ``apb_pclk``, ``clk``
                    (x 188.844 to 190.284 um), then
                    ``scan_*`` and ``test_mode``
North               none
=====  =====  ====  ======================================  ======================

Signal routing inside the block uses M2 to M7 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` of the flow), and M1 carries only the rails. The power
grid has M1 and M2 rails, M5 and M6 straps over the whole core and the SRAMs,
sparse M7 straps, and M8 and M9 straps, which are the supply pins.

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
Figure, base                                    Slow              Typical           Fast
==============================================  ================  ================  ================
``clk``, mean over 19,259 registers             289.1 ps          214.6 ps          172.8 ps
``clk``, range over the registers               267.9 to 304.4    199.9 to 225.6    159.7 to 182.4
``clk``, range over the 23 SRAM clock pins      217.0 to 256.9    166.6 to 187.6    138.7 to 148.7
``clk``, range over the port registers          276.3 to 302.0    205.0 to 224.6    165.1 to 181.1
``clk``, port registers, most from the mean     12.9 ps           10.0 ps           8.3 ps
``clk``, the five clock gates of ``wgt_ready``  241.1 to 242.5    179.8 to 181.1    144.6 to 145.8
``apb_pclk``, mean over 344 registers           129.7 ps          94.7 ps           75.3 ps
``apb_pclk``, range over the registers          120.6 to 138.7    88.5 to 101.6     70.0 to 81.3
``apb_pclk``, range over the port registers     122.7 to 125.3    89.0 to 91.5      70.0 to 72.3
``apb_pclk``, port registers, most from mean    7.1 ps            5.7 ps            5.3 ps
==============================================  ================  ================  ================

The ECO revision has the same figures within 0.2 ps. Its four resized tree
buffers clock the sequencer state earlier and the scalar unit's shift counts
later, and neither group faces a port.

The sign-off's own measurement in run r24 gives a ``clk`` mean of 291.8 ps
at SS, and a port skew at the 209 ``clk`` port registers of 13.6 ps in the
base and 13.7 ps in the ECO revision in functional mode, against a limit of
43.5 ps and 41.7 ps.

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
47 ps ahead of the mean at the slow corner. The sign-off of run r24
met this path in both revisions, but it is the one port whose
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

Every flop of the block is a scan flop on one of eight chains, stitched by
location. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.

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

The eight chains hold all 19,603 flops. Chains 2, 5 and 7 invert, so a bit
leaves ``scan_out`` inverted from the way it entered ``scan_in``.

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
several chains) at the typical corner in functional mode, from the sign-off of
run r24, *Release 1.1 sign-off*. They include the specification's fixed share
of 70 mW for the 23 SRAMs. The IR drop is static, with ideal supplies at the
18 M9 straps of each net, and the limit is 3% of 0.7 V (21 mV) on each rail,
shared between the block and the SoC. Release 1.0 (run r21) drew 178.8 mW in
the base and 183.4 mW in the ECO revision, with drops of up to 1.12%, because
its SRAM clock pins toggled on every edge.

=================================  ================  ================
Figure (run r24)                   Base, 1.15 GHz    ECO, 1.2 GHz
=================================  ================  ================
Workload power                     110.7 mW          112.4 mW
Of it in the 23 SRAMs              77.1 mW, 69.6%    77.2 mW, 68.7%
Clock tree and clock gates         5.6 mW            5.9 mW
Registers and logic                28.0 mW           29.3 mW
Static IR drop, VDD                0.74% (5.21 mV)   0.78% (5.44 mV)
Static IR drop, VSS                0.83% (5.83 mV)   0.87% (6.09 mV)
Left to the SoC, VDD               2.26% (15.8 mV)   2.22% (15.6 mV)
Left to the SoC, VSS               2.17% (15.2 mV)   2.13% (14.9 mV)
=================================  ================  ================

The worst drop of the base lies in the logic band under lane 2, at about
x 259 um and y 58 um, on both rails. Your grid must therefore bring each rail
to the block's straps within the share that is left to the SoC, there too.
*Almach-DPD design plan*, *Power*, breaks the workload power down by class and
by unit for both releases.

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

Open items and weaknesses
-------------------------

No item of either revision is open in the sign-off. These are listed because
they were found.

- The block is built with four lanes, the size that *Almach-DPD design plan*
  (Size) gives, so ``ID`` reads 0xA1D50004. The eight-lane configuration is
  simulated on its RTL only (run r17, *Bench at eight lanes*), and is not laid
  out.
- The mutant figure can move by a few points between runs of the same seed,
  because a mutant that the prover cannot settle in time is drawn again
  (24, 25 and 27 of 30 caught in runs r12, r14 and r16).
- In run r16, six sampled mutants survived, three of them in the control draw,
  with both bars met. None changes a port in any cycle that the specification
  lets the bench judge (*Almach-DPD verification*, *Testbench*).
