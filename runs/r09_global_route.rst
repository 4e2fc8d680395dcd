Global route and the lanes away from their SRAMs
================================================

Lane regions made timing worse (Lane regions under the basis SRAMs), so the
lanes lie where placement puts them, and every basis SRAM's read data leaves
the north end of its pin channel for logic up to 200 um away. This run asked
whether global routing takes that. Each decision below followed a look at
the congestion report over the layout and at the estimated routing demand
(RUDY) of the placement. The RTL is that of commit c0966b9 up to the last
table.

First route
-----------

The first global route overflowed the derated capacity by 508 tracks, 446 of
them on M6, every one in a box from x 320 to 360 um and y 100 to 191 um: over
the last basis pair and the east margin beside it.

.. code-block:: text

   M6   1127591   317931   28.20%   2 / 0 / 446
   Total          7935214  1793109   22.60%   7 / 0 / 508

The nets in the report were the read data of lane 3's SRAMs and their write
data. Placement had put lane 3's read multiplexers (AO332 cells at x 347 um,
y 182 to 188 um) in the margin east of the basis row, level with the read
pins at the far end of the channels. Those wires then cross the last SRAMs
eastward, and over an SRAM M6 is the only horizontal layer.

Fixes
-----

=================================================  ================  ==============
Change                                             Derated overflow  Short of tracks
=================================================  ================  ==============
First route                                        508               0
Soft placement blockage over the east margin       43                0
The same, M6 derated by 15% in place of 25%        1                 0
=================================================  ================  ==============

The blockage is soft because the margin's rows hold tap and end cells, and a
hard one stopped legalization. With it, lane 3's read logic lies south of the
row like the other lanes', and its read data runs down the channels on M5
and M7. The 43 tracks left lay over the vector store's q pair and at the
mouth of lane 3's channel below the basis row, again on M6, on edges that all
had free tracks. M6 is 22% used over the die, so a derate of 15% on it alone
leaves detailed routing its room.

The router stops adding iterations once every edge over the derated capacity
still has free tracks. The flow therefore passes global routing when no edge
is short of tracks, and reports what lies over the derated capacity.

On the RTL of commit 0f41ad3
----------------------------

The first route of the final flow, which times the shift mode beside the
functional one (Routed base and hand-off):

.. code-block:: text

   M2   1083709   190060   17.54%   1 / 0 / 6
   M4   1175557   399522   33.99%   1 / 0 / 6
   M7   1259463   203590   16.16%   0 / 1 / 1
   Total          8227499  1752628   21.30%   2 / 1 / 13

After the repair on the global routes, 9 edges lie over the derated capacity
by 9 tracks, all with free tracks, and none is short of tracks. The wire
length is 1,251,129 um. Detailed routing then finished with no DRC marker.

=================================  ==============  ==============
Figure at global route             Slow corner     Fast corner
=================================  ==============  ==============
Setup WNS                          +19.7 ps        +225.0 ps
Setup TNS                          0               0
Hold WNS                           +25.2 ps        +8.6 ps
Hold slack at SRAM inputs          73.4 ps         18.0 ps
=================================  ==============  ==============

The design then holds 114,091 cells without taps, of them 3,295 hold
buffers, 1,309 of which this step's repair added.

Not checked
-----------

Timing here rests on the global routes; the routed figures are in Routed base
and hand-off.
