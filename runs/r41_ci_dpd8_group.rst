CI's eight-lane group on a clean clone
======================================

The eight-lane group of ``make ci`` (``scripts/run_step_groups.sh`` with the
group's steps alone) ran on a clean clone of commit c024efa while the top's
working build was laid out beside it, to see the derivative's CI steps pass on
the part 2 layouts before the final CI run (run r42)::

    [eight-lane] 13 passed, 0 failed

==================================  ========
Step                                Time
==================================  ========
Design and bench at both levels     105 s
Layouts (tile routed, top on the    498 s
early abstract)
Views, early sign-off, equivalence  194 s
Floorplan check, shift simulation   54 s
Selftests                           164 s
All 13 steps                        1,033 s
==================================  ========

The tile's flow slack is positive. CI's top on the early abstract read setup
-26.3 ps at SS from the tiles' row sums into the reduction tree and -17.9 ps
from the sequencer into the scalar unit, and passed the gate under its own
pending key, ``dpd8-abstract-top-flow-slack``: the abstract's budget model
launches the tiles' outputs at 40% of the period inside the tile, where the
routed tile launches them beside its pins. Its ``scan_out`` paths, which
missed by 205 ps on the old budget (run r35), now meet.
