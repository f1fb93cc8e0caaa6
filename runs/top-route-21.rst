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

The run stopped there when the machine's session ended. It was taken up
again from the routed database (the ECO's stamp had not been written, so the
ECO ran again from its start: the same extraction, the same slew round and
the same first pass, 72 violations on 84 nets). Its later passes routed the
nets of the violations left, each with every other net held, and did not
converge::

   ECO route pass 2: 84 nets routed, 109,735 held,  880 s: 51 violations left, 49 signal nets in them
   ECO route pass 3: 49 nets routed, 109,770 held,  705 s: 98 violations left, 60 signal nets in them

On the second extraction, after the routing (flow's constraints), and after
the swap round::

   routed  setup WNS -331.7 ps, TNS -134305.3 ps, hold WNS 3.7 ps, slew violations 237, capacitance violations 0
   swapped setup WNS -209.5 ps, TNS -21618.8 ps, hold WNS 6.3 ps, slew violations 227, capacitance violations 0, 607 cells swapped

The slew round's buffers and their new wires, routed around 109,000 held
nets in the crowded spine, cost 190 ps of setup on the worst path, and the
slew misses rose from 112 to 237 again. The ECO's slew round is therefore
no gain on this top as it is placed.

Final, sign-off
---------------

The final stages and ``signoff run signoff/dcmp.toml -j 6 --record`` ran on
the ECO's result (the lane's sign-off was not run again). Sign-off took
4,492 s, most of it in drc::

   SIGNOFF FAIL dcmp (not signed off): 20 passed; failed: drc, slack, clocks,
   electrical; open: gatesim, routing, lvs, levels; not applicable: lock,
   frozen, antenna, rebuilt, faults, record

Its figures, every mode alike unless named:

- slack: setup -209.45 ps at SS in func and lanes_off (1,187 and 1,176
  endpoints, 20.6 ns in all), from ``u_line_arb/g_col[0].u_col.second`` to
  ``u_line_arb/west_beat[107]``; -8.2 ps at TT (2 endpoints); +102.2 ps at
  FF; shift +3,345.5 ps at SS. Hold met everywhere: +1.3 ps SS, +5.7 ps TT,
  +4.9 ps FF, on ``axir_rdata[170]`` into ``u_axi_rd/desc_data[170]``.
  Output setup +43.3 ps at SS. The row for hold had nothing under it.
- clocks: port-register skew 32.2 ps at SS against 53.3 (0 of 790 over),
  clock slew 45.2 ps at TT against 60 (0 of 18,638 pins over). The rows for
  both had nothing under them, hence the failure.
- electrical: 210 pins over the slew limit at SS (155 TT, 170 FF), worst
  1.138 ns at ``wire27884/A``; no pin over the capacitance limit (the row
  for it had nothing under it).
