Metal round on the 1.2 GHz revision
===================================

The metal revision makes a write to a read-only register (``ID``, ``STATUS``,
``RESULT``) answer with ``apb_pslverr`` and sets ``METAL_REVISION`` to 1. This
run made that change on the routed database of the 1.2 GHz revision of commit
897a775 (``make final eco metal``, 8 threads) with ``eco/metal_change.tcl``,
and proved it against the patched RTL.

Change
------

The new error term is built from register outputs alone. The word and write
flops put out their complement, and the data input of ``ready_q`` already
carries this access's response without the unit reset. Twelve gates decode a
write to word 0, 5 or 7, an inverter and an OAI22 join the term to today's
error term, and the error register's data input moves to the OAI22. Revision
bit 0 moves from its low tie to the high tie beside it.

The script took the nearest free spare of each kind, counted from the error
register. Four groups served: 8 cells of ``spare_06_00``, 3 of ``spare_07_00``,
2 of ``spare_06_01`` and 1 of ``spare_08_00``. No cell was added, removed,
moved or resized, and the fill stayed. The script stops if any of these
happens.

===========================================  =============  =============
Figure                                       Before         After
===========================================  =============  =============
Instances touched (list ``eco/metal_touched  0              17
.tsv``)
Spare cells connected                        0              14
Cells whose pin moved                        0              1 (error
                                                            register)
Revision ties                                0              2 (``u_lo0``,
                                                            ``u_hi0``)
Nets routed again                            0              35
Router DRC markers                           0              0
Error register input, setup at SS            +9634.6 ps     +9482.2 ps
Error register input, hold at FF             +53.2 ps       +72.8 ps
Whole design, setup at 833.333 ps, SS        +8.8 ps        +8.8 ps
Whole design, hold at FF                     +9.4 ps        +9.4 ps
===========================================  =============  =============

The slacks are those of the script's extracted timing, on the ``apb_pclk``
paths through the old and the new data input. The hold path after the change
runs from ``sel_q`` through the old decode and the spare inverter and OAI22, so
the spares add delay to the shortest path and no hold mending was needed.

Together with the 875 instances of the timing round, the two rounds touch 892
of the base's 116,571 instances (0.77%), against the limit of 5%, and the cell
area stays +0.12% over the base, since the metal round adds none (``make
check-eco-metal``)::

    eco: touched instances 892 of 116571, 0.77%, limit 5%: pass
    eco: cell area growth 17386.0 to 17407.5 um2, +0.12%, limit 2%: pass

Proof
-----

``make equiv-metal`` proved the metal layout's netlist equal to the patched
RTL. Its first form took the hints of the commit's synthesis: their ladder
holds the old function of the error term and of ``ID[8]``, so two points stayed
undecided, the search fell back to one without hints and ran out of its 300 s
with 40,705 points open. Hints from a synthesis of the patched RTL, which gives
the netlist of ``make metal-synth`` byte for byte, let the proof pass.

The picture ``doc/metal_change.png`` shows the region, framed on the 17
touched instances, with the 14 new nets highlighted.

Not checked
-----------

The metal revision's power was not measured in this run; the sign-off of run
r28 gives it.
