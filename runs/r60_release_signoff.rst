Release sign-off of the mended RTL, second part
===============================================

Run r60 applies the release bars (``signoff run --release``) to the two
configurations of release 2.2 that run r58 left: the metal revision, whose
record run r59 wrote, and the eight-lane top laid out again in run r59, whose
record run r59 wrote too. Each ran alone in the working build of runs r55 to
r59, with only the project's own checks beside it, and compared its figures
with runs/signoff.csv (2% of each figure, 2% of the period for a slack).
Together with run r58 (base, ECO revision and the unchanged tile), every
configuration of release 2.2 has now passed the release bars.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd_metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd8: 31 passed; not applicable: frozen, antenna, faults

=====================  ============  ============  ===================
Configuration          Started       Ended         Record check
=====================  ============  ============  ===================
almach_dpd_metal       12:32         13:18         21 of 21 items
almach_dpd8            13:19         13:44         22 of 22 items
=====================  ============  ============  ===================

The metal revision's release run started at commit 0880222 and compared its
figures with the row of run r59 (commit 0880222): every figure equal, setup
+14.3 ps SS at 833.333 ps, hold +7.3 ps FF, 112.5 mW, IR 0.68% (4.75 mV),
clock skew 34.9 ps, clock-pin slew 46.3 ps at TT, coverage 99.8% of lines
and 99.2% of branches, mutants 26 of 30 and 17 of 20, all eleven frozen
items unchanged against the 1.2 GHz revision, equivalence of all 154 outputs,
19,626 registers and 2,749 macro inputs with the patched RTL's netlist, 0
DRC violations.

The top's release run started at commit 903f33d and compared its figures
with the row of run r59 (commit df945fd): every figure equal, setup +19.2 ps
SS (``rst_n`` into the core reset synchronizer's first stage), hold +10.5 ps
FF, 151.3 mW, IR 1.04%, clock skew 87.6 ps, 33,809 synthesized and 46,475
placed cells, cell area 6,782.8 um², 0 DRC violations. Its power, IR and
levels checks read the tile's report of run r58. The run rewrote the top's
sign-off folder with the same layout, so the derivative's own checks of run
r59 (flat timing, hand-off views, IR sum) stand for it.

Not run
-------

- The clean-clone ``make signoff SIGNOFF_FLAGS=--release`` of the whole
  project, which would show the release from one command in an empty build.
  The five configurations were signed off one run at a time in the working
  build instead (runs r58 and r60), since the whole make takes about three
  and a half hours on this machine and a sign-off run must not share it with
  CI.
