Base rebuilt with the resets timed in shift mode
================================================

Run r19, *Sign-off stopped at the test-mode resets*, showed that shift mode
still treated ``rst_n`` and ``apb_presetn`` as asynchronous, though the reset
synchronizers pass both pins straight through in test mode. Commit f62d65f
times them on ``clk`` with setup and hold there. This run rebuilt the base from
the clock tree on (``make final eco`` at that commit, 8 threads) and redid the
ECO round, which then needed one more step (commit 251e7e1).

Base
----

=================================  ============  ============
Flow report                        Run r18       This run
=================================  ============  ============
Setup slack, SS, routed            +11.6 ps      +6.3 ps
Hold slack, FF, func and shift     +6.8 ps       +6.8 ps
Hold buffers after the tree        1,673         1,645
Hold buffers, routed               2,756         2,842
Placed cells, taps and fill aside  111,177       110,842
Cell area                          17,323.2 um²  17,265.9 um²
SLVT share of cells                13.5%         12.7%
Router DRC markers                 0             0
=================================  ============  ============

The resets' hold in shift mode, which a scratch session on the base of r18
found short by up to 38 ps, is now met at every endpoint:

=========================  ==================  ===============  ===============
Pin, shift mode            Endpoints           Worst hold, FF   Worst hold, SS
=========================  ==================  ===============  ===============
``rst_n``                  18                  +15.9 ps         +49.9 ps
``apb_presetn``            3                   +18.7 ps         +50.6 ps
=========================  ==================  ===============  ===============

The sign-off's timing check alone (``signoff run --only slack``) on this base
gave setup +13.9 ps at SS and hold +6.8 ps at FF, over both modes and all three
corners.

ECO round
---------

On this base the round as it stood ended at −1.1 ps at 833.333 ps (flow
report). Larger setup margins and cloning or buffering moves changed nothing
(trials in a scratch folder: −1.2, −2.2 and −1.1 ps routed), since the
worst path from ``u_sequencer.state[2]`` into ``u_scalar.shift_a[3]`` is
already SLVT throughout. Its capture register was an LVT scan flop, and the
repair leaves registers alone. A scratch session that swapped the eight LVT
capture registers of paths under 5 ps to SLVT took the worst slack from
−1.2 to +3.1 ps before routing.

The round therefore swaps the capture registers of paths under the setup
margin (10 ps) to SLVT before its repair:

.. code-block:: text

   start setup -29.9 ps, hold 6.8 ps
   leaf clkbuf_leaf_64_clk of u_sequencer.state* from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   after the clock change setup -14.4 ps
   177 capture registers to SLVT, setup -12.5 ps
   after setup repair setup 1.3 ps, hold 6.8 ps
   after hold repair setup 1.3 ps, hold 9.2 ps
   touched 619 of 115589 instances (0.54%): threshold 275 size 96 added 244 moved 4
   cell area 17285.9 um2, +0.12%
   routed setup 2.7 ps, hold 9.2 ps

The sign-off's timing check alone on the ECO revision gave setup +5.4 ps at
SS and hold +9.0 ps at FF at 833.333 ps. ``make check-eco`` and ``make
check-frozen-grid`` passed, and the read-back check of the timing models passed
at both corners of both revisions. The list of touched instances is
eco/round1_touched.tsv.

Not checked here: the whole sign-off, which run r21 gives.
