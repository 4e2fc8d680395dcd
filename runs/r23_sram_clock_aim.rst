SRAM clock aim on the gated base
================================

Run r22, *SRAM clock gates on the base*, left the base with a tree of 1,605
buffers at a skew bound of 60 ps, but with SRAM leads of 12.8 to 49.0 ps. This
run reworked the aim of the SRAM clock taps in ``flow/post_cts.tcl`` over five
tries, each a ``make final eco`` from the same synthesized netlist at 8 threads,
and judged each on the routed base with ``make check-clock-tree`` and the
flow's stage reports. The last try is the base and ECO revision of release 1.1.

Before
------

Release 1.0 was rebuilt from commit 46e0c4c in a scratch worktree (``make
final``, 8 threads). The routed base had the same 110,842 cells and fast-corner
hold slack (+6.8 ps) as run r21, *Release 1.0 sign-off*. The current
``check-clock-tree`` and the current stage report of the flow were then run on
that database, so that both sides of the tables below are measured alike.

Tries
-----

Each row is one try. Leads are those of the 23 SRAM clock pins over the mean
of their own unit's registers, at the fast corner on the routed base; the
window is 25 to 40 ps. Gate slew is the worst slew at an SRAM gate's clock pin
at the slow corner, where the register clock pins see 33.3 ps on average and
40.6 to 40.9 ps at worst. Setup is the routed base at 869.565 ps, SS; hold is
at FF; the ECO column gives the routed ECO revision at 833.333 ps, SS.

=====  ======================================  =============  =========  ===========  ============  ==============
Try    Change                                  Leads, FF      Gate slew  Base setup   Base hold     ECO setup
=====  ======================================  =============  =========  ===========  ============  ==============
a      delay stage beside the gate, 3 ps a     25.2 to 42.2,  60.2 ps    +11.9 ps     +6.2 ps       +10.0 ps, 472
       tap already on a branch, tap size by    7 over 40                                            touched
       distance
b      misses beyond 4 ps weighted four        24.6 to 44.9,  21.5 ps    +12.9 ps     +2.9 ps       +10.0 ps, 679
       times; delay stage always on taps       2 outside
       over 60 um; window 28 to 37 ps
c      best branch of all passes kept; aim     30.4 to 43.7,  20.2 ps    +7.8 ps      +9.0 ps       +7.0 ps, 580
       30 ps; trim sizes BUFx4f and up;        3 over 40
       SLVT trim after routing
d      as c, without the trim after routing    24.9 to 35.2,  21.2 ps    +8.0 ps      +7.7 ps       +7.0 ps, 696
                                               1 under 25
e      aim 31.5 ps within 28 to 35; the trim   25.6 to 36.6,  22.3 ps    +15.5 ps     +8.9 ps       +9.8 ps, 627
       also tries an SLVT feed                 all inside
=====  ======================================  =============  =========  ===========  ============  ==============

What each try showed:

- a: without a delay stage, a tap over 100 um away drove the gate's clock pin
  through the whole wire, 50 to 60 ps of slew at SS. The routed leads came out
  up to 6 ps above the placement estimate.
- b: the trim of the tap size chose a BUFx2 for the capture SRAM's tap, 114 um
  from its gate, and the delay stage's input then saw 109.7 ps of slew at SS,
  the block's worst clock slew.
- c: a trim after detailed routing, in the routing hook, swapped the feed of
  every SRAM to SLVT. Its own measurement read the leads 5 to 26 ps lower than
  ``check-clock-tree`` did on the same database, so it clocked SRAMs early
  that did not need it, and three ended over 40 ps. The trim was taken out;
  the cause of the difference in that session was not found.
- d: the leads at placement were aimed too low; the vector store's q SRAMs
  could not reach the aim from any branch with a tap size alone.
- e: the trim at placement tries each tap size with the feed (tap, delay
  stage, gate and pin buffer) in LVT and in SLVT, which clocks the SRAM 4 to
  6 ps earlier with the same footprints. Nine SRAMs took the SLVT feed, 33
  cells. All 23 leads lie in the window.

Leads and slews
---------------

Try e against release 1.0's database. Leads at the fast corner; pin and gate
slews at the slow corner, where release 1.0's SRAMs had no gate.

