Record sign-off of the mended RTL
=================================

Run r56 writes the sign-off's figures of run r55's layouts to
runs/signoff.csv, each configuration in a run of its own with ``--record``,
in the working build of run r55. The lane tile's row stays as release 2.1
wrote it, since its layout and views are byte for byte release 2.1's.

The first attempt was ``make signoff SIGNOFF_FLAGS=--record`` at commit
2fafc60. Its base run passed (05:52 to 06:53), but CI (run r57) ran beside it,
and during the ECO revision's run the kernel killed the sign-off's main
process when memory ran out (07:05). The make ended there, so its own checks
and the derivative's part did not run. The remaining rows were written by
single runs afterwards, with nothing else but the project's own checks
beside them, and the own checks of ``make signoff`` were run by hand in the
same build (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS almach_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS almach_dpd_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS almach_dpd8: 30 passed; not applicable: frozen, antenna, faults, record

``--record`` turns the record check into writing, so it is not applicable in
these runs. The base ran from 05:52 to 06:53 beside CI, the ECO revision
from 08:29 to 09:06 and the top from 09:41 to 10:03. The top's first record
run (09:06 to 09:28) failed its power, IR and levels checks, which read the
tile's sign-off report, since no tile run had written one in this build::

    error run: macro.report: there is no file build/signoff/almach_dpd8_lane/report.json

The tile's release run (run r58) wrote it, and the top's second record run
passed and wrote the row again. The metal revision was not recorded in this session (see *Not
run*).

Figures
-------

=================================  ===============  ===============  ===============
Figure                             Base             ECO revision     Top, almach_dpd8
=================================  ===============  ===============  ===============
Setup slack, SS                    +31.2 ps         +14.3 ps         +18.2 ps
Hold slack, FF                     +3.7 ps          +7.3 ps          +9.4 ps
Shift setup, SS                    +5.53 ns         +5.53 ns         +4.68 ns
Clock skew (sign-off)              35.3 ps          34.9 ps          73.8 ps
Clock-pin slew, TT                 26.6 ps          46.3 ps          28.1 ps
Port skew, func, SS                18.0 ps          18.0 ps
Workload power, TT                 110.8 mW         112.5 mW         151.3 mW
Static IR drop, VDD / VSS          0.63% / 0.65%    0.66% / 0.68%    0.95% / 1.01%
Synthesized cells                  97,467           97,467           33,809
Placed cells                       111,567          111,878          46,334
Cell area                          17,355.1 um²     17,380.5 um²     6,741.8 um²
Mutants, all and control           26/30, 17/20     26/30, 17/20     26/30, 20/20
Coverage, lines, branches          99.8%, 99.2%     99.8%, 99.2%     99.5%, 99.1%
DRC, router markers                0, 0             0, 0             0, 0
=================================  ===============  ===============  ===============

The top's sign-off clock figures: ``clk`` mean arrival 364.9, 281.8 and
237.3 ps at SS, TT and FF (release 2.1: 314.7, 241.5 and 202.5 ps),
``apb_pclk`` 166.6 ps at SS. The top's tree is deeper on the new placement,
as release 2.1's weakness foresaw; the flow's own register latency at SS
moved from 339.2 to 357.3 ps (run r55).

Base against release 1.2 (run r28): setup +31.2 ps against +21.6 ps, hold
+3.7 ps against +7.8 ps at FF, clock skew 35.3 ps against 29.8 ps, power
110.8 mW against 110.7 mW, IR drop 0.65% against 0.61%, 97,467 synthesized
cells against 97,615. The hold margin at FF is the thinnest the base has had
since release 1.0; it is positive at every corner and mode.

Mutants
-------

The base's draw caught 26 of 30 mutants over all modules (bar 26) and 17 of
20 in control logic (bar 14). The three control survivors and three of the
four others are those of run r16. The fourth holds bit 0 of the rounded value
at 1 in ``round_sat24``'s comparison with 2\ :sup:`23` − 1, which cannot
change the answer because the bound is odd. A SAT proof of the function
against the mutant over all 2\ :sup:`32` inputs (``sat -prove`` on both
functions read by the synthesis front end) found no difference, and the same
proof with bit 23 forced instead found one::

    SAT proof finished - no model found: SUCCESS!
    SAT proof finished - model found: FAIL!

Own checks
----------

Every own check of ``make signoff`` for the three four-lane revisions passed
in the working build: ``check-reset-x``, ``check-vt-mix``, ``check-lanes``,
``check-scan-shift``, ``check-clock-tree`` of the base and the ECO revision,
``check-flow-slack``, ``equiv``, ``check-eco``, ``check-eco-exception``,
``check-frozen-grid``, ``equiv-eco``, ``bench-lanes8``, ``check-views`` of
the three revisions, ``check-eco-metal``, ``equiv-metal`` and
``metal-bench``. ``equiv-metal`` first ended without an answer within its
300 s budget while a sign-off run held the machine, and passed when run
again::

    equiv: INCONCLUSIVE after 303 s, exit 2, 154 outputs and 2749 macro pins compared
    equiv: PASS, 6_final.odb is equivalent to the RTL of commit 94ebddc patched in build/metal/src

The clock-tree check of the base puts the SRAM leads at FF at 22.2 to 40.6 ps
(plan 25 to 40 ps; release 1.2 28.9 to 49.8 ps).

The derivative's own checks of ``make signoff`` ran after the top's record
and the tile's release runs, on their sign-off outputs. All passed but the
flat timing: ``selftest-dpd8-flat-timing``, ``dpd8-equiv-lane``,
``dpd8-equiv-top``, ``dpd8-check-floorplan``, the shift simulation of the 8
chains on the flat netlist, ``dpd8-ir-sum`` (1.201% of 3%), ``dpd8-bench``
(12 runs, 4 goals met), ``dpd8-reset-x``, ``dpd8-flow-slack`` and
``check-handoff-dpd8`` of both levels, with its self-test. The flat timing
failed::

    flat-timing: SS func: setup 31.0 ps (boundary 44.1), hold 27.2 ps (boundary 77.5), tile registers -5.1 ps late and -6.0 ps early against the top's
    flat-timing: FF func: setup 190.5 ps (boundary 231.5), hold 10.3 ps (boundary 31.2), tile registers -10.2 ps late and -9.5 ps early against the top's
    flat-timing: FF shift: setup 5195.0 ps (boundary 5195.0), hold -3.2 ps (boundary 31.2), tile registers -17.3 ps late and -15.8 ps early against the top's
    flat-timing: FF shift hold slack -3.2 ps from rst_n to u_dpd.u_core_reset.u_sync.first_stage$_DFF_P_/D, worst boundary path 31.2 ps

The failing path starts at the ``rst_n`` port, whose input delay the
constraints count from the mean clock arrival of the registers. The flat
session takes that mean over the top's and the tiles' registers, and the
tiles' registers lie 17.3 ps earlier than the top's at FF in shift mode, so
the port's data arrive earlier than in the top's own sign-off, which reads
+9.4 ps; the reset synchronizer's first stage is clocked early on purpose
(release 2.1). It stands in signoff/pending as ``dpd8-flat-timing`` and needs
a hold repair of the top. Every path across the tile boundary keeps at least
31.2 ps of hold.

Not run
-------

- The metal revision's record sign-off; its own checks passed.
- ``make power-breakdown`` and ``make power-table``: the plan's power tables
  stay those of release 1.2 (run r28) and release 2.1 (run r50).
- ``make dpd8-integration-figures``: the derivative's integration figures
  stay those of release 2.1; the top's clock now arrives about 50 ps later
  at SS (above).
