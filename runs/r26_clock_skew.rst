Clock skew on the base with spares
==================================

Release 1.1 signed off with 37.9 ps of clock skew at SS against the plan's tree
target of about 30 ps. The tree builder ran with a skew bound of 60 ps, and no
bound between 30 and 60 ps had been tried. This run looked for the cause on the
release 1.2 base (commit 88d3230, spare cells and revision ties, ``make final
eco`` at 8 threads) and made one change, judged at the tree stage and by the
ECO round at 833.333 ps.

Cause
-----

The register clock pins of ``clk`` were timed at SS on ``4_cts.odb`` with
placement parasitics (a scratch script, not committed). The builder itself
reported 25.2 ps (``CTS-0901``), but after ``flow/post_cts.tcl`` the registers
spread over 40.3 ps, with the latest behind the vector store's synthesis clock
gates and the earliest behind lane 3's delay-word gate::

    registers 19259 min 314.9 max 355.2
    q0.01 320.2  q0.5 329.1  q0.99 350.7

The SRAM taps, which the SRAM clock aim hangs on tree branches after the
builder has finished, load those branches. The growth happens after the
builder, so its bound cannot remove it.

Tries
-----

Both tries restart from the same placed database in a scratch worktree.

Bound 45 ps
    The builder reported ``CTS-0911``: "47 ps are kept back for what cells,
    legalizing and routing may add ... which takes up the limit of 45 ps. A
    limit of about 57 ps leaves room." It built the same tree as at 60 ps, with
    1,591 buffers, 10 levels and 25.2 ps, and the SRAM aim made the same
    choices. Any bound from 45 to 60 ps therefore gives this tree; at 30 ps,
    run r22 had a tree one level deeper.

Evening after the SRAM aim
    ``repair_clock_tree -max_skew 30`` after the SRAM aim and before the
    repair. Its first round changed 594 clock cells and connections and was
    kept; the second was undone. Its own figure (108.7 to 108.0 ps) counts the
    SRAM leads, which it leaves, so it reports the limit as missed.

=========================================  ==============  ==============
Figure                                     Bound 60 or 45  Evening
=========================================  ==============  ==============
Register arrivals at SS, tree stage        314.9–355.2 ps  331.7–361.4 ps
Register skew at SS, tree stage            40.3 ps         29.7 ps
1% to 99% of the arrivals                  30.5 ps         22.4 ps
Tree stage setup, SS, 869.565 ps           +5.3 ps         +13.9 ps
Tree stage SRAM hold buffers, FF           109             185
Routed base setup, SS, 869.565 ps          +2.2 ps         +14.8 ps
Routed base setup, SS, 833.333 ps          −34.0 ps        −21.4 ps
Instances on failing paths at 833.333 ps   531             1,354
Hold buffers, routed base                  2,404           2,625
ECO round, routed setup at 833.333 ps      +8.4 ps         +8.8 ps
ECO round, touched instances               726 (0.62%)     875 (0.75%)
=========================================  ==============  ==============

Setup figures are the flow's stage reports; the tree stage uses placement
parasitics and the routed figures extracted ones.

Result
------

The evening is kept in ``flow/post_cts.tcl``. It brings the register skew at the
tree stage to the plan's target of about 30 ps and gives the base 12.6 ps more
setup at 869.565 ps. At 833.333 ps the ECO round ends 0.4 ps better, though it
touches 149 more instances, still far inside the limit of 5%. The bound stays
at 60 ps. The plan's target is not corrected, since the kept tree meets it at
the tree stage; the sign-off's figure on the routed layout is in run r28.

Not checked
-----------

The routed skew of the try with the bound of 45 ps was not measured, since its
tree was the same as at 60 ps. No whole sign-off ran on either try.
