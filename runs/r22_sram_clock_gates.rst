SRAM clock gates on the base
============================

Release 1.0 (run r21, *Release 1.0 sign-off*) drew 178.8 mW on the workload,
71.1 mW of it at the SRAM clock pins, which toggle on every edge whatever the
chip enable does. Commit d210fbb gives each SRAM wrapper a clock gate enabled
by its chip-enable register, and the flow takes each gate off ``clk`` before
the tree and hangs it on a tree branch afterwards, as it did the SRAM pins
(commit 5301bc8). This run rebuilt the base and the ECO revision from that RTL
(``make final eco``, 8 threads) and ran the sign-off's power and IR items on the
base alone (``signoff run --only power,ir``). It decided two things: the gates
bring the power under the goal, and the clock tree as built could not carry the
ECO.

RTL
---

The bench on the new RTL (``make bench-ci``, commit d210fbb) passed all 16
runs. Line and branch coverage stayed at 99.8% and 99.2%, and the mutants at
27 of 30 and 17 of 20 control mutants, the same six survivors as before.
Synthesis reported 97,647 cells in its own log; the sign-off of the same
netlist counts 97,624 synthesized cells (run r24), against 97,551 in
release 1.0.

Power
-----

=============================  ==============  ==============
Base, workload, TT             Run r21         This run
=============================  ==============  ==============
SRAM clock pins                71.1 mW         3.9 mW
Clock tree                     6.1 mW, 1,822   6.3 mW, 2,440
Registers                      12.1 mW         12.1 mW
Combinational                  15.7 mW         16.0 mW
Liberty power in all           108.8 mW        41.7 mW
With the fixed SRAM share      178.8 mW        111.7 mW
Static IR drop, worst rail     1.09%           0.64%
=============================  ==============  ==============

Clock tree
----------

The tree came out one level deeper than in run r21, with 2,396 buffers from the
tree builder against 1,776 and insertion delay of 342 to 355 ps against 322 to
338 ps (tree builder's report). Its log showed why. It holds about 48 ps of its
skew bound back for legalization and routing, so the bound of 30 ps left it
nothing, and it balanced with chains of single-load buffers. The routed base
met 869.565 ps by only +0.7 ps in the flow's report (run r21: +6.3 ps), with
3,774 hold buffers against 2,842. At 833.333 ps it missed by 35.5 ps with 1,527
instances on failing paths (run r21: 29.9 ps, 424).

The clock-tree check gave, at SS, a worst clock slew of 56.3 ps on a tree
buffer, where release 1.0's database, rebuilt in run r23, has 96.5 ps at
``sram_clock_buffer_15/A``,
and SRAM gate and SRAM pin slews of at most 37.1 and 37.7 ps against register
pins at 27.6 ps mean and 34.0 ps worst. At FF the SRAMs led their units'
registers by 24.4 to 43.9 ps, against 22.5 to 50.2 ps on run r21's database.

ECO round
---------

The worst paths at 833.333 ps run from ``u_sequencer.state`` into
``u_scalar.shift_c``, all SLVT, and the rebuilt tree clocked the launch
registers 50 ps after the gated capture registers (352 against 300 ps at SS).
Each row below is one round from the routed base, with the flow's routed setup
slack at 833.333 ps, SS.

=========================================================  ===========
Round                                                      Setup
=========================================================  ===========
As in release 1.0 (sequencer leaf to BUFx12f)              −11.1 ps
Capture leaves of the shift counts to BUFx2, leaf BUFx16f  −1.3 ps
Setup repair's area price raised to 20                     −0.4 ps
Price 40 and high effort                                   −0.5 ps
Buffering moves added                                      −1.0 ps
Buffers two and three levels above the leaf, sized up      taken back
Leaf BUFx12f, capture leaves, price 40                     +0.8 ps
=========================================================  ===========

The last round touched 694 instances (0.59%). The upper buffers were taken
back because their other registers lost setup. A margin under 1 ps was not
enough to build the release on.

A second tree
-------------

In a scratch worktree, the same base with a skew bound of 60 ps gave a tree of
1,605 buffers and nine levels, with 27.5 ps of skew and insertion delay of 298.5
to 326.0 ps. The routed base met 869.565 ps by +12.2 ps with 2,871 hold
buffers, and the ECO round reached +9.3 ps at 833.333 ps. The SRAM aim then
fell short, with leads of 12.8 to 49.0 ps, because tree levels lie about 25 ps
apart and the aim had only branches to choose from. Run r23 takes the bound and
adds a delay stage and a tap size to the aim.

Not checked
-----------

No whole sign-off ran on this base. The power of the ECO revision was not
measured.
