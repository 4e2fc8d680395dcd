CI time with the eight-lane derivative
======================================

``.ci/run`` was run on a fresh clone of commit a626921 with an empty
environment (no HOME), on an otherwise idle machine of 15 cores. Later
commits change documents and run records only.

::

    52 passed, 0 failed
    CI rc=0 in 1704 s

It took 28.4 minutes, within the aim of 30. The two groups of steps ran side
by side:

==============  =======  ========  ==================================================
Group           Steps    Time      Longest steps
==============  =======  ========  ==================================================
four-lane       39       1,702 s   route 551 s, bench with mutants and coverage 282 s
eight-lane      13       839 s     both layouts 293 s, selftests 175 s, design and
                                   bench of both levels 123 s, early sign-off 103 s
==============  =======  ========  ==================================================

The four-lane steps set the time, as before the derivative, and the eight-lane
steps fit beside them: the tile routes on 4 threads while the top is laid out
on the tile's early abstract on 4 more, beside the four-lane flow's 8.

Two earlier attempts on fresh clones failed and were fixed before this run.
In the first, the two derivative layouts ran as one parallel make, which also
started the top's synthesis import and floorplan steps at once, and the
floorplan found no database. The layouts now run as two makes side by side.
In the second, the eight-lane bench check of the four-lane block no longer
found its lane count line, which the new parameter after it gives a comma, and
the derivative's selftests read the sign-off's outputs, which CI does not
have. The check takes the comma, and the flat timing's selftest runs in
``make signoff``.

On the abstract, CI's top reads setup -205.0 ps at SS from the tiles'
``scan_out`` to the ``scan_out`` ports, because the budget model launches the
tile's ``scan_out`` at 40% of the period inside. It is listed under the
derivative's flow slack key in signoff/pending, where the gate reads it.
