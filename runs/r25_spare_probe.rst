Sign-off probe of the base with spares
======================================

Release 1.2 adds spare groups and metal revision ties to the base. Before any
other work depended on them, the routed base of commit 88d3230 (``make final
eco``, 8 threads, tree bound 60 ps, without the tree evening of run r26) was
put through the sign-off's logic and simulation checks::

    signoff run signoff/almach_dpd.toml --only structure,equiv,rtl,gatesim \
        --out build/signoff_probe -j 8

The base held 78 spare groups of 13 cells (1,014 cells on 156 tie nets) and
the four revision tie pairs, all fixed. The
final netlist that the sign-off exported from the DEF holds every spare, with
its inputs on the group's tie nets and its outputs unconnected, for example::

    DFFHQNx1_ASAP7_75t_L spare_00_01_dff (.CLK(spare_00_01_low),
        .D(spare_00_01_low));

Result
------

::

    PASS  structure    7 of 7 items passed, 42 s
            note: unread inputs that are listed: 11
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  rtl          7 of 7 items passed, 1152 s
            note: not a full proof: 1766 of 62065 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1572 s
    SIGNOFF PARTIAL almach_dpd (not signed off): 4 passed

The structure check reported no constant output. A spare's output has no net,
so it is neither an output port nor a net that a tie drives, and the tie cells
are read as sources of constants on their own nets. No ``[[allow]]`` entry is
therefore needed for the spares, and none is written, since the sign-off fails
an entry whose names match nothing. The unscanned spare flops, whose clocks are
tied low, raised nothing in equiv, rtl or gatesim: the sign-off compares
registers that the RTL holds, and the spares are not among them. The equiv
check compared with ``scan_en`` and ``test_mode`` low, as before.

The revision ties came through synthesis (``keep`` on the instances), the
floorplan's tie repair and dead logic removal (``dont_touch`` set by
``flow/core_area.tcl``) and the scan stitch's sweep (skipped by name). The rtl
check's 1766 compare points that rest on random cycles are lane accumulator
bits, which the spares do not touch.

Not checked
-----------

Only these four checks ran. No check refused anything correct, so no pending
row and no stand-in check were needed.
