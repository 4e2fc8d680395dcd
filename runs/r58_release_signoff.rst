Release sign-off of the mended RTL, first part
==============================================

Run r58 applies the release bars (``signoff run --release``) to the
configurations of release 2.2 whose record rows run r56 had written, one run
at a time, in the working build of runs r55 and r56, with nothing else on
the machine but the project's own checks. Each release run compares its
figures with runs/signoff.csv (2% of each figure, 2% of the period for a
slack).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS almach_dpd8_lane: 29 passed; not applicable: frozen, antenna, levels, goals, faults
   SIGNOFF PASS almach_dpd_eco: 31 passed; not applicable: antenna, levels, faults

=====================  ============  ============  ===================
Configuration          Started       Ended         Record check
=====================  ============  ============  ===================
almach_dpd             07:52:51      08:29:29      21 of 21 items
almach_dpd8_lane       09:30:17      09:41:33      18 of 18 items
almach_dpd_eco         10:03:28      10:41:16      21 of 21 items
=====================  ============  ============  ===================

The base's release run started at commit 94ebddc with the row that run r56
had written in the working tree, and committed unchanged in afaf476. It
compared its figures with that row and found every one equal: setup +31.2 ps SS, hold
+3.7 ps FF, 110.8 mW, 97,467 synthesized cells. The lane tile is release
2.1's byte for byte; its release run gave release 2.1's figures again (setup
+25.6 ps SS, hold +10.4 ps FF, 15.37 mW, 16,151 cells). The ECO revision's
release run compared its figures with the row of run r56 (commit 58b16a6)
and found every one equal: setup +14.3 ps SS at 833.333 ps, hold +7.3 ps FF,
112.5 mW, its frozen items unchanged against the base. The tile's run also
writes the report that the top's power, IR and levels checks read (see run
r56).

A first attempt at 07:52 asked for ``--record --release`` together on the
ECO and metal revisions and the top. The sign-off refuses that::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Not run
-------

- ``almach_dpd_metal``: neither a record nor a release sign-off of run r55's
  metal revision was run. Its own checks passed (run r56).
- ``almach_dpd8``: the release sign-off of the new top was not run; its
  record is run r56, and the flat timing of both levels misses hold by
  3.2 ps (run r56), which a hold repair of the top must close first.
- The clean-clone ``make signoff SIGNOFF_FLAGS=--release`` of the whole
  project was not run.
