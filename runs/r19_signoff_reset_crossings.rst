Sign-off stopped at the test-mode resets
========================================

This run was ``make signoff SIGNOFF_FLAGS=--record`` on the layout of run r18,
*Base rebuilt with scan_en free in shift mode*. The first start, at commit
4075711, was stopped when its mutants check failed, because the bench then
passed its lane count to the design as a parameter, which the sign-off's
mutant runs cannot build (``Parameter not found: 'LANES'``). The bench was
changed at commit 62cf497. The second start, at that commit, was stopped
after twelve checks, because one had failed:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 328 s
           fail unlisted/shift: 21 crossings with no [[crossing]] entry:
           apb_presetn (asynchronous) to u_cdc.apb_rst_q (clk), rst_n
           (asynchronous) to u_weight_store.wgt_valid (clk).

With ``scan_en`` held at 1, the scan muxes had hidden these paths in shift
mode. With the enable free, the crossing search follows each reset pin
through the test-mode bypass of its synchronizer straight into the unit reset
registers, and the shift constraints still called both pins asynchronous,
with a bound on the wire and no hold check. In test mode the tester drives the
resets as ordinary inputs, so those exceptions were wrong for this mode.

A scratch session on the routed base of r18, with the exceptions taken out,
found the resets' hold short at both corners:

=========================  ========  ===========  ==============
Pin, shift mode            Corner    Endpoints    Worst hold
=========================  ========  ===========  ==============
``rst_n``                  FF        18           −28.1 ps
``apb_presetn``            FF        3            −29.8 ps
``rst_n``                  SS        18           −33.9 ps
``apb_presetn``            SS        3            −37.9 ps
=========================  ========  ===========  ==============

The fix times both resets on ``clk`` with setup and hold in shift mode, with the
port budget of every other input, so that the repairs after the tree see them
(run r20). The checks that ran before the stop passed: lock, size, placement,
structure, design, grid, bench, coverage, macros, equiv and electrical. Timing,
power, IR drop, DRC, LVS, mutants and the ECO revision were not run.
