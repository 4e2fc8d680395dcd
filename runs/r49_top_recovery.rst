Release 2.1: the eight-lane top recovered, on the tile's hand-off models
======================================================================

Run r49 lays the top ``almach_dpd8`` out again with the fixes of runs r47
and r48, on the tile's hand-off views (``build/dpd8/handoff/tile``) instead of
its layout views, and CI's top on the tile's new early abstract beside it.
Each try ran in the working build, both tops side by side on 4 threads each,
from the stage that its change touched. Figures are the flow's own routed
reports (router's extraction) unless a row says the sign-off.

Tries
-----

=====  ================================================  =========  =========  =======  =======  ========
Try    Change                                            Setup SS   Hold FF    Cells    Hold     Area
                                                         routed     routed              buffers  um²
=====  ================================================  =========  =========  =======  =======  ========
2.0    release 2.0 (run r45's layout)                    +22.4      +8.2       60,494   2,530    7,936.9
1      hand-off views, new tile (run r47), the           +11.8      +10.5      47,529   3,638    6,877.5
       router's noise cures off (run r48)                (-22.5 GR)
2      the sequencer's state registers on a clock        +16.0      +10.8      47,303   3,744    6,821.5
       buffer of their own                               (+14.1 GR)
3      the norm flag early too                           +13.3      +10.8      46,973   3,569    6,775.8
4      price of speed 10% of area a per cent; SRAM       +14.8      +10.5      46,974   3,230    6,822.6
       corrections measured on try 3
5      the issue flag and the stream start early too     +27.5      +8.1       46,852   3,107    6,808.2
6      tile outline kept at 74.644 um                    +31.3      +7.0       45,719   3,205    6,708.5
7      release 2.0's pins held (stopped at global route)  -          -          -        -        -
8      port-register moves taken back where they left a  +23.9      +10.5      47,240   3,919    6,874.7
       register further from the mean                               (shift
                                                                    +4.7)
9      shift hold repaired to 10 ps (route stage only)   +23.9      +13.3      47,978   4,657    6,930.8
                                                                    (shift
                                                                    +3.2)
10     shift repair back at 5 ps; the reset              +22.6      +7.0       46,246   3,574    6,753.7
       synchronizer's first stage on a clock buffer                 (shift
       of its own                                                   +5.7)
11     rst_n's shift hold kept at 10 ps in the flow's    +24.6      +10.7      46,625   3,953    6,785.7
       constraints                                                  (both
                                                                    modes)
12     routed setup repair to 30 ps; port-register       +30.7      +10.7      46,699   3,983    6,782.5
       moves judged at SS too; SRAM corrections                    (both
       averaged over tries 3 and 11, up to three stages            modes)
13     port-register moves taken back where they left    +29.3      +10.5      45,998   3,681    6,739.6
       their branch's slew over the tree's worst                   (both
                                                                   modes)
14     the tile's scan order keeps a buffer shared by    +30.9      +10.8      47,600   3,796    6,865.1
       functional loads and scan_out; tile and top                 (shift
       laid out again                                              +9.9)
exp    try 5's flow with the noise cures and the price   +3.7       +10.2      63,098   4,494    8,217.4
       at their defaults                                            (shift
                                                                    -21.2)
=====  ================================================  =========  =========  =======  =======  ========

The sign-off's timing checks (``--only timing``, own output folders) read
try 5 at setup +31.3 ps SS and hold +7.6 ps FF, try 6 at +35.5 and +7.3 ps,
try 11 at +16.1 and +10.1 ps, try 12 at +26.1 and +10.2 ps (clock slew
failed, below), try 13 at +33.2 and +10.0 ps and try 14 at +28.4 and +9.6
ps, against release 2.0's +25.1 and +6.2 ps; the tile of try 14 at +25.6 and
+10.4 ps against +26.8 and +8.2 ps. Try 14 is the layout of release 2.1
(commit 3ac5114, whose committed views are its hand-off views); tries 11 and
13 were committed at b857386 and a2d1a2f and superseded.

- 1: the noise cures' class fell from 15,275 to 197 buffers. The setup miss
  at global route was the sequencer's state registers into the scalar unit's
  shift amounts: hung on the nearest existing branch after the tree they
  were 7 to 12 ps early at FF, and on global routes at the registers' mean,
  their branch's edge at 88 ps. The same paths set the early abstract's
  -17.9 ps of run r41 (finding 36).
- 2: a BUFx4 beside the five state registers, fed from the branch that
  brings them nearest 30 ps ahead, held against the tree's evening, put them
  30.4 ps ahead at FF. The norm flag then set the worst slack.
- 3 to 5: each early register handed the worst slack to the next register
  that starts the same decode (norm flag, issue flag, stream start). With
  all eight early the worst path moved to the basis unit (+27.5 ps).
- 4: the repair after global route had stopped 3.1% of the period short of
  its margin because a per cent of the period was worth 2.7% of area to it
  (RSZ-9933), with 13,712 um² free; at 10% it gained 1.5 ps and took 340
  fewer hold buffers.
- 6: the tighter port budgets gave the tile's synthesis 3% more cells and 2%
  more area, which widened the tile by 0.648 um at its 65% target and moved
  the top's columns and 201 of its pins (tries 1 to 5). The tile's logic
  width is now held at release 2.0's 38.124 um (66.1% dense), so the top's
  outline, columns and pins are release 2.0's.
- 7 and 8: with release 2.0's pins held (``flow/top8/pins.tcl``, written
  from release 2.0's committed abstract by ``scripts/dpd8_pin_file.py``), the
  port-clock step hung 21 capture registers, 10 to 28 ps late, on one branch
  that left them 35 to 37 ps late: each branch is measured before the
  registers and their wires are added. Try 8 takes back every move that left
  its register further from the mean (11 of 21). Its shift hold at FF fell to
  +4.7 ps on ``rst_n`` into the core reset synchronizer, whose first stage
  had hung on the nearest branch 13 ps ahead of the mean at FF and came out
  13 ps after it once routed.
- 9: the shift repair at 10 ps put 761 hold buffers elsewhere and could not
  lift that path (+3.2 ps): the functional wire bound stopped it. Undone.
- 10: the first stage on a clock buffer of its own came out 39.6 ps ahead at
  FF; the path still closed at the flow's 5 ps (+5.7 ps).
- 11: the flow's shift constraints give ``rst_n`` a minimum delay of -10 ps
  (``RESET_HOLD_MARGIN_PS``), which the sign-off does not read; shift hold
  +10.7 ps at FF.
- 12: the sign-off read try 11's worst path 8.5 ps worse than the flow's
  own extraction, so the routed setup repair keeps 30 ps instead of 10
  (``ROUTED_SETUP_MARGIN``). A port register's clock move is judged at SS as
  well as FF, since try 11's capture registers, moved within the window at
  FF, came out 30 ps early at SS. The SRAM corrections are the mean of those
  measured on tries 3 and 11, and the re-aim may add up to three delay
  stages. Sign-off timing +26.1 ps setup, +10.2 ps hold, but its clock check
  failed: 15 capture registers (``cap_data_q[5]`` to ``[19]``) hung on
  ``clknet_leaf_40_clk``, a branch that also feeds seven leaf buffers and a
  clock-gate copy 30 um away, at 67.0 ps of slew at TT against the
  sign-off's 60 ps. The flow's estimate at SS gave that branch 126.7 ps after
  the moves, against at most 53.8 ps on every other branch of the tree.
- 13: a branch whose worst slew after the moves exceeds the tree's worst at a
  register's clock pin before them (60.9 ps in the flow's estimate) gives its
  moved registers back. All 16 capture registers went back to their own
  branches (10 to 32 ps late at FF), and none moved: the hold repair pads
  their port paths, with 302 fewer hold buffers than try 12 all told.
  Sign-off timing (``--only timing``): setup +33.2 ps at SS, hold +10.0 ps at
  FF, all 13 clock checks met.
