top-route-21
============

The top with the design repairs and density limits during global placement
over the spine between lanes 1 and 5 and over the south channels beside
lane 5 (commit e751e94), on lane-route-10's views, by ``make -k -o
signoff-lane-run signoff-top-run signoff-checks SIGNOFF_ARGS=--record`` in a
checkout at that commit. A first try at commit 655b319 limited the spine
alone and stopped in global routing (below). The lane's stages were not
redone; its sign-off ran again in the first try, by ``make -j2 signoff
SIGNOFF_ARGS=--record``: SIGNOFF OPEN dcmp_lane, 26 passed, open gatesim,
as in lane-route-10.

Trials before the run
---------------------

All on top-route-20's databases, in scratch folders outside the build.

Global routing congestion of top-route-20 (its global route again, with the
flow's settings, from ``5_1_grt.odb``), per 20 um step of the spine: mean
usage of the router's cells and how many of them were at 95% or more::

   x (um)   120     140     160      180      200     220      240      260     280
            76/11   85/41   90/248   91/417   88/61   92/449   90/256   85/20   81/12

East of x 300 um no step passed 81%, and from x 480 um none passed 61%.
Global routing had no overflow, but the detailed router's 540 violations of
the spine lay where the usage was highest, among the nets of the cells
placed there. The placer's routability mode had not spread them: its
estimate counted two thirds of all tiles as overflowed, those over the
lanes, and its inflation stayed under 1% of the cell area.

One site of padding on either side of each cell in the spine under lane 1,
at detailed placement, changed neither the cell density nor the pins per
area in 5 um squares there (up to 29.5 and 29.9 pins per square micrometre,
43% mean density, before and after), so it was not taken.

A partial placement blockage over the same part of the spine, in global
placement from the floorplan, each placed top then routed globally with its
clock nets left out (the same for top-route-20's placement as reference)::

   limit   mean usage, x 160 to 260 um   cells at 95%   total overflow   wire
   none    88 90 86 90 88                149            474              1,351,380 um
   65%     87 83 84 86 84                 28            134              1,381,889 um
   50%     80 79 81 82 79                  7            1,160            1,436,545 um

At 50% global placement stopped at its 2,000-iteration limit short of its
overflow target. The detailed placer took the blockage for a full one: it
had not legalised the top after five minutes, against 1:12 without it, and
without the blockage it legalised the trial placements with a largest move
of 61 to 67 um. The flow therefore makes the blockage at 65% ahead of
global placement and removes it ahead of detailed placement.

A clock tree with every register of the read master (``u_axi_rd/``) on the
north strip's tree, 5,995 registers there against 5,025, from top-route-20's
placement: setup repair after the tree ended at +0.004 ps (-11.3 ps in
top-route-20), but hold repair started from 8,211 failing endpoints at
-143.0 ps, on the scan inputs of R queue entries, and ended at -84.2 ps
(top-route-20: +15.0 ps, its margin, with 9,745 buffers). After it, on
placement parasitics, the worst path inside the R queue had -26.4 ps and
the worst into its output register -51.8 ps, against +45.7 ps and +32.9 ps on
top-route-20's tree. The tree was kept as it was: top-route-20's -114.6 ps
inside the R queue came with the routing, not with the tree.

First try: the global route overflowed
--------------------------------------

With the limit at 65% (commit 655b319) the box's cell density fell from 40%
to 27% after placement. The dispatcher's cells left it (476 um2 of them
there in top-route-20, 123 now) for the south channels on either side of
lane 5: between lanes 4 and 5 its cells grew from 215 to 444 um2, and
between lanes 5 and 6 from 2 to 138 um2. The tree ended at setup -5.8 ps
(-11.3 ps in top-route-20) and hold +11.5 ps with 9,768 hold buffers
(flow's estimate). Global routing then needed all 30 of its extra
iterations and stopped with 30 overflows, one track each on M6, in the
router's cells at the lane edges of the south channel between lanes 5 and
6 (x 292 to 307 um, y 10 to 90 um), on nets of the dispatcher's repair
buffers and one of the window's (GRT-0116, 52:38 for the stage)::

   M6              859879        293334           34.11%             1 /  0 / 30
   Total          9217725       2172989           23.57%             1 /  0 / 30

The trial's placed global route had shown it: 131 of its 134 overflows lay
in that channel, where top-route-20's placement had none (its 474 lay in
the north strip's west part, which the flow's global route after the tree
cleared); the table above gave only their total.

Second try: the south channels limited too
------------------------------------------

Two more trials from the floorplan, judged as before, and with the
overflows of each placed top's global route counted where the first try's
stopped, in the south channels beside lane 5::

   limit                 mean usage, x 160 to 260 um   cells at 95%   channel overflows   wire
   spine 80%             87 88 87 89 86                82             0                   1,363,799 um
   spine, channels 65%   86 86 82 85 83                38             0                   1,378,677 um
   (spine 65%, as above  87 83 84 86 84                28             128                 1,381,889 um)

Cell density after placement in the trials (top-route-20's placement,
first try, spine and channels at 65%): spine under lane 1 40%, 27%, 29%;
south channel between lanes 4 and 5 28%, 34%, 22%; between lanes 5 and 6
26%, 29%, 20%. The spine and both channels at 65% were taken (commit
e751e94).

The run: placement, tree and global route
-----------------------------------------

Placement repeated the trial's: cell density 28.5% in the spine under lane 1,
22.1% and 20.4% in the south channels between lanes 4 and 5 and between
lanes 5 and 6 (40%, 28% and 26% in top-route-20), the largest legalisation
move 68.9 um. Global placement took 8:53 and detailed placement 1:34.

The north strip's tree took 5,545 registers and was tapped from
``delaynet_9_clk``, its mean 13.2 ps from the main tree's; two far
registers were moved to a nearer leaf. Setup repair after the tree started
from 629 failing endpoints and ended at -17.1 ps (63 endpoints, on
``u_axi_wr/u_w/out_data[244]``); hold repair started at -101.2 ps on
``u_cmd/in_cancel`` and met its 15 ps margin with 9,755 buffers (flow's
estimate). The stage took 15:26.

Global routing needed 12 extra iterations and ended with no overflow at
23.38% usage; repair on global-routing parasitics then took setup to
-1.1 ps on 3 endpoints (``u_axi_wr/beat_sent``). The stage took 23:01::

   Total          9217913       2155178           23.38%             0 /  0 /  0
   final |  7 | 203 | 57 | 18 | 23 | +0.0% | -1.076 | -136362.4 | -2.1 | 3 | u_axi_wr/beat_sent$_SDFF_PN0_/D

The flow's global route again from ``5_1_grt.odb``, for its congestion map
(``runs/dcmp_congestion.png``, written by ``congestion_picture.py`` from the
map of this run), per 20 um step of the spine, against top-route-20's::

   x (um)          120     140      160     180      200     220     240     260    280     300
   top-route-20    76/11   85/41    90/248  91/417   88/61   92/449  90/256  85/20  81/12   75/0
   top-route-21    77/14   86/105   87/73   88/126   84/19   86/37   85/25   80/6   79/17   82/24

From x 160 to 260 um the router's cells at 95% or more fell from 1,431 to
280; the step west of the limited part, at the mouth of the channel between
lanes 0 and 1, rose from 41 to 105.

Detailed routing
----------------

Detailed routing at fourteen threads took 1:35:17, peak 27.5 GB, and ended
after its 6th iteration with 71 violations (564 in top-route-20, 127 in
top-route-15)::

   top-route-21  56144  17435  13871  1138  354  141   71
   top-route-20  78468  22997  18956  3369  1387  867  564

Of the 71, 63 lie in one spot of the spine, x 146 to 152 um and y 130 to
134 um, in the column of the channel between lanes 0 and 1, just west of the
limited part (``runs/dcmp_route_markers.png``): 27 end-of-line keep-out, 20
shorts, 14 metal spacing, 7 end-of-line spacing, 3 cut spacing and cut
shorts; 35 on M2, 24 on M3, 9 on M4. The dispatcher's nets are named 112
times, the line arbiter's 11. The cells of x 150 to 160 um, y 124 to 136 um,
fill 49% of it, 452 of them the dispatcher's (AND3x1, NAND2x1, OA21x2,
AO32x1 first). The dispatcher's cells that the limit moved out of the spine
under lane 1 went west along the spine as well as into the channels, and
the router's crowding followed them to the limit's west edge, where the
global route's usage had risen (x 140 to 160 um: 105 of its cells at 95% or
more, 41 in top-route-20). The other 8 are single markers: three at the
north row's pin edge beside lane 1, three in the channels, two in the
spine.

