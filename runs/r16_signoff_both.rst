Whole sign-off of both revisions
================================

This run was ``make signoff SIGNOFF_FLAGS=--record``, started at commit
363d588. It ran the whole sign-off of the 1.15 GHz base and then of the 1.2 GHz
ECO revision, both on the routed layout of the frozen RTL (commit 5f1c32d)
with the bench of commit 5745a82, and wrote runs/signoff.csv. Each run took
about 40 minutes on the sign-off command's default thread count.

Result: ``SIGNOFF PASS`` for both.

.. code-block:: text

   SIGNOFF PASS almach_dpd: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record

The ECO revision passes one check more than the base, ``frozen``, which holds
its ports, logic, clock tree, pins, pin order and outline to the base's final
DEF. Its one listed exception, the leaf clock buffer of the sequencer state,
matches the one change to the tree.

Figures
-------

==============================  ========================  ========================
Figure                          Base, 869.565 ps          ECO, 833.333 ps
==============================  ========================  ========================
Setup slack, func, SS           +19.7 ps                  +13.2 ps
Setup slack, func, TT and FF    +239.0 and +274.5 ps      +217.0 and +256.4 ps
Hold slack, func and shift, FF  +7.2 ps                   +7.2 ps
Hold slack, func, TT and SS     +11.0 and +21.0 ps        +12.0 and +21.7 ps
Clock skew and latency          25.4 ps, 311.9 ps         29.4 ps, 311.9 ps
Clock-pin slew                  28.0 ps                   28.0 ps
Port skew                       10.7 ps                   10.7 ps
Power, workload                 179.1 mW                  183.7 mW
Of it in the SRAMs              144.6 mW                  147.7 mW
Static IR drop                  1.09% (7.6 mV)            1.12% (7.8 mV)
Coverage, lines and branches    99.8% and 99.2%           99.8% and 99.2%
Mutants, all and control        27 of 30, 17 of 20        27 of 30, 17 of 20
Cell area                       17,355 um²                17,384 um²
Placed cells                    111,267                   111,608
DRC violations                  0                         0
Cells added, resized, moved                               341, 407, 42
Nets routed again                                         1,556
==============================  ========================  ========================

The bench gives the same cycle figures at both periods: residual latency 19
cycles, capture interval 8 cycles and iteration 8,348 cycles. The ECO changes
no stage.

The sign-off's count of moved cells, 42, includes resized cells that the
placer shifted, which the ECO's own list records as size changes. Its count
of resized cells, 407, is the ECO's 229 threshold swaps and 178 size changes.

Mutants
-------

27 of 30 sampled mutants were caught, against the bar of 26, and 17 of 20
control mutants, against 14. The three survivors of the whole draw change no
port in a cycle that the specification lets the bench judge:

- ``u_vector_store.r_pending`` stuck at 1 loads the read register on idle
  cycles, and the scalar unit reads it only after a real read.
- The reset value of the status acknowledge synchronizer inverted delays the
  first status transfer after a core reset by one cycle, within the 100 ns that
  the interface allows ``STATUS`` to lag.
- The reset value of ``u_weight_store.stall_reported`` inverted is cleared at
  the start of every output phase before any beat can wait.

The three control survivors, in the weight store's sending flag, the exponent
of s and the residual register of the column pass, were simulated in all
twelve runs afterwards, and every output port matched the unchanged RTL in
every cycle (*Almach-DPD verification*).

Own checks
----------

``make signoff`` then ran the project's own checks, and all passed: reset from
an unknown start, Vt mix on four netlists and layouts, lane counts, scan shift
through the eight chains, the clock tree of each revision at both corners and
in both modes, the flow's slack gate on both revisions, the ECO's limits and
equivalence of each revision's netlist with the RTL.

The tools include had changed since the layout was built (commit 6a4cc18),
so make rebuilt the flow before the slack gate. The rebuilt final DEF equals
the signed-off one byte for byte, and the ECO round gave the same list of
touched instances. Because the base's equivalence ran before the final step
had been redone, it proved the routed database before fill (5_route.odb). The
final database of the base was proved in run r14, *Whole sign-off of the
frozen RTL*, and the sign-off's own equiv check proved both revisions here.

=========================================  ==========================
Own check                                  Result
=========================================  ==========================
Register clock arrival, SS, base           318.8 to 348.3 ps
Register clock arrival, SS, ECO            314.7 to 348.3 ps
ECO touched instances                      752 of 115,770, 0.65%
ECO cell area growth                       +0.16%
SLVT share, ECO                            17.1%
Equivalence, ECO netlist                   proved in 43 s
=========================================  ==========================
