Release 1.0 sign-off
====================

This run cloned commit 46e0c4c into an empty folder, with ``build`` linked to an
empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there. That built
everything from the RTL (synthesis, the flow to the routed base, the ECO
round, the views of both revisions), ran the whole sign-off of the base and of
the ECO revision with ``--record``, which wrote runs/signoff.csv, and then the
project's own checks. It then ran ``signoff run --release`` on each
configuration, in a folder of its own, so that the release bars and the record
check judged the same build. Each sign-off took about 37 minutes with the
command's default thread count, and the build about 15.

The rebuilt base and ECO revision are byte for byte the final DEFs of run r20,
*Base rebuilt with the resets timed in shift mode*, and the list of touched
instances equals eco/round1_touched.tsv.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
   SIGNOFF PASS almach_dpd_eco: 31 passed; not applicable: antenna, levels, faults   (--release)

``antenna`` has nothing to judge on ASAP7, ``levels`` and ``faults`` have no
entries (one level, no project faults), ``frozen`` applies to the ECO
revision only, and ``record`` is not judged in a run that writes the record.
The release runs judged it against the file that the first runs wrote, and
all 21 recorded figures of each revision agreed.

Figures
-------

==================================  ========================  ========================
Figure                              Base, 869.565 ps          ECO, 833.333 ps
==================================  ========================  ========================
Setup slack, func, SS               +13.9 ps                  +5.4 ps
Setup slack, func, TT and FF        +180.6 and +251.4 ps      +143.9 and +219.0 ps
Hold slack, func and shift, FF      +6.8 ps                   +9.0 ps
Hold slack, func and shift, SS      +20.1 ps                  +25.6 ps
Setup slack, shift, SS              +5.53 ns                  +5.53 ns
Clock skew and latency, SS          26.0 ps, 312.3 ps         29.2 ps, 312.3 ps
Clock-pin slew                      27.9 ps                   27.9 ps
Port skew                           14.1 ps                   15.2 ps
Power, workload                     178.8 mW                  183.4 mW
Of it in the SRAMs                  144.6 mW                  147.7 mW
Static IR drop, VDD and VSS         1.05% and 1.09%           1.08% and 1.12%
Coverage, lines and branches        99.8% and 99.2%           99.8% and 99.2%
Mutants, all and control            27 of 30, 17 of 20        27 of 30, 17 of 20
Cell area                           17,266 um²                17,286 um²
Placed cells                        110,842                   111,086
Utilization, cells with taps        63.8%                     63.8%
Die area                            72,669.6 um²              72,669.6 um²
DRC and router markers              0 and 0                   0 and 0
Cells added, resized, moved                                   244, 371, 30
Nets routed again                                             1,071
Committed views equal to rebuilt    LEF, Liberty SS and FF    LEF, Liberty SS and FF
==================================  ========================  ========================

The bench gave residual latency 19 cycles, capture interval 8 cycles and
iteration 8,348 cycles in both. The frozen check of the ECO revision passed
on ports, logic, clock tree, pins, pin order, outline and the layers V7 to M9,
with the one listed leaf buffer. The sign-off counts 371 resized cells, which
are the round's 275 threshold swaps and 96 size changes, and 30 moved cells,
which include resized cells that the placer shifted.

The surviving mutants are the six of run r16: three in the full draw
(``u_vector_store.r_pending`` stuck at 1, the reset value of the status
acknowledge synchronizer, the reset value of ``u_weight_store.stall_reported``)
and three in the control draw (the weight store's sending flag, the exponent
of s, the residual register of the column pass).

Own checks
----------

``make signoff`` then ran the project's own checks, and all passed: reset from
unknown state, Vt mix, lane count, scan shift, clock tree of both revisions,
flow slack, equivalence of both revisions with the RTL, the ECO's limits, the
frozen SRAMs and grid, the bench at eight lanes and the read-back of the
timing views of both revisions at both corners.

Not run here: the self-tests of the own checks, which CI runs.