- 14: CI's equivalence of the tile failed on try 13's tile (committed since
  7428991): not equivalent at ``sum_im[47]`` from frame 16. Proved stage by
  stage, the placed tile was equivalent and the tile after the clock tree was
  not. The tile's scan-order step, when it moves the chain's end to the
  earliest register near ``scan_out``, moved every buffer on the old end's
  net that led to ``scan_out``; placement repair had put ``rebuffer1314``
  between ``row_im[47]`` and both its functional load and the port's buffer,
  so the move carried the functional load to ``p_im[0][1]``. The step now
  moves such a buffer only if ``scan_out`` is all it feeds, and stops if the
  port's buffer feeds anything else. The relaid tile is equivalent to its
  RTL (``make dpd8-equiv-lane``), the top to its placement and RTL (``make
  dpd8-equiv-top``); the tile's sign-off timing +25.6 ps setup at SS and
  +10.4 ps hold at FF, each port group within its budget (``make
  tile-port-needs``: 18.8 ps of slack at ``scan_out`` the least). The top
  on it: sign-off timing +28.4 ps setup, +9.6 ps hold, every clock check
  met; no port register kept a move.
- exp: with the cures on, the class came back (14,359 buffers) and shift hold
  failed at FF by 21.2 ps; the setup and hold repairs were as large as
  without them (9,800 and 4,494 cells).

