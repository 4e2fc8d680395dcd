Release 1.2 sign-off
====================

This run cloned commit 0a5b7d0 into an empty folder and built there, at 8
threads, every prerequisite of ``make signoff``: synthesis, the flow to the
routed base, the ECO round, the metal round, the views of the three revisions,
the design descriptions of the ECO and metal revisions and the synthesis of
the patched RTL. The three final DEFs are byte for byte those of run r28,
*Release 1.2 figures*, and the list of touched instances equals
eco/round1_touched.tsv. The clone then moved to commit 91f5059, which adds only
run r28's figures in runs/signoff.csv, its power breakdowns and the documents,
and ran ``signoff run --release`` on each configuration in turn. The project's
own checks of ``make signoff`` ran beside the first of these runs in the same
clone. signoff/pending was empty. The flow's part took about 35 minutes, while
run r28's last sign-off run and a CI run shared the machine.

``make signoff`` itself runs each configuration without the release bars and
then the own checks. Those plain runs are run r28's, made with ``--record`` on
the same DEFs in the working build, so this run went straight to the release
bars, whose record check compares every figure with run r28's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS almach_dpd_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS almach_dpd_metal: 31 passed; not applicable: antenna, levels, faults

``antenna`` has nothing to judge on ASAP7, ``levels`` and ``faults`` have no
entries, and ``frozen`` applies to the ECO and metal revisions only. The record check held all 21 recorded figures of
each configuration to run r28's, and every one agreed. The runs took about 30,
33 and 29 minutes with the command's default thread count, and the own checks
8 minutes beside the first.

Own checks
----------

All passed: ``project-checks`` (reset from an unknown start, threshold mix,
lane count, scan shift, clock tree), ``check-flow-slack``, ``equiv``,
``check-eco``, ``check-eco-exception``, ``check-frozen-grid``, ``equiv-eco``,
``check-clock-tree-eco``, ``bench-lanes8``, ``check-views``,
``check-views-eco``, ``check-eco-metal``, ``equiv-metal``,
``check-views-metal`` and ``metal-bench``::

    equiv: PASS, 6_final.odb is equivalent to the RTL of commit 91f5059
    equiv: PASS, 6_final.odb is equivalent to the RTL of commit 91f5059 patched in build/metal/src
    eco: touched instances 892 of 116571, 0.77%, limit 5%: pass
    metal-bench: PASS, 12 runs, 16 s

Not checked
-----------

``.ci/run`` was not repeated on commit 91f5059, whose changes from commit
0a5b7d0 are records and documents; it passed 39 of 39 steps on 0a5b7d0.
