Whole sign-off of the frozen RTL
================================

This was a whole run of the sign-off command, in both modes and at every
corner, on the routed base of the frozen RTL (commit 5f1c32d), with the bench
of commit a016fa9, run by ``make signoff SIGNOFF_FLAGS=--record`` at commit
a016fa9. It took 45 minutes. The layout was rebuilt afterwards with the routing
hook in its new place (commit a9545b8), and its final DEF came out byte for
byte the same, so every figure here holds for that layout too.

Result: ``SIGNOFF OPEN``, 27 checks passed, one open item, mutants.

.. code-block:: text

   PASS  lock         2 of 2      PASS  lvs          7 of 7
   PASS  design      14 of 14     PASS  corners     11 of 11
   PASS  bench       16 of 16     PASS  parasitics   3 of 3
   PASS  coverage     3 of 3      PASS  slack       36 of 36
   PASS  gatesim     24 of 24     PASS  clocks      13 of 13
   PASS  size         2 of 2      PASS  electrical  13 of 13
   PASS  equiv        6 of 6      PASS  sdc         21 of 21
   PASS  rtl          7 of 7      PASS  constrained 19 of 19
   PASS  structure    7 of 7      PASS  exceptions   3 of 3
   PASS  crossings    6 of 6      PASS  goals        3 of 3
   PASS  placement    4 of 4      PASS  routing      5 of 5
   PASS  macros      11 of 11     PASS  power        4 of 4
   PASS  grid         7 of 7      PASS  ir           2 of 2
   PASS  drc          3 of 3      OPEN  mutants      1 of 2

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
   equivalent, 1 set aside)

The project's own checks that ``make signoff`` runs afterwards all passed:
reset from an unknown start, Vt mix, lane counts, scan shift through the eight
chains, clock tree, the flow's slack gate and equivalence of the final netlist
with the RTL.

Figures
-------

==============================  ======================================
Figure                          Value
==============================  ======================================
Setup slack, func, SS           +19.7 ps (TT +239.0, FF +274.5)
Hold slack, func and shift, FF  +7.2 ps (TT +11.0, SS +21.0)
Clock skew and latency          25.4 ps, 311.9 ps
Clock-pin slew                  28.0 ps
Port skew                       10.7 ps
Power, workload                 179.1 mW, of it 144.6 mW in the SRAMs
Static IR drop                  1.09% (7.6 mV) against 3%
Coverage                        99.8% of lines, 99.2% of branches
Mutants                         25 of 30 (bar 26), 17 of 20 control
Cell area, macro area           17,355 um², 27,387 um²
Placed cells                    111,267 and 4,480 taps
DRC                             0 violations
==============================  ======================================

Diagnosis and what followed
---------------------------

The five surviving mutants sat in code that no run reached or judged: the
test-mode clock of the APB domain, a length function that only a small
largest residual value selects, and three that change no port in any cycle
that the bench judges. The bench gained three phases (commit 5745a82): a test
mode run with the APB side driven from ``clk``, a capture whose values keep
every q below 2^10, and a weight stall in the first refit after a core reset.
The pending row for mutants was then dropped. The next whole run, Whole
sign-off of both revisions, measures the new bench.

The draw of mutants moved by one between r12 and this run on the same seed
(24 and 25 caught), because a mutant that the prover cannot settle in time is
drawn again. The mutant figure can therefore move by a few points between runs.