=====================================  ============  ============  ================  ================  =================
SRAM                                   Lead, 1.0     Lead, e       Pin slew, 1.0     Pin slew, e       Gate slew, e     
=====================================  ============  ============  ================  ================  =================
g_lane[0].u_lane.g_delay[0].u_basis_a  30.7          32.8          37.1              36.7              19.2
g_lane[0].u_lane.g_delay[0].u_basis_b  33.8          33.2          37.8              38.3              18.7
g_lane[0].u_lane.g_delay[1].u_basis_a  34.7          35.4          37.2              37.7              18.4
g_lane[0].u_lane.g_delay[1].u_basis_b  31.3          33.8          37.1              37.1              18.5
g_lane[1].u_lane.g_delay[0].u_basis_a  50.2          32.1          37.3              36.5              19.3
g_lane[1].u_lane.g_delay[0].u_basis_b  43.3          34.6          38.3              36.6              18.1
g_lane[1].u_lane.g_delay[1].u_basis_a  39.7          31.5          37.2              36.5              18.3
g_lane[1].u_lane.g_delay[1].u_basis_b  35.4          33.2          38.0              36.7              18.4
g_lane[2].u_lane.g_delay[0].u_basis_a  40.3          35.1          36.8              33.1              18.9
g_lane[2].u_lane.g_delay[0].u_basis_b  38.0          36.6          36.9              32.4              17.5
g_lane[2].u_lane.g_delay[1].u_basis_a  39.4          34.3          36.7              36.6              18.8
g_lane[2].u_lane.g_delay[1].u_basis_b  35.7          33.8          37.7              37.3              18.4
g_lane[3].u_lane.g_delay[0].u_basis_a  41.3          34.4          37.5              31.9              16.8
g_lane[3].u_lane.g_delay[0].u_basis_b  37.7          36.2          38.0              36.6              18.6
g_lane[3].u_lane.g_delay[1].u_basis_a  35.2          32.2          38.0              32.0              16.8
g_lane[3].u_lane.g_delay[1].u_basis_b  30.6          33.8          38.6              33.3              16.4
u_capture.u_store_a                    22.5          29.9          37.0              32.1              16.4
u_capture.u_store_b                    26.4          27.4          37.7              37.4              18.0
u_vector_store.u_q_a                   30.0          31.5          37.5              32.2              22.3
u_vector_store.u_q_b                   43.5          30.7          37.5              33.0              21.1
u_vector_store.u_r_a                   33.9          27.6          37.5              37.3              18.7
u_vector_store.u_r_b                   33.7          25.6          37.6              37.7              18.5
u_weight_store.u_store                 38.9          32.3          37.4              32.7              13.5
=====================================  ============  ============  ================  ================  =================

Hold at the SRAM inputs and hold buffers
----------------------------------------

From the flow's report on the routed base at FF, on the 2,726 SRAM inputs other
than the clock pins. A hold buffer in front of an SRAM input is one whose
output reaches that input.

=====================================  ==================  ==================
Figure, routed base, FF                Release 1.0         Try e
=====================================  ==================  ==================
Hold slack at the 2,726 SRAM inputs    +9.9 ps             +9.6 ps
Hold buffers in front of SRAM inputs   192                 165
Hold buffers in all                    2,842               2,837
Hold slack, whole block                +6.8 ps             +8.9 ps
Clock tree buffers                     1,822               1,671
Cells                                  110,842             111,109
=====================================  ==================  ==================

Clock slews
-----------

At the slow corner the register clock pins see 33.3 ps on average and 40.6 ps
at worst (release 1.0: 31.9 and 40.6 ps). The SRAM clock pins see 31.9 to
38.3 ps (release 1.0: 36.7 to 38.6 ps) and the SRAM gates' clock pins 13.5 to
22.3 ps. The worst clock slew in the block is 65.7 ps at
``sram_clock_delay_8/A``, the input of a delay stage at the end of a 115 um
tap wire, where release 1.0 had 96.5 ps at ``sram_clock_buffer_15/A``. At the
fast corner the register pins see 18.6 ps on average and 24.0 ps at worst, and
the worst clock slew is 57.7 ps at ``sram_clock_tap_1/A``, a tap's input on a
branch (release 1.0: 52.1 ps at ``sram_clock_buffer_15/A``). The constraints
set no clock slew limit; the sign-off's clock-pin slew item judges the register
and SRAM pins.

SRAM gate enable
----------------

The enable of each SRAM gate is its SRAM's chip-enable register. At 833.333 ps
and SS, on the routed base with the early taps, the worst setup slack at the 23
gates' enable pins is +380.5 ps (+416.7 ps at 869.565 ps). The stage report
gives it as ``sram_gate_setup_wns_ps``.

ECO round
---------

On try e the base missed 833.333 ps by 20.7 ps with 507 instances on failing
paths. The round sized the sequencer state's two leaf buffers
(``clkbuf_leaf_46_clk``, ``clkbuf_leaf_47_clk``) up to BUFx12f and the gated
leaves of the scalar shift counts (``clkbuf_0__022218_``,
``clkbuf_0__022219_``) down to BUFx2, which brought the miss to 7.2 ps, and
repair then closed it. It touched 627 of 115,922 instances (0.54%): 241
threshold swaps, 72 sizes, 310 hold buffers and 4 moved cells. The routed
revision met 833.333 ps by +9.8 ps with +8.1 ps of hold at FF. ``make
eco-record`` wrote the four tree buffers into the except list of the frozen
clock tree.

Not checked
-----------

This run ran no sign-off; the sign-off of this base and revision, power
included, is run r24, *Release 1.1 sign-off*. The trim after routing of try c
is not in the flow, and the difference between its measurement and that of
``check-clock-tree`` was not explained.
