Bench at eight lanes
====================

This run was ``make bench-lanes8`` at commit 806880b, on the frozen RTL of
commit 5f1c32d built with ``LANES`` = 8 and the bench of commit 566fec2. The
bench took the lane count as a parameter of its own, which defaulted to 4 and
was passed to the design, so the sign-off bench still built four lanes. The
target ran the eight bench tests and the four seeded reruns of the sign-off's
list in the simulator, at four threads, from unknown start states.

Result: every run passed, in 12.5 s of wall time for the whole target.

.. code-block:: text

   bench-lanes8: +test=workload: passed, 6 captures, 3072 beats, 5 refits; compared 3072 residuals, 80 weight beats, 112 register reads (1.2 s)
   bench-lanes8: +test=both_resets: passed, 7 captures, 2909 beats, 5 refits; compared 2904 residuals, 74 weight beats, 169 register reads (1.1 s)
   bench-lanes8: FIGURE lanes 8 from +test=workload, limit == 8: met
   bench-lanes8: FIGURE residual_latency_cycles 19 from +test=workload, limit <= 22: met
   bench-lanes8: FIGURE capture_interval_cycles 4 from +test=workload, limit == 4: met
   bench-lanes8: FIGURE iteration_cycles 4238 from +test=workload, limit <= 4296: met
   bench-lanes8: PASS, 12 runs at 8 lanes, 12 s
   check-bench-lanes8: PASS (12 s)

The workload run timed its three refits of two, three and four iterations:

.. code-block:: text

   workload: chain 0: 2 iterations, 8527 cycles from the last beat to the first weight beat
   workload: chain 1: 3 iterations, 12765 cycles from the last beat to the first weight beat
   workload: chain 2: 4 iterations, 17003 cycles from the last beat to the first weight beat
   workload: solve time is 51 + K * 4238 cycles

Figures
-------

The four-lane column is that of the sign-off bench in Whole sign-off of both
revisions.

=====================  ===============  ===============  ============
Figure                 Eight lanes      Four lanes       Limit at 8
=====================  ===============  ===============  ============
Residual latency       19 cycles        19 cycles        22
Capture interval       4 cycles         8 cycles         4
Iteration              4238 cycles      8348 cycles      4296
Solve time             51 + K x 4238    47 + K x 8348
=====================  ===============  ===============  ============

The bench held every residual to exactly 19 cycles and the beats of an
always-valid source to exactly 4 cycles apart, and each added iteration added the
same 4238 cycles. The reference model has no lane count, and it predicted
every residual, weight beat and ``RESULT`` of the eight-lane design bit for
bit, as it does at four lanes.

At four lanes the bench of commit 566fec2 printed the same output, line for
line, as the bench of commit bfd68ba in all eight tests at seed 1 in the
simulator. The one change to a check is that ID must now read the lane count
that the bench built.

``make selftest-bench-lanes8`` failed the target on both cases in
tests/cases/lanes8, each of which the four-lane bench passes. A capture
pipeline sized for the four-lane reduction tree gave an unknown residual at
the first beat, and a bench that builds the design at its default gave
``ID reads a1d50004, expected a1d50008`` and beats 8 cycles apart.

Change after the run
--------------------

The parameter override stopped the sign-off's mutant runs, which rebuild the
design from Yosys's reading without its parameters
(``Parameter not found: 'LANES'``). The bench therefore no longer overrides the
design's parameter: its ``LANES`` gives only the lane count that ID must read,
and ``make bench-lanes8`` builds the design from a copy of the top whose
default is 8. The second bad case became an ID register that reports four lanes
at any lane count. The target, rerun on that form, passed all twelve runs with
the same figures in 9 s, and the self-test failed it on both cases.

Not checked at eight lanes: coverage, mutants, the synthesized and final
netlists, and timing, since the layout is built at four lanes. The seeded
reruns start from unknown state in the simulator, not from the random start
states that Verilator gives the sign-off's reruns.