CI's top on the early abstract met setup and hold at SS and FF in both modes
in every try: try 6 +15.6 ps setup at SS, +10.5 ps hold at FF in functional
and shift mode.

Why the other repairs grew
--------------------------

The hold repair grew from 2,530 to 3,205 buffers and the setup repair's class
from 7,647 to about 10,500 cells, in the tries without the cures and in
``exp`` with them alike, so the growth comes with the new tile and its
hand-off models, not with the recovered buffers.

- Hold: 907 of try 4's hold buffers stand before registers of the reduction
  tree, against about 100 in release 2.0, on paths from the tiles' row sums
  and lengths. The new tile's outputs leave earlier at FF: the hold slack at
  its own outputs fell on the mean from 48.5 to 37.1 ps (``sum_im``), 35.0 to
  26.3 ps (``max_len``) and 71.6 to 55.6 ps (``basis_out``), as its repair
  met the tighter output budgets with faster output paths. The top pads
  those paths instead.
- Setup: the class counts the cells of rebuilt cones, and the synthesized
  class fell by 1,707 cells in try 4 as the class rose by 2,876; the net
  growth was 1,169 cells and 131 um². It stays in ``exp``, with the cures.

Try 14, the layout of release 2.1
---------------------------------

Cells of the top by origin (``scripts/dpd8_cell_classes.tcl`` on the final
database of the working build at commit 3ac5114; release 2.0 is run r45's):

======================================  ==================  ==================  ==================
Class                                   Release 2.0         Try 14              Change
======================================  ==================  ==================  ==================
Synthesized cells                       32,813 (5,351.0)    31,434 (5,250.7)    -1,379 (-100.3)
Buffers of the global-route repair      15,275 (1,293.5)    209 (23.9)          -15,066 (-1,269.6)
Setup repair                            7,647 (734.7)       10,121 (945.0)      +2,474 (+210.3)
Hold repair                             2,530 (204.5)       3,796 (301.1)       +1,266 (+96.6)
Clock tree                              1,008 (203.3)       1,019 (212.9)       +11 (+9.6)
Clock gate copies                       175 (45.9)          182 (47.8)          +7 (+1.9)
Wire length and other design repair     272 (24.0)          0                   -272 (-24.0)
Spares                                  611 (66.5)          611 (66.5)          0
Port buffers                            163 (13.5)          228 (17.2)          +65 (+3.7)
Placed cells, taps and fillers aside    60,494 (7,936.9)    47,600 (6,865.1)    -12,894 (-1,071.8)
======================================  ==================  ==================  ==================

Areas in um² in brackets. The top's cell area fell by 13.5%. The tile holds
16,151 placed cells, 977 of them hold buffers, in 2,390.5 um² (release 2.0:
15,327, 764 and 2,329.5 um²); with eight tiles the cells of both levels
counted flat fell from 26,572.9 to 25,989.1 um². The hold repair's growth
has the cause given above (the new tile's earlier outputs at FF); the setup
repair's class counts rebuilt cones, against 1,379 fewer synthesized cells,
and kept 30 ps by the router's extraction (try 12) where release 2.0's
kept 10.

On the final layout with the hand-off parasitics (``make
dpd8-register-skew``):

- Register skew at SS: 73.1 ps over all registers, 28.2 ps without the nine
  clocked early on purpose (the sequencer's five state registers, norm flag,
  issue flag and stream start, and the reset synchronizer's first stage),
  against release 2.0's 32.1 ps without six; 20.3 ps from the 1st to the
  99th percentile. The low end is the tiles' clock pins with their insertion
  delay, the high end the reduction tree's length registers. At FF: 44.8
  ps, 32.6 ps without the early ones. The tree's mean latency at SS is
  339.2 ps (try 13: 401.9 ps) with the same tile insertion delay in both
  models (173 to 220 ps at SS); why the top's tree came out 63 ps shorter
  was not looked into.
- SRAM leads at FF: capture 30.9 and 31.1, vector store q 33.9 and 29.2,
  r 33.1 and 31.8, weight store 36.0 ps, all within the plan's 25 to 40 ps.
- Sign-off timing (``--only timing``): setup +28.4 ps at SS, hold +9.6 ps
  at FF over both modes; every clock check met.
- Utilization counted flat over the core (``make dpd8-check-floorplan`` on
  try 13; try 14 in run r50): 66.6%, against 67.8% after release 2.0's
  layout (run r40).

Against the limits of the recovery, on this working build: hold is better
than release 2.0's at both levels; setup is better at the top and 1.2 ps
under release 2.0's at the tile (within the 5 ps allowed); the skew and the
SRAM leads are within their plan values. The outline, the pins (both
abstracts equal release 2.0's) and the grid are unchanged. The release's
record run (run r50) reads the figures again from a clean clone.

Try 13 (superseded, its tile not equivalent): top 45,998 cells, 6,739.6 um²;
skew 25.4 ps at SS without the early registers; SRAM leads 30.7 to 36.6 ps;
sign-off timing +33.2 / +10.0 ps.

Try 11, superseded
------------------

Cells of the top by origin (``scripts/dpd8_cell_classes.tcl`` on the final
databases; release 2.0 is run r45's, the same as run r39's try 10):

======================================  ==================  ==================  ==================
Class                                   Release 2.0         Try 11              Change
======================================  ==================  ==================  ==================
Synthesized cells                       32,813 (5,351.0)    31,529 (5,247.8)    -1,284 (-103.2)
Buffers of the global-route repair      15,275 (1,293.5)    155 (17.9)          -15,120 (-1,275.6)
Setup repair                            7,647 (734.7)       8,976 (859.0)       +1,329 (+124.3)
Hold repair                             2,530 (204.5)       3,953 (326.2)       +1,423 (+121.7)
Clock tree                              1,008 (203.3)       994 (202.6)         -14
Clock gate copies                       175 (45.9)          182 (47.8)          +7
Wire length and other design repair     272 (24.0)          0                   -272
Spares                                  611 (66.5)          611 (66.5)          0
Port buffers                            163 (13.5)          225 (17.9)          +62
Placed cells, taps and fillers aside    60,494 (7,936.9)    46,625 (6,785.7)    -13,869 (-1,151.2)
======================================  ==================  ==================  ==================

Areas in um² in brackets. The 155 buffers left in the class answer the
libraries' slew and capacitance limits: the repair named 42 to 70 nets a
try that meet their limits too narrowly for what routing may add
(RSZ-9914), and no net needing sharper edges. The top's cell area fell by
14.5%; with the eight tiles' 2,377.4 um² each (release 2.0: 2,329.5) the
cells of both levels counted flat fell from 26,572.9 to 25,805.0 um².

On the final layout with the hand-off parasitics (``make
dpd8-register-skew``):

- Register skew at SS: 79.9 ps over all registers, 44.2 ps without the ten
  clocked early on purpose (release 2.0: 32.1 ps without six); 22.5 ps from
  the 1st to the 99th percentile. The low end is the capture port
  registers, within 10 ps of the mean at FF as the port-clock step aims, but
  30 ps before it at SS; the high end is the broadcast unit's copy 2 of its
  clock gate, +14 ps. At FF: 48.4 ps, 25.2 ps without the early ones.
- SRAM leads at FF: capture 34.4 and 29.1, vector store q 27.8 and 34.0,
  r 41.6 and 34.1, weight store 31.8 ps. The r pair's first SRAM is 1.6 ps
  over the 40 ps of the plan's window: its correction was measured on try 3,
  and tries 8 to 11 changed the tree around it.
- Sign-off timing (``--only timing``): setup +16.1 ps at SS, on the scalar
  unit's ``alpha[15]`` into ``q_low_im[36]``, whose capture register hangs on
  a copy of the unit's clock gate 58 ps before the launching register's;
  the flow's own extraction read that layout at +24.6 ps. Hold +10.1 ps at
  FF in both modes.

Against the limits of the recovery: hold is better than release 2.0's at
each level; the top's setup at SS is 9.0 ps under release 2.0's +25.1 ps,
beyond the 5 ps allowed; the register skew without the early registers is
44.2 ps against 32.1 ps; one SRAM lead is 1.6 ps over its window. The
outline, the pins (both abstracts equal release 2.0's) and the grid are
unchanged.
