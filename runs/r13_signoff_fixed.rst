Sign-off of the mended RTL
==========================

Two partial runs of the sign-off command (4 threads) judged the routed layout
of the RTL of commit 5f1c32d, which mends the faults of First whole sign-off.
Together they covered every check that failed there, except mutants.

.. code-block:: text

   PASS  structure    7 of 7      PASS  bench       16 of 16
   PASS  equiv        6 of 6      PASS  coverage     3 of 3
   PASS  slack       36 of 36     PASS  rtl          7 of 7
   PASS  gatesim     24 of 24     PASS  placement    4 of 4
   PASS  routing      5 of 5      PASS  power        4 of 4
   PASS  ir           2 of 2      PASS  drc          3 of 3
   FAIL  crossings    6 of 7

============================  ==============================
Figure                        Value
============================  ==============================
Setup slack, SS               +19.7 ps
Hold slack, FF                +7.2 ps
Coverage                      99.8% of lines, 99.2% of branches
Power, workload               179.1 mW, of it 144.6 mW SRAMs
Static IR drop                1.09% (7.6 mV) against 3%
============================  ==============================

The reset crossing now passes: the raw ``apb_presetn`` reaches only its
synchronizer. The one failing item was the static scan-output entry, which
the new chain order no longer needs; the configuration drops it (commit
f98bba1), and crossings was not run again after that.

Not run on this layout: mutants (see signoff/pending), lvs, clocks, electrical,
sdc, constrained and exceptions, which passed on First whole sign-off.
