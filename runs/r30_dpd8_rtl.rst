Eight-lane derivative RTL and the released netlists
===================================================

The derivative adds two files (``dpd_lane_tile``, ``almach_dpd8``) and changes
two shared ones. ``almach_dpd`` gains the parameter ``LANE_TILES``: with it
set, a second generate loop places ``dpd_lane_tile`` as
``g_tiles.g_lane[L].u_lane``, and the four-lane loop ``g_lane`` runs zero
times. ``dpd_sequencer`` gains ``CMD_STAGES``, which issues the capture
command one cycle earlier and lengthens the row drain by one cycle, for the
tile's command register. Both parameters default to the released behaviour.

Released netlists
-----------------

Before the change, the sha256 of the three synthesized netlists of release
1.2 were taken from the working build of run r28 (the ECO revision signs off
the base's synthesized netlist, so two files cover three configurations).
After the change, both were synthesized again from the changed RTL in a
separate build folder (``make synth`` and the metal synthesis with
``BUILD=/var/cache/almach_r30_sha``, 4 threads)::

    d01464868bdf8c405d210a74e0e9caadfb8a4b7c72aa3372fdd3c57f292cf8cb  base and ECO, release 1.2
    d01464868bdf8c405d210a74e0e9caadfb8a4b7c72aa3372fdd3c57f292cf8cb  base and ECO, after the change
    53430d60ace8b849c7e78b53596aab70c5546c7eed9d0cedaa5d99cfdd6469da  metal, release 1.2
    53430d60ace8b849c7e78b53596aab70c5546c7eed9d0cedaa5d99cfdd6469da  metal, after the change

The netlists are byte for byte those of release 1.2, so the three released
configurations keep their layouts and sign-off runs, and nothing is rebuilt.

The sign-off's function checks of ``almach_dpd`` were run again on the changed
RTL, since a mutant draw follows the text of the expressions::

    signoff run signoff/almach_dpd.toml --only design,bench,coverage,mutants --out build/r30_fn4

    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 315 s

Mutants were caught at 90% over all modules and 85% in control logic. The six
survivors are those that release 1.2 lists (three in control logic: the
weight store's sending flag, the exponent of s and the column pass's rounded
residual).

Eight-lane bench
----------------

The locked bench, generated with its lane count at 8 and the design's name at
``almach_dpd8``, passed its workload, registers and framing runs on the first
try with the simulator (4 threads)::

    FIGURE lanes 8
    FIGURE iteration_cycles 4243
    FIGURE capture_interval_cycles 4
    FIGURE residual_latency_cycles 19

A first version that also delayed the capture unit's residual by the added
stage failed every residual at latency 20, since the bench holds the latency
at exactly 19. The capture command is instead issued one cycle earlier, so it
reaches the lanes at the same edge as before and the tree's sums return at the
same edge. The iteration grows by 5 cycles against the flat eight-lane RTL
(4,238), through the longer row drain.
