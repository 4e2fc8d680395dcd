Release 1.1 sign-off
====================

This run cloned commit b6f9264 into an empty folder, with ``build`` linked to
an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` there. That
built everything from the RTL (synthesis, the flow to the routed base, the ECO
round, the views of both revisions), ran the whole sign-off of the base and of
the ECO revision with ``--record``, which wrote runs/signoff.csv, and then the
project's own checks; it took 75 minutes in all. It then ran ``signoff run
--release`` on each configuration, in a folder of its own, so that the release
bars and the record check judged the same build. signoff/pending was empty.

The rebuilt base and ECO revision are byte for byte the final DEFs of run r23,
*SRAM clock aim on the gated base* (try e), and the list of touched instances
equals eco/round1_touched.tsv (``check-eco``).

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
all 21 recorded figures of each revision agreed. Each release run took about
37 minutes with the command's default thread count.

Figures
-------

==================================  ========================  ========================
Figure                              Base, 869.565 ps          ECO, 833.333 ps
==================================  ========================  ========================
Setup slack, func, SS               +22.6 ps                  +14.0 ps
Setup slack, func, TT and FF        +185.8 and +254.3 ps      +164.0 and +232.6 ps
Hold slack, func and shift, FF      +8.7 ps                   +8.1 ps
Hold slack, func and shift, SS      +22.8 and +23.2 ps        +23.5 and +22.1 ps
Setup slack, shift, SS              +5.51 ns                  +5.50 ns
Clock skew and latency, SS          37.9 ps, 291.8 ps         38.2 ps, 292.0 ps
Clock-pin slew, TT                  27.0 ps                   41.1 ps
Port skew, func, SS                 13.6 ps                   13.7 ps
Power, workload                     110.7 mW                  112.4 mW
Of it in the SRAMs                  77.1 mW                   77.2 mW
Static IR drop, VDD and VSS         0.74% and 0.83%           0.78% and 0.87%
Coverage, lines and branches        99.8% and 99.2%           99.8% and 99.2%
Mutants, all and control            27 of 30, 17 of 20        27 of 30, 17 of 20
Synthesized cells                   97,624                    97,624
Cell area                           17,296 um²                17,322 um²
Placed cells                        111,109                   111,419
Utilization, cells with taps        63.8%                     63.9%
Die area                            72,669.6 um²              72,669.6 um²
DRC and router markers              0 and 0                   0 and 0
Committed views equal to rebuilt    LEF, Liberty SS and FF    LEF, Liberty SS and FF
==================================  ========================  ========================

Release 1.0 (run r21, *Release 1.0 sign-off*) drew 178.8 and 183.4 mW, met
setup by +13.9 and +5.4 ps and hold by +6.8 and +9.0 ps, and had a clock skew
of 26.0 and 29.2 ps.

Power
-----

``make power-breakdown RUN=r24`` on each revision's sign-off folder and
``make power-table`` wrote the tables of *Almach-DPD design plan*, *Power*,
from runs/power/r24_base.csv and r24_eco.csv beside those of run r21. The
breakdowns add up to the sign-off's power within 0.05 mW. Base, before and
after:

=========================  ==============  ==============
Class, base, workload, TT  Run r21         Run r24
=========================  ==============  ==============
SRAM clock pins            71.1 mW         3.9 mW
SRAM access and leakage    3.5 mW          3.2 mW
Fixed SRAM share           70.0 mW         70.0 mW
Registers                  12.1 mW         12.1 mW
Clock gates                0.3 mW, 921     0.3 mW, 944
Clock tree                 6.1 mW, 1,822   5.3 mW, 1,671
Combinational              15.7 mW         15.9 mW
Total                      178.8 mW        110.7 mW
=========================  ==============  ==============

The ECO revision gives 74.2 against 4.1 mW at the SRAM clock pins and 183.4
against 112.4 mW in all.

Mutants
-------

The six survivors are those of runs r16 and r21 (*Almach-DPD verification*).
One mutant of the new RTL, the vector store's SRAM gate enable held at 1, was
set aside by the sign-off. It clocks the SRAM on every edge, which changes the
power and not the function, so no bench run can catch it; the power item is
what shows such a fault.

Own checks
----------

``make signoff`` then ran the project's own checks, and all passed: reset from
an unknown start, Vt mix, lane counts, scan shift through the eight chains with
every clock gate's test enable on ``scan_en``, the clock tree of each revision
at both corners and in both modes, the flow's slack gate, equivalence of each
revision's netlist with the RTL, the ECO's limits and its clock-tree exception,
the frozen SRAMs and grid, the bench at eight lanes (19, 4 and 4,238 cycles,
12 of 12 runs) and the read-back of both revisions' views.

Open
----

The clock skew of 37.9 and 38.2 ps is above the plan's tree target of about
30 ps; no locked limit judges it, and skew at the port registers is 13.6 and
13.7 ps against 43.5 and 41.7 ps. The ECO's BUFx2 leaves give 61.9 ps of clock
slew at SS at their registers (``check-clock-tree-eco``).

Test command
------------

``.ci/run`` with an empty ``HOME`` on a fresh clone of commit 4b4a71a, which
differs from the release commit in documents and run records only, passed all
33 steps of ``make ci`` in 24 minutes.
