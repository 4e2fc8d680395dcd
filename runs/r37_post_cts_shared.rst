One repair script after the clock tree for three levels
=======================================================

The repair after the clock tree, ``flow/post_cts.tcl``, reads the constraints
of both modes again against the built tree, orders the scan chains, hangs each
SRAM's clock gate on a branch at its aim ahead of the unit's registers, evens
the register leaves and repairs setup and hold. The lane tile and the
eight-lane top ran copies of it, ``flow/tile/post_cts.tcl`` and
``flow/top8/post_cts.tcl``, which differed from it in five places. Those are
now settings that each level's ``config.mk`` exports, and the script's
defaults are the four-lane block's, so ``flow/config.mk`` is unchanged. Both
copies are to be deleted once the tile's and the top's configurations name the
shared script.

Settings
--------

=========================  =========================  ================  ============================
Setting                    Four-lane block (default)  Lane tile         Eight-lane top
=========================  =========================  ================  ============================
LEVEL_FLOW_DIR             FLOW_DIR (``flow``)        FLOW_DIR          ``flow/top8``
                                                      (``flow/tile``)
SRAM_UNIT_PATTERNS         ``g_lane[N].u_lane``,      default           the module under ``u_dpd``
                           else the first name
SRAM_TAP_AT_CLOCK_PIN      0                          1                 0
SRAM_CLOCK_LEAD_PS         31.5                       default           38
SRAM_CLOCK_WINDOW_PS       28 35                      default           34 42
POST_CTS_PRE_EVEN_TCL      none                       none              ``tile_clock_report.tcl``
POST_CTS_PRE_REPAIR_TCL    none                       none              ``tile_clock_report.tcl``,
                                                                        ``reset_clock.tcl``
=========================  =========================  ================  ============================

LEVEL_FLOW_DIR is the folder of the level's ``shift_mode.tcl`` and
``scan_order.tcl``. SRAM_UNIT_PATTERNS lists regular expressions, tried in
order, whose first group names the unit whose registers an SRAM is aimed
against. With SRAM_TAP_AT_CLOCK_PIN at 1, a tap on ``clk`` itself is offered
on the core edge beside the clock pin, where the four-lane block offers it at
the root buffer (run r31, third aim). The lead aim and its window are in ps at
the fast corner. The two hooks are lists of scripts, sourced in the script's
own scope before the tree is evened and after it, ahead of the repair. The top
reports its tiles' clock against its registers at both points, and clocks the
core reset synchronizer early in the second, from the branch measurements of
the shared script.

Released configurations
-----------------------

The four-lane flow was built from synthesis to the final DEFs of the base, the
ECO and the metal revision in a build folder of its own, at the 8 threads that
the Makefile pins::

    make BUILD=/var/cache/almach_postcts place
    make BUILD=/var/cache/almach_postcts final eco metal metal-synth

The release 1.2 netlists are those of runs r29 and r30. The release 1.2 DEFs
were read from the working build, whose stage stamps equal the stamps of the
current four-lane flow inputs, and ``git diff 18237f9`` (release 1.2's
sign-off record) shows no change to those inputs. Every file is byte for byte
that of release 1.2::

    d70ac6244971a73b466528ac24734598397d2fa9d40357026c329d45f8e257dd  almach_dpd.final.def, release 1.2
    d70ac6244971a73b466528ac24734598397d2fa9d40357026c329d45f8e257dd  almach_dpd.final.def, shared script
    65379f15441ba4dbee50dcd182e5c6ddf43494c45032e1c288dc0ab718cc1736  almach_dpd_eco.final.def, release 1.2
    65379f15441ba4dbee50dcd182e5c6ddf43494c45032e1c288dc0ab718cc1736  almach_dpd_eco.final.def, shared script
    315ff343a99f77e9fc106d2888e64d05bb314a9c35bb4bc0c1539fded3986bf7  almach_dpd_metal.final.def, release 1.2
    315ff343a99f77e9fc106d2888e64d05bb314a9c35bb4bc0c1539fded3986bf7  almach_dpd_metal.final.def, shared script
    d01464868bdf8c405d210a74e0e9caadfb8a4b7c72aa3372fdd3c57f292cf8cb  1_2_yosys.v (base and ECO), release 1.2
    d01464868bdf8c405d210a74e0e9caadfb8a4b7c72aa3372fdd3c57f292cf8cb  1_2_yosys.v (base and ECO), shared script
    53430d60ace8b849c7e78b53596aab70c5546c7eed9d0cedaa5d99cfdd6469da  metal_synth/almach_dpd.v, release 1.2
    53430d60ace8b849c7e78b53596aab70c5546c7eed9d0cedaa5d99cfdd6469da  metal_synth/almach_dpd.v, shared script
    f419640ff99a24a68b24dc3a38dc7e1189f943ca4957b4691760c39750ed2a22  base 6_final.v, release 1.2
    f419640ff99a24a68b24dc3a38dc7e1189f943ca4957b4691760c39750ed2a22  base 6_final.v, shared script
    86b708eb69bacd9217ee03c03d0635f028b80c7c04285ce4bb2b2bce1fa0a9f8  eco 6_final.v, release 1.2
    86b708eb69bacd9217ee03c03d0635f028b80c7c04285ce4bb2b2bce1fa0a9f8  eco 6_final.v, shared script
    ad95051da9d6eecd7fb6a9cc885d886ad5dbecb1badff57e0d73f777d5579012  metal 6_final.v, release 1.2
    ad95051da9d6eecd7fb6a9cc885d886ad5dbecb1badff57e0d73f777d5579012  metal 6_final.v, shared script

The tree step's database ``4_cts.odb`` (33736692...) and its ``post_cts:``
lines equal release 1.2's as well, and so do the touched lists of both ECO
rounds (``eco/round1_touched.tsv``, 875 instances, and
``eco/metal_touched.tsv``, 17). The stages took 16 s (synthesis), 14 s, 44 s,
203 s (tree and repair), 165 s, 48 s and 10 s, then 53 s for the ECO and 47 s
for the metal round. The released configurations keep their layouts and
sign-off runs, so nothing was signed off again.

The script's last edit, a comment above the first hook, came after this build.
The tree step was run again with it (``make BUILD=/var/cache/almach_postcts
cts``), and ``4_cts.odb`` was again 33736692..., the database that every later
stage starts from.

Tile and top
------------

Each level's old copy was run against the shared script with the level's new
settings on the same inputs, at 4 threads:

- The tile from synthesis to the tree step on the committed tile flow
  (commit 2a34443), once as committed and once with the shared script and
  SRAM_TAP_AT_CLOCK_PIN. Both placed databases were 97f02657..., and both
  ``4_1_cts.odb`` c122529b..., with both SRAMs tapped on ``clk`` beside the
  pin (30.2 and 28.6 ps ahead at FF).
- The top's tree step on the placed top of ``build/dpd8/top`` (committed top
  flow), with the tile views that the tile's next floorplan gives, since the
  views that top was placed with had been replaced. Both ``4_1_cts.odb`` were
  691c772d..., and every ``post_cts:`` and ``reset_clock:`` line agreed,
  among them the tiles' registers at +16.0 to +21.4 ps from the top's mean at
  SS before and after the evening.

Not checked
-----------

The tile and the top were not routed or signed off with the shared script.
Both are being laid out again on their new floorplans, and those runs take the
shared script.
