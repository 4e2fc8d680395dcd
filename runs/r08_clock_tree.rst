Clock tree with early SRAM clocks
=================================

This run built the ``clk`` and ``apb_pclk`` trees on the placement of Clock
gates from synthesis, repaired setup and hold at both corners against the
built tree, and settled how the 23 SRAMs join the tree. The trials used the
RTL of commit c0966b9, and the figures at the end come from the RTL of commit
0f41ad3, which the flow now runs.

Settings
--------

=====================================  ===============================================
Setting                                Value
=====================================  ===============================================
Tree                                   one ``clk`` tree from the south centre, skew
                                       bounded at 30 ps, and the ``apb_pclk`` tree
Trunk rule                             double width and spacing on the nets that feed
                                       only tree cells (37 nets), given after the tree
Clock wire estimate                    M5, 19 ohm/um, in place of the platform's 51
SRAM clocks                            off the tree while it is built, then each fed
                                       by a BUFx2 tap on an upper branch and a BUFx8
                                       beside its clock pin
Scan chains                            ordered again by clock leaf after the tree
Repair margins                         setup 20 ps, hold 5 ps, both corners, functional
                                       and shift modes
=====================================  ===============================================

SRAM clocks
-----------

The tree builder would put the SRAMs on a macro tree of their own, so their
clock pins leave ``clk`` before the tree is built. Each SRAM clock pin carries
25 fF, as much as 50 flops. The trials in the order they were made:

==============================================  ==============  ==============
Trial (RTL c0966b9)                             Hold endpoints  Hold buffers
==============================================  ==============  ==============
SRAM pins straight on the nearest branch        7,843           17,357
A buffer beside each SRAM pin, hold margin 10   4,936           6,528
The same, hold margin 5                         2,520           4,809
A tap on the branch and a buffer at the pin     2,612           5,238
The same, scan chains ordered by clock leaf     not recorded    1,520
==============================================  ==============  ==============

With the pins straight on the branches the SRAMs came up to 178 ps after the
register mean, since their load slowed the branch, and the branches below
them came 28 ps late. A buffer at the pin still put the wire from the branch
onto the branch. The tap at the branch adds 2 fF to it, and the BUFx8 at the
pin drives the SRAM with 26 ps of slew at the typical corner.

Each tap is chosen among the upper branches by its arrival at the fast
corner, aiming 35 ps before the register mean, and corrected over four passes
with the measured arrival. The scan chains were stitched by place before the
tree existed, so neighbours on a chain often sat on different leaves; after
the tree each chain visits its flops leaf by leaf, which took about 3,700
hold buffers out of the scan paths. The scan shift check passed on the
reordered chains.

Figures
-------

From the routed layout with its extracted parasitics, RTL of commit 0f41ad3:

=============================================  ==============  ==============
Figure                                         Slow corner     Fast corner
=============================================  ==============  ==============
Register clock arrivals                        328.0–361.7 ps  192.9–216.5 ps
Register skew                                  33.7 ps         23.6 ps
Mean insertion delay                           345.3 ps        206.6 ps
SRAMs ahead of the register mean, on average   56.8 ps         34.7 ps
SRAMs ahead of the register mean, each                         12.6–52.1 ps
``apb_pclk`` insertion and skew                170.2, 15.5 ps  100.5, 7.2 ps
Worst clock slew in the tree                   92.7 ps         48.8 ps
Hold slack at SRAM inputs                      71.4 ps         11.1 ps
=============================================  ==============  ==============

The register skew at the slow corner is 33.7 ps against the plan's target of
about 30 ps; the tree builder kept 14.8 ps of its own and routing added the
rest. At the typical corner the worst register clock pin slew is 28.9 ps and the
SRAM clock pins have 25 to 27 ps, against sign-off's 60 ps. The worst slew in
the tree lies at the input of an SRAM pin buffer, behind its tap's long wire.
The constraints set no clock slew limit, since the clock tree check would
hold such a limit at every corner and every pin, where the typical corner
alone is bound.

Three SRAMs came out less than 25 ps early at the fast corner after routing:
the capture pair (12.6 and 13.5 ps) and ``u_vector_store.u_r_a`` (16.1 ps).
Their inputs meet hold with buffers.

=====================================  =========  =========  =========
Figure (RTL 0f41ad3)                   Placed     Tree       Routed
=====================================  =========  =========  =========
Instances, with taps and SRAMs         112,955    117,300    118,613
Cells without taps and fillers         108,433    112,778    114,091
Clock tree cells                       0          1,925      1,925
Hold buffers                           86         1,986      3,295
=====================================  =========  =========  =========

Not checked
-----------

The SRAM views are typical-only, so SRAM hold and the early clock rest on
derated typical figures. Sign-off's own clock checks were not part of this
run.
