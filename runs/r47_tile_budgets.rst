The lane tile's port budgets from what it needs
===============================================

Release 2.0 gave every spine port of ``almach_dpd8_lane`` 40% of the
833.333 ps period inside the tile, ``scan_out`` 15% and the scan inputs 60%,
and CI's top on the tile's early abstract, whose timing model comes from those
budgets, missed setup by 26.3 ps at SS on the row sums into the reduction
tree (run r41). Run r47 measures what the routed tile needs on each group's
paths and sets the budgets from it (*Almach-DPD design plan*, *Lane tile
floorplan*).

Measurement
-----------

``scripts/dpd8_port_needs.tcl`` (``make tile-port-needs``) loads the routed
tile with the slow libraries and the sign-off's parasitics (the hand-off
``SS.spef``, byte for byte the sign-off's), reads the tile's functional
constraints with ``scan_en`` free as in the flow, and takes for each group the
worst setup slack of the paths from its inputs or to its outputs. The delay
inside the tile, counted from the mean clock arrival at its registers with
the 25 ps setup uncertainty, is the group's inside share less that slack.
``cmd[105]``, which eight lanes leave unread, has no path and is named and
left out.

On the release 2.0 tile (the layout of run r45):

==================  ======  =============  ============  ============  ========
Group               Ports   Inside share   Worst slack   Needed        Worst port
                            (release 2.0)                inside
==================  ======  =============  ============  ============  ========
``rst``             1       333.3 ps       141.3 ps      192.0 ps      ``rst``
``cmd``             109     333.3 ps       121.3 ps      212.0 ps      ``cmd[30]``
``basis_in``        128     333.3 ps       40.8 ps       292.5 ps      ``basis_in[96]``
``basis_out``       128     333.3 ps       48.7 ps       284.6 ps      ``basis_out[24]``
Row sums            98      333.3 ps       102.3 ps      231.1 ps      ``sum_im[22]``
Lengths             7       333.3 ps       131.6 ps      201.7 ps      ``max_valid``
``scan_out``        1       125.0 ps       9.7 ps        115.3 ps      ``scan_out``
``scan_in``,        2       500.0 ps       54.5 ps       445.5 ps      ``scan_en``
``scan_en``
==================  ======  =============  ============  ============  ========

The outputs do not leave beside their pins as the 2.0 plan said: the worst
``basis_out`` path is launched 34 ps after the mean arrival, passes two hold
buffers and an inverter that drives 24 fF at a 155 ps edge, and reaches the
pin 250 ps after the mean; the worst ``basis_in`` path runs through four
gates of the delay line's input multiplexer.

Budgets
-------

Each group keeps its need plus 15 ps, rounded up to a whole percent of the
period: ``rst`` 25%, ``cmd`` 28%, ``basis_in`` 37%, ``basis_out`` 36%, row
sums 30%, lengths 27%, ``scan_out`` 16%, ``scan_in`` and ``scan_en`` 56%.
The top gets the rest. The shares stand in
``signoff/almach_dpd8_lane.budgets.toml``, which the sign-off holds the
tile's constraints to, and in ``constraints/tile_func.sdc``; the early
abstract's model is written from the toml file by
``flow/tile/budget_model.py``. The row sums lose 83.3 ps inside.

The tile laid out again
-----------------------

The tile was synthesized and laid out again on the new constraints (working
build, 4 threads), and its views and hand-off views rewritten. ``make
tile-port-needs`` on the new tile:

==================  =============  ============  ============
Group               Inside share   Worst slack   Needed
==================  =============  ============  ============
``rst``             208.3 ps       30.6 ps       177.8 ps
``cmd``             233.3 ps       37.7 ps       195.7 ps
``basis_in``        308.3 ps       31.6 ps       276.7 ps
``basis_out``       300.0 ps       30.1 ps       269.9 ps
Row sums            250.0 ps       51.2 ps       198.8 ps
Lengths             225.0 ps       53.8 ps       171.2 ps
``scan_out``        133.3 ps       13.3 ps       120.0 ps
``scan_in``,        466.7 ps       46.8 ps       419.9 ps
``scan_en``
==================  =============  ============  ============

Every group meets its budget, all but ``scan_out`` with more than the 15 ps
margin. ``scan_out`` keeps 13.3 ps: the register that ends the chain, chosen
at the scan stitch for its early clock and held against repair, came out 23
ps after the reference register of the output delay once the tree was built.

The sign-off's timing checks of the new tile (``signoff run
signoff/almach_dpd8_lane.toml --only timing``, own output folder) passed:
setup +22.8 ps at SS (release 2.0: +26.8), hold +10.4 ps at FF (+8.2), clock
skew 25.0 ps, port skew 13.5 ps. The flow's own routed report reads setup
+12.9 ps at SS, on ``scan_out``.

The tile grew: 16,088 placed cells against 15,327, 2,387.8 um² against
2,329.5 (+2.5%). Synthesis gave 13,498 cells against 13,069 on the tighter
port delays (synthesized class 13,281 against 12,821), the setup repair 976
cells against 923, and the hold repair 1,015 buffers against 764. Why the
hold repair grew was not traced.