- routing: 170 router violations, 51 of them shorts: 83 in the spine at x
  140 to 160 um (the spot of detailed routing's 63), 72 in the spine at x
  290 to 310 um below the channel between lanes 1 and 2 (new in the ECO's
  passes, among u_window's nets), 9 elsewhere in the spine and 6 at lane
  edges.
- lvs: 26 shorts at those violations.
- drc, in 354 of 1,770 windows: 2 markers of M6.S.1 at (301.85, 135.90),
  beside a router spacing violation of a u_window net with VDD on M6. The
  rows for M7.AUX.3 and V6.S.1-2-3 (top-route-15's north edge) had nothing
  under them.
- ir: VDD 1.509%, VSS 1.077%, VDDL 1.164% (at most 2%).
- power 258.3 mW (SRAMs 192.5 mW) on the workload.
- gatesim: the workload from seed 2 gives 999 write beats per kcycle on the
  synthesized and the final netlist, as at the lane; the other 22 runs pass.
- rtl, equiv, crossings, grid, corners, parasitics, sdc, constrained,
  exceptions, mutants and the rest pass; levels is open because the lane's
  own sign-off is OPEN.

``runs/signoff.csv`` holds the figures that sign-off recorded.

The project's own checks on the final netlists, by the same ``make``::

   check-power-off: PASS, 163 of 163 items passed
   check-reset-x: PASS, 38 of 38 items passed
   check-scan: 20 chains, 20 pass, 0 fail (lane and top)
   check-targets: 0 failed (IR at 1.25 times the workload with the lane's drop
     added: VDD 1.887%, VDDL 1.806%, VSS 1.539%; top SLVT share 19.6% of
     108,299 cells)
   check-flat-timing: FAIL, 4 problems: setup -209.5 ps at SS in func (1,267
     endpoints) and lanes_off (1,176), -8.2 ps at TT in both (2); shift and
     the fast corner met; hold met in every mode and corner (+1.3 ps at SS
     in lanes_off, the least)

Estimate against extraction
---------------------------

Scratch sessions on this run's databases, slow corner, the flow's
constraints: the routed database before the ECO with the ECO's own OpenRCX
extraction (setup -141.5 ps), the same netlist with the placement estimate,
and the same netlist routed globally again with the flow's settings and its
estimate (the netlist of ``5_1_grt.odb``, whose repair the flow's global
route had already made).

Setup slack (ps) of the worst endpoints on each::

   path (worst endpoint)                        extracted   global route   placement estimate
   staging[2] to src_data[199] (R queue)        -141.5      -15.3          +16.0
   line arbiter read_at[0] to west_beat[123]    -138.4      +46.6          +54.2
   west_valid to the write queue's bit 285       -84.5      +11.0          +92.2
   R queue entry 3 to entry bit 214              -82.9       -5.2          +42.7

On the 31 worst extracted paths whose ends could be named in the other
sessions, the global route's estimate was 103.6 ps better on average and
the placement estimate 149.0 ps better. The global route run again in one
pass read -62.1 ps at its worst endpoint, where the flow's own, after its
repair and the incremental route of the repaired nets, had read -1.1 ps; the
comparison is on the same endpoints in one session each.

The estimate's global route is not shorter than the router's: routed over
global length 0.97 to 0.99 for nets of 100 um and more (0.87 over all
nets), so no detour of the routed nets is missed. The clock arrivals differ
little, and the adverse skew of these paths is there in both: launch after
capture by 71.3 against 62.6 ps (R queue), 96.0 against 89.8 ps (line
arbiter), 60.0 against 86.0 ps (write queue), 98.8 against 114.1 ps (R queue
entries, whose capture is on the north strip's tree). The data paths are
slower on extracted wires, and on every long wire: from the R queue's
staging count to ``src_data[199]`` the data took 991.9 ps on the estimate
and 1,116.6 ps extracted, 11 to 28 ps more on each of its seven long wires;
the line arbiter's path took 910.7 against 1,093.1 ps. Extraction gives
0.19 to 0.21 fF/um on nets of 20 um and more, about 60% of it coupling,
where the platform's values for M2 to M7 are 0.147 to 0.189 fF/um; its
resistance on nets of 100 um and more is 19 to 25 ohm/um.

With the signal layers' resistance scaled by 1.10 and their capacitance by
1.15, the same global route's estimate came to within 35.8 ps of the
extraction on those 31 paths on average (rms 50.6 ps): the write queue's
bit 285 within 1 ps, the R queue's entries 16 to 34 ps short, the line
arbiter's west beat still 63 to 137 ps short. The flow takes those values
from commit ece4b4c (``flow/scripts/top_layer_rc.tcl``); top-route-22 is
the first run with them.

The worst path's cells lie far apart: the R queue's pick is in the spine
(x 187 to 195 um, y 147 to 153 um), its select goes up the channel between
lanes 0 and 1 to the north strip (buffers at (157, 223) and (151, 281)),
the entries' AND-OR gate sits at (149, 267), and its output runs 188.8 um of
wire, over the north row by the north strip, to the OR4x1 at (296, 257) in
the channel between lanes 1 and 2, beside ``src_data[199]``. Of the R
queue's 3,137 entry registers, 2,093 were placed in the north strip and 983
in the upper channels, 61 in the spine; its 256 output registers are spread
over the spine (80), the channels (132) and the north strip (44). The plan
puts the R queue at the spine centre.

Trials after the run
--------------------

From this run's floorplan, placed with the flow's stages in a scratch
folder, each judged by a global route of the placed top with its clock nets
left out, per 20 um step of the spine: mean usage and router cells at 95% or
more. The limit as taken (x 159 to 294 um) is the reference::

   spine limit from     120     140     160     180     200     220     240     260     280     hot cells, x 120 to 300
   x 159 um (taken)     75/2    84/9    86/7    86/7    82/12   85/10   83/2    78/0    78/0     49
   x 147.3 um (lane 0)  76/2    81/6    88/23   83/0    80/4    83/17   81/7    76/1    76/2     62
   x 120 um             73/2    80/24   90/210  86/58   80/4    83/14   81/17   76/2    79/37   368

Taking the limit west over the channel's column lowered the usage at x 140
um a little and raised it at x 160 and 220 um; taking it to x 120 um moved
the crowding to x 160 um. Neither was taken. In this proxy the taken limit
had shown 9 hot cells at x 140 um, where the run's own global route after
the tree had 105 and the detailed router left 63 violations, so the proxy
ranks limits but does not size the crowding.

A placement region for the R queue's 3,439 registers (entries, staging
counts, output registers) in the spine from x 190 to 330 um: global
placement kept them there, and detailed placement then failed (DPL-0036)
on cells of the line arbiter, the read master and the clamps that global
placement had left inside the region. Not taken; a region needs the other
cells kept out of it in global placement too.
