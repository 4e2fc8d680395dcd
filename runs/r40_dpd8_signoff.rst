Sign-off of the derivative's part 2 layouts, and its flat timing
=================================================================

Sign-off runs on the working builds of runs r38 and r39, each ``signoff run``
whole or with ``--only`` and its own ``--out``, one whole run at a time, and
the project's flat timing on them. The clean-clone ``make signoff`` that
records both levels is run r43.

Tile, whole sign-off (layout of run r38, try 5, commit e1cbaaf)
-----------------------------------------------------------------

::

    signoff run signoff/almach_dpd8_lane.toml -j 4 --out /var/cache/almach_so/tile1
    SIGNOFF FAIL almach_dpd8_lane (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  record       16 of 18 items passed
            fail die_area_um2: 6469.4, recorded as 7076.1 (within 142)
            fail wire_length_um: 1.0211e+05, recorded as 1.1253e+05 (within 2.25e+03)

Every check but the record passed; the record holds run r33's tile of 81.644
um and is written anew with ``--record`` in run r43. Figures: setup +26.8 ps
at SS, hold +8.2 ps at FF (+14.1 ps at SS), clock skew 25.9 ps, clock slew
22.3 ps, 15.26 mW on the workload, static IR drop 0.18% (share 1%), lines and
branches 100% and 100%, mutants 86.7% and 75.0% in control, DRC 0, LVS pass,
the equivalence of the netlist and the RTL match (268 of 7,617 compare points
on random cycles).

Top, whole sign-off (run r39, try 6)
------------------------------------

::

    signoff run signoff/almach_dpd8.toml -j 8
    SIGNOFF FAIL almach_dpd8 (not signed off): 27 passed; failed: slack, levels; open: record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row almach_dpd8:slack: remove the row
    FAIL  levels       0 of 1 items passed
            fail dpd_lane_tile: build/signoff/almach_dpd8_lane/report.json says FAIL
    PASS  goals        8 of 8 items passed

Every timing item passed (setup +10.9 ps at SS, hold +8.0 ps at FF). The slack
check failed only on the pending row of run r34, which it asks to remove, and
the levels check on the tile's report, which failed on its record. The goals
passed, the outline among them: 82,943 um² at 1.980:1. Mutants 86.7% and 100%
in control by the design's own bench alone, which binds at a release (26 of
30, 20 of 20), coverage 99.5% and 99.1%, 151.6 mW, IR drop 0.90% (share 2%),
DRC 0, LVS pass. The sign-off's clock skew reads 115.3 ps and its port skew
92.1 ps: both count the core reset synchronizer's first stage, which takes its
clock about 100 ps before the others at SS on purpose, and the state
registers, 50 ps before. The SRAM leads of this layout were 25.9 to 52.1 ps at
FF, so run r39 went on to tries 7 to 10.

Top, timing only (tries 8 to 10)
--------------------------------

::

    signoff run signoff/almach_dpd8.toml -j 8 --only slack,electrical,clocks,constrained --out /var/cache/almach_so/top8_r8
    fail setup/func/SS: -0.001501 ns (at least 0), rst_n to u_dpd.u_core_reset.u_bypass/A2
    signoff run signoff/almach_dpd8.toml -j 8 --only slack --out /var/cache/almach_so/top8_r9
    fail setup/func/SS: -0.001275 ns (at least 0), rst_n to u_dpd.u_core_reset.u_bypass/A2
    signoff run signoff/almach_dpd8.toml -j 8 --only slack,electrical,clocks --out /var/cache/almach_so/top8_r10
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed

The reset's wire bound (the period, less 40% and the latency of the register
nearest the mean arrival) read 1.5 ps short at sign-off while the flow read
+3.9 ps (try 8), and still 1.3 ps short with 10 ps of setup margin in the
routed repair (try 9), because the flow and the sign-off take another register
as the one nearest the mean, 12 ps apart in latency. With 20 ps kept on that
bound in the flow's constraints alone (try 10, commit bb439e8) every item
passed: setup +25.1 ps at SS, hold +6.2 ps at FF.

Flat timing of try 10
---------------------

``make dpd8-flat-timing`` on the tile's sign-off outputs above and the top's
of try 10 (``DPD8_SIGNOFF`` pointed at a folder that links the two)::

    flat-timing: SS func: setup 24.8 ps (boundary 48.4), hold 26.6 ps (boundary 72.8), tile registers +1.2 ps late and -0.2 ps early against the top's
    flat-timing: SS shift: setup 4211.8 ps (boundary 4211.8), hold 26.6 ps (boundary 72.8), tile registers -8.7 ps late and -9.0 ps early against the top's
    flat-timing: FF func: setup 175.6 ps (boundary 238.4), hold 4.7 ps (boundary 27.8), tile registers -4.5 ps late and -4.9 ps early against the top's
    flat-timing: FF shift: setup 4973.2 ps (boundary 4973.2), hold 6.2 ps (boundary 27.8), tile registers -11.4 ps late and -11.0 ps early against the top's
    flat-timing: PASS, no negative slack at SS func, SS shift, FF func, FF shift

No negative slack at either corner in either mode, against -18.8 ps of shift
hold in run r34. Every path into or out of a tile keeps at least 27.8 ps of
hold and 48.4 ps of setup. The tiles' registers are clocked within the top's:
+1.2 ps on the mean at SS and -4.5 ps at FF in functional mode.

The floorplan and scan check (``make dpd8-check-floorplan``) passed on the
tile of run r38 and the top of try 8 with every rule of part 2 (outline
82,943 um² at 1.980:1, 67.8% counted flat over the core after layout, no
strap of the top below M8 over a tile, 3,684 shapes of the top below M6 over
the tiles, each at a tile pin), and ``make dpd8-equiv-lane`` proved the tile
in 16 s.
