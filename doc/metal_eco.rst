Almach-DPD metal revision
=========================

The metal revision of ``almach_dpd`` is the routed 1.2 GHz revision with one
change on the routing layers alone. A write to ``ID``, ``STATUS`` or
``RESULT`` is still ignored, but it now answers with ``apb_pslverr``, as a
write to an address with no register does, and ``METAL_REVISION`` reads 1
(*Almach-DPD interface*, *Revisions*). The change is made from spare cells of
the base and from the tie pair of revision bit 0 (*Almach-DPD design plan*,
*Floorplan*). No cell is added, moved, resized or removed, so the metal
revision keeps the placement, fill, clock tree and pins of the 1.2 GHz
revision and runs at its period of 833.333 ps.

You build it with ``make metal``, on the routed database of the 1.2 GHz
revision. It writes the database, netlist, parasitics, merged GDS and final DEF
of the ``metal`` flow variant, and the list of touched instances, which
``make metal-record`` copies to ``eco/metal_touched.tsv``. The change below is
that of run r55, on the databases of commit 2fafc60.

The change in the RTL
---------------------

The RTL of the metal revision is the base's RTL with ``eco/metal/rtl.patch``
applied to a copy. In the APB unit, the error response of a transfer also
becomes 1 for a write to a read-only word.

.. code-block:: systemverilog

   assign read_only = (word_q == WORD_ID) | (word_q == WORD_STATUS) | (word_q == WORD_RESULT);
   pslverr_q <= respond & ((word_q > WORD_FEEDBACK_FLOOR) | (write_q & read_only));

In ``dpd_metal_revision`` bit 0 moves from ``u_lo0`` to ``u_hi0``. The patched
RTL is the reference of the bench, the synthesis and the equivalence proof of
the metal revision.

Gates
-----

The new error term is built from register outputs alone. The word and write
flops put out their complement, so each word bit is read inverted. The data
input of ``ready_q`` carries the response of this access without the unit
reset, and the data input of ``pslverr_q`` carries the error term of an
unmapped address. Twelve gates decode a write to word 0, 5 or 7. Word bits 9 to
3 must be low, and bits 2 to 0 must be 000, 101 or 111, which holds where bit 0
equals bit 2 and bit 1 is not set above a clear bit 0. An inverter and an OAI22
then join the term to the error term of an unmapped address, and the data input
of ``pslverr_q`` moves to the OAI22.

=====================  ========  ==========================================  ============================
Spare                  Cell      Inputs                                      Output net
=====================  ========  ==========================================  ============================
``spare_07_00_nand0``  NAND2x1   word bits 3 and 4, inverted                 ``metal_word_3_4``
``spare_07_00_nand1``  NAND2x1   word bits 5 and 6, inverted                 ``metal_word_5_6``
``spare_06_00_nand0``  NAND2x1   word bits 7 and 8, inverted                 ``metal_word_7_8``
``spare_06_00_nand1``  NAND2x1   word bit 9, inverted, and the response      ``metal_word_9_respond``
``spare_07_00_nor0``   NOR2x1    ``metal_word_3_4``, ``metal_word_5_6``      ``metal_upper_3_6``
``spare_07_00_nor1``   NOR2x1    ``metal_word_7_8``,                         ``metal_upper_7_9``
                                 ``metal_word_9_respond``
``spare_07_00_xor``    XOR2x1    word bits 0 and 2, inverted                 ``metal_word_0_2_differ``
``spare_06_00_nor0``   NOR2x1    write, inverted, and                        ``metal_write_0_2_match``
                                 ``metal_word_0_2_differ``
``spare_07_00_inv0``   INVx2     word bit 1, inverted                        ``metal_word_1``
``spare_08_00_nand0``  NAND2x1   word bit 0, inverted, and ``metal_word_1``  ``metal_word_0_1_match``
``spare_08_00_nand1``  NAND2x1   ``metal_upper_3_6``, ``metal_upper_7_9``    ``metal_upper_miss``
``spare_07_01_nand0``  NAND2x1   ``metal_write_0_2_match``,                  ``metal_lower_miss``
                                 ``metal_word_0_1_match``
``spare_07_00_inv1``   INVx2     error term of an unmapped address           ``metal_error_now_n``
``spare_07_00_oai``    OAI22x1   A1 ``metal_upper_miss``, A2                 ``metal_error_next``
                                 ``metal_lower_miss``, B1 and B2
                                 ``metal_error_now_n``
=====================  ========  ==========================================  ============================

The output nets are in ``u_apb_regs``. The script takes each gate from the
nearest group that still has a free spare of its kind, counted from the error
register, so four groups serve in run r55: eight cells of ``spare_07_00``,
three of ``spare_06_00``, two of ``spare_08_00`` and one of ``spare_07_01``.
The spare map of the routed base marks them.