The limit's west edge is where the next change goes: the limited part of
the spine reaching west over the channel's column to lane 0's east edge
(x 147.3 um), or further.

ECO
---

On the extracted wires before the ECO (flow's constraints, slow and fast
corners), against top-route-20's::

   top-route-21  setup WNS -141.5 ps, TNS -71384.5 ps, hold WNS 1.0 ps, slew violations 349, capacitance violations 0
   top-route-20  setup WNS -114.6 ps, TNS -78167.3 ps, hold WNS -26.9 ps, slew violations 349, capacitance violations 0

The worst path (read in a scratch session on the ECO's own extraction, slow
corner) runs from ``u_axi_rd/staging[2]`` to ``u_axi_rd/src_data[199]``,
both on the main register tree: the capture clock arrives 62.6 ps before
the launch clock, less 30.8 ps of reconvergence pessimism. The staging
count selects the R queue's pick, whose select goes from the spine to the
queue's entries in the north strip through four buffers (340 ps) and comes
back through a BUFx5 on 41.8 fF of wire into an OR4x1 (237 ps). The next
endpoints are the line arbiter's west beat (-138.4 ps) and the write
queue's bit 285 in every entry (-84 ps). On global-routing parasitics the
same run had -1.1 ps, so the estimate ahead of detailed routing is 140 ps
short on these long nets, as in top-route-20 (+0.1 ps against -114.6 ps).

The ECO's slew round found 219 nets over the limit with its margin,
inserted 94 buffers in 198 nets and resized 55 cells, which left setup at
-128.1 ps and 112 slew pins on the old wires.
The changed cells were legalised (largest move 69.0 um), and the ECO's
first route pass routed 817 nets with 109,002 held in 1,633 s and left 72
violations on 84 signal nets::

   ECO route pass 1: 72 violations left, 84 signal nets in them

The ECO's later passes and rounds, the final stages, the sign-off, the own
checks and the hand-off of this run are not recorded here.
