Hand-off views of the eight-lane derivative
===========================================

Run r44 wrote the hand-off views of both levels of ``almach_dpd8`` from the
routed databases of release 2.0 part 2 (tile DEF f0d2314dfae7..., top DEF
78f1c29b1dda..., the layouts of run r43), and compared them with those
databases by ``make check-handoff-dpd8``. The sign-off's parasitics were
taken from run r43's clean clone, whose DEFs are byte for byte these.

Parasitics: the router's extraction against the sign-off's
-----------------------------------------------------------

The first views were written as the layout views are, on the router's own
extraction. Their timing models, compared port by port with each level timed
on the sign-off's parasitics at SS (``scripts/check_views.sh`` with the
sign-off's ``SS.spef``), failed:

=====  ========================  ===========  ==========================
Level  Figures beyond tolerance  Median       Largest
=====  ========================  ===========  ==========================
Tile   820 of 954                3.6 ps       12.3 ps (lane_index[1] setup)
Top    302 of 570 (rst_n aside)  5.9 ps       14.5 ps (scan_out[0] setup)
=====  ========================  ===========  ==========================

Against their own extraction the same models passed (tile 0.50 ps and top
1.08 ps at worst). The sign-off's file keeps coupling capacitance between
nets and gives each cut layer the platform's via resistance; the router's
file grounds every capacitance. OpenROAD's extractor, run on the final DEF
with the platform's via resistances and the kit's rules
(``flow/extract_spef.tcl``), wrote the tile's file byte for byte as the
sign-off's ``SS.spef`` (the date line aside), in 5 s. The hand-off views
therefore take their parasitics from it, and their timing models are written
on them.

The tile's layout views, on which the top was laid out, keep the router's
extraction: rewriting them would change the top's synthesis input and lay the
top out again. Their models stay 3.6 ps (median) and 12.3 ps (largest) from
the sign-off's parasitics at the tile's ports; the top's flat timing on the
sign-off's parasitics of both levels (run r43) passes.

Top signed off on the tile's hand-off models
--------------------------------------------

``signoff run`` of the top with its ``[[macro]]`` pointing to the tile's
hand-off models, ``--only slack,corners`` (2 of 2 passed):

===============  ==========================  ======================
Figure           Layout views (run r43)      Hand-off views (r44)
===============  ==========================  ======================
Setup, SS        +25.1 ps                    +25.08 ps
Hold, FF         +6.2 ps                     +6.17 ps
===============  ==========================  ======================

The top's sign-off configuration now names the tile's hand-off views.

Check of the hand-off views
---------------------------

``make check-handoff-dpd8``: PASS for both levels (tile 9 s, top 28 s).

- Abstract, GDS, netlist and the three parasitics files against the final
  DEF: outline, 481 and 303 pins with their directions, uses, layers and
  shapes; every component placed in the GDS by its master's name (24,106 and
  138,037), the SRAMs and tiles at their DEF placements, a label for each
  pin; 15,329 and 60,509 netlist instances with their masters; 16,660 and
  65,036 nets of parasitics.
- Timing models at SS, TT and FF against each level timed on the sign-off's
  parasitics: worst differences 0.47 ps (tile) and 1.09 ps (top), within
  tolerance at every port. At the top, rst_n's worst bound ends at the reset
  bypass mux, which no timing model holds; it is compared on its path to the
  synchronizer and reported.
- Netlist and constraints views against the database, each mode at SS: equal
  clocks, worst slack, total negative slack, violation and endpoint counts
  (top functional: setup +24.8 ps, 17,416 endpoints).

``make selftest-handoff-dpd8`` spoiled one view at a time in a copy of the
top's folder, and the check failed on each: a pin moved by one track and an
outline 1 um wider in the abstract, a pin label removed from the GDS, a port
bus dropped from the netlist, a net dropped from the parasitics, the clock
10% slower in the functional constraints, and the three Liberty recipes of
``tests/cases/handoff`` (fast model as slow, a pin left out, an arc 3%
slower).