.. figure:: metal_change.png
   :width: 400

   Region of the metal change, framed on its 17 touched instances, with the
   14 new nets highlighted (run r55).

Database edits
--------------

``eco/metal_change.tcl`` reads the routed database of the 1.2 GHz revision in
both modes at 833.333 ps, extracts the routed wires and notes every cell with
its master, place and connections. It finds the signals of the change by the
names of the APB unit's registers and the spares by query, moves each spare
input from its tie net to its new net, and creates the output nets. It then
moves revision bit 0 from ``u_lo0`` to ``u_hi0``. The spares, their tie nets
and the revision ties are ``dont_touch``, so the script lifts that on one cell
or net at a time and sets it again.

The script then compares every cell with its start. It stops if a cell was
added, removed, moved or resized, and writes every cell whose connections
changed to the list of touched instances. Only the nets on those cells lose
their wires and are routed again, and the rows keep their fill.

=============================================  ================  ================
Figure (run r55)                               Before            After
=============================================  ================  ================
Instances touched                              0                 17
Spare cells connected                          0                 14
Cells whose pin moved                          0                 1, the error
                                                                 register
Revision ties                                  0                 2, ``u_lo0`` and
                                                                 ``u_hi0``
Nets routed again                              0                 35
Router DRC markers                             0                 0
Error register input, setup at SS              +9622.1 ps        +9556.9 ps
Error register input, hold at FF               +45.5 ps          +61.9 ps
Whole design, setup at 833.333 ps, SS          +9.7 ps           +9.7 ps
Whole design, hold at FF                       +7.3 ps           +7.3 ps
=============================================  ================  ================

The slacks come from the script's own timing on the extracted wires, on the
``apb_pclk`` paths through the old and the new data input of the error
register. After the change the shortest path runs from ``sel_q`` through the
old decode, the spare inverter and the OAI22, so the spares add delay to it
and no hold had to be mended.

Frozen items
------------

The sign-off configuration ``almach_dpd_metal`` holds the metal revision to the
final DEF of the 1.2 GHz revision. The placement, the base layers, the ports,
the pins and their order, the outline and the clock tree must stay as they are
there, and so must the wires and vias from V7 to M9. The metal revision
rewires spare cells and one revision tie on the routing layers alone, so every
cell, fill and tap keeps its place. Signal routing ends at M7, so the layers
from V7 up carry only the power grid. The logic is not frozen, because the
function changes. The equivalence proof holds the layout to the patched RTL
instead.

Limits and checks
-----------------

The ECO limits count the timing round and the metal round together. An
instance that both touch counts once. In run r55 the two rounds touched 630
of the base's 116,070 instances (0.54%) against the limit of 5%, and the cell
area stayed +0.15% over the base, since the metal round adds none::

    eco: touched instances 630 of 116070, 0.54%, limit 5%: pass
    eco: cell area growth 17355.1 to 17380.5 um2, +0.15%, limit 2%: pass

``make equiv-metal`` proved the metal layout's netlist equal to the patched RTL
in run r56, at its second attempt; the first ran out of its 300 s while a
sign-off run held the machine. The proof takes its hints from a synthesis of the patched RTL,
which gives the netlist of ``make metal-synth`` byte for byte. With the hints
of the synthesis of release 1.2's own RTL, which hold the old function of the
error term and of ``ID[8]``, two points stayed undecided and the proof ran out
of its 300 s.

===================================  ==============================================
Command                              What it checks
===================================  ==============================================
``make metal-bench``                 the patched bench's twelve runs on the patched
                                     RTL
``make metal-bench-selftest``        the patched bench fails on the unpatched RTL,
                                     and the locked bench on the patched RTL
``make metal-synth``                 synthesizes the patched RTL as the proof's
                                     reference, and checks that the ties give
                                     revision 1
``make check-eco-metal``             both rounds' touched instances and the cell
                                     area against the limits, the committed list
                                     against the built one, and no negative slack
                                     in the metal revision's flow reports
``make equiv-metal``                 the metal layout's netlist against the patched
                                     RTL, with scan held off
``make check-views-metal``           the read-back of the metal revision's views
``signoff run``                      the whole sign-off of the metal revision, with
``signoff/almach_dpd_metal.toml``    its frozen items against the 1.2 GHz
                                     revision's DEF
===================================  ==============================================

*Almach-DPD verification*, *Metal revision*, describes the bench and the
selftests. The metal revision of run r55's layouts has not been signed off
yet. On release 1.2's layouts its sign-off passed with 30 checks in run r28,
*Release 1.2 figures*.
