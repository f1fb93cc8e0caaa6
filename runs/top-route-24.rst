top-route-24
============

The top of commit ecca042 (top-route-22's flow with the ECO's hold round)
built from its placement on the machine of top-cts-23, by ``make
build/flow/dcmp/final.stamp``, with the ECO's hold margin set to 10 ps by
commit dcf91ea before the ECO stage began. The lane's stages were not
redone (lane-route-10's lane, rebuilt in top-cts-23). Detailed routing was stopped in its fourth
iteration, once trials on the tree had changed the flow, and the top was
taken again from its tree with the port registers' clocks of commits
3b74540 and 596f933. That second tree stage, its global route and the
stages after it are recorded from `The top again from its tree`_ on.

Clock tree and global route
---------------------------

The clock tree ran again, since the build's tree was one of top-cts-23's
trials, and repeated top-route-22's figure for figure: setup repair from
-134.3 ps to -76.8 ps on 855 endpoints (the worst ``u_axi_wr/beat_sent``),
11,871 hold buffers and hold +9.5 ps, short of its 15 ps margin. The stage
took 22:52. Global route repeated it too: no overflow, 23.92% usage,
1,485,375 um of wire, setup repair from -133.5 ps (4,898 endpoints) to
-47.0 ps on 372 (the W port's ``u_axi_wr/u_w/out_data[235]``) with 232
resizes, 15 buffers and 35 pin swaps. The stage took 38:31 (16:51 in
top-route-22).

Detailed routing
----------------

Fourteen threads, started at the global route's end and stopped in its
fourth iteration after 3:13, when the trials below had changed the flow's
tree. The violations after each iteration repeated top-route-22's::

   top-route-24  69071  16928  13142
   top-route-22  69071  16928  13142   985  190  102   28

The first three iterations took 53:04, 1:04:45 and 44:25, against 1:20:56
for all six in top-route-22 on its machine.

Read on the global route
------------------------

Scratch sessions on the global-routed database (``5_1_grt.odb``), the
flow's constraints read again and the global route's parasitics
(``estimate_parasitics -global_routing``), one thread:

- Hold at FF: 13 endpoints under 0 ps (worst -2.3 ps), 127 under 5 ps, 323
  under 10 ps, 488 under 12 ps and 1,321 under 15 ps. The tree's repair
  left endpoints at its own 15 ps margin. These counts set the ECO's hold
  margin at 10 ps (commit dcf91ea): at 15 ps the ECO would have buffered
  every endpoint that the tree's repair left at its margin.
- Setup at SS, worst -92.0 ps. 386 of the 3,000 worst endpoints miss, and
  333 of the misses are the AXI ports' ready inputs into their output
  registers: ``axiw_wready`` into the W port (``u_axi_wr/u_w``, 291
  endpoints, -87.1 ps) and ``axir_arready`` into the AR port
  (``u_axi_rd/u_ar``, 42 endpoints, -92.0 ps). Between registers the worst
  are the line arbiter (-33.9 ps on ``west_beat``) and the dispatcher
  (-32.5 ps on ``cand_clen``); the R queue's worst entry reads -0.6 ps.
- On both ready paths the input's budget counts from the reference
  register's late clock (817.0 ps), while the capturing register's early
  clock is 700.7 ps (AR) or 702.0 ps (W): 115 ps of the period go to the
  clock, 5% derate on either side of a tree 750 ps deep and no common-path
  credit between the reference and the capture.
- The AR path (``axir_arready`` to ``u_ar.out_data[47]``) runs through two
  hold buffers of the tree's repair, ``hold33843`` and ``hold36462`` (40.3
  and 42.4 ps at SS), ahead of the load gate ``_17591_`` (OR3x4). They
  serve the short branches into ``u_ar.skid_valid`` (hold +20.0 ps at FF
  with them) and ``ar_free``.
- The W path has no hold buffer: its hold from ``axiw_wready`` is at least
  +61.3 ps at FF, so the W port's registers could be clocked later without
  a hold repair on that input.

The clock tree (placement estimate, slow corner): the register tree's root
``clkbuf_regs_0_clk`` is reached at 351.0 ps, behind five of the 17 delay
buffers that the builder inserts to balance the lanes (``delaybuf_12`` to
``delaybuf_16``, 212.2 to 326.3 ps), and its seven or eight levels take
another 395 ps to the registers. The lanes' clock pins are reached at 500
to 538 ps through their clock gates, and the lane's view gives 200 to 214
ps behind the pin.

Trials after the tree
---------------------

Each on the placed top in scratch folders, the tree stage run again with
the flow's scripts and one change, two threads. Figures are the tree
stage's own (placement estimate); "scratch" figures are read in a fresh
session with the constraints read again, where the committed flow's tree
reads setup -116.0 ps and hold +9.8 ps.

Port registers on the committed flow's tree, as top-cts-23 read them: 791
port registers of clk, mean 746.7 / 422.1 ps (SS / FF), farthest 90.2 / 55.5
ps, 41 beyond 53.3 ps. All 41 are late: 36 in the west strip beside the
north row's lower half (x under 10 um, y 160 to 200 um) and 5 in the spine's
west end (``u_cmd/in_table[1]`` to ``[4]``, x 14 to 25 um). The W port's
registers lie -24.2 to +0.6 ps from the mean and the AR port's -33.1 to
+28.3 ps. The command inputs' hold was repaired by about a dozen hold
buffers in series (``cmd_data[24]`` into ``u_cmd/in_count[8]``, whose clock
is 111 ps behind the input's reference at FF).

Trials that change where the late registers are clocked, none taken:

- The north strip's tree also takes the west strip and the spine's west end
  above the spine's middle (x under 42 um): 6,144 registers on the strip's
  tree (5,500 before), tapped from ``delaynet_16_clk`` 13.1 ps from the main
  mean; then 83 port registers beyond 53.3 ps, the farthest
  ``u_axi_wr/beat_sent`` at 93.6 ps. The strip's own tree spreads once it
  reaches the west edge.
- A tree of their own for the port registers more than 30 ps late (88 in 9
  groups about (4.6, 127.6) um), its root fed from the far end of a long
  wire from a net of the main tree (placement estimate, on the committed
  tree): the best tap, ``clknet_1_0_1_clk_regs`` 157 um away, put them 13.2
  ps from the mean, but the wire's load on that net made
  ``u_axi_rd/desc_data[143]`` 145.0 ps late and hold -107.7 ps.
- The same with the root beside the tap's driver and a chain of buffers,
  one every 60 um, to a hub at the registers' middle: with the threshold at
  30 ps a lone north-strip register 31 ps late (``desc_data[143]``) joined
  them and was clocked 154.9 ps late; at 40 ps (87 registers in 8 groups),
  fed from ``delaynet_8_clk`` through 4 buffers, they lay 11.9 ps from the
  mean and no port register beyond 53.3 ps (farthest 40.8 / 34.2 ps). This
  is the committed tap.

Trials for the AXI ready inputs' paths (the tree stage run again, two
threads):

========================================  ===========================  ==========================  ====================
change after the tree                     setup after repair (flow's)  hold after repair (flow's)  AR path after repair
========================================  ===========================  ==========================  ====================
none (the committed flow's tree)          -76.8 ps, 855 endpoints      +9.5 ps, 11,871 buffers     not read
W port one BUFx4 later                    -55.1 ps, 256 endpoints      -62.0 ps, 11,261 buffers    -33.2 ps
W port later, handshake inputs held       -55.1 ps, 311 endpoints      -61.9 ps, 11,267 buffers    +29.5 ps
W port later, late port registers tapped  -54.9 ps, 255 endpoints      -41.4 ps, 11,441 buffers    -33.0 ps
========================================  ===========================  ==========================  ====================

The W port's 292 registers behind ``axiw_wready`` (44 leaf nets) moved the
port registers' mean from 746.7 to 759.5 ps at SS, about 35 ps later for
them; in a fresh session with the constraints read again, the W port's
worst path read -67.9 ps against -102.2 ps on the committed tree, and
``beat_sent`` -77.9 against -116.0. ``beat_sent`` stays the worst endpoint:
it lies in the west strip at (9, 259) um beside the register file that it
feeds, and its input from ``axiw_wready`` crosses the die (87.6 ps of
wire on its last net). In the first two trials hold repair stopped at the
command inputs (``u_cmd/in_count[8]``, -62.0 ps; RSZ-0064) after adding
six of the buffers that the committed tree's repair had given that path;
those registers are the late ones that the tap moves. With the inputs held,
the AR path lost its two hold buffers ahead of the load gate
(``hold33885``, ``hold36821``, 80.8 ps at SS) and went from -33.2 ps to
+29.5 ps.

The committed flow (commit 3b74540) takes all three: the tap, the W port's
later clock and the handshake inputs held.

The top again from its tree
---------------------------

At commit 596f933, by ``make build/flow/dcmp/final.stamp``. The tree and
the north strip's tap repeat the first tree's; then, ahead of the tree's
repair (the stage's log)::

   port clocks after the tree: 791 registers of clk, mean 746.7 / 422.1 ps, farthest 90.3 / 55.5 ps (late / early, u_cmd/in_table\[4\]$_DFF_P_), 41 beyond 53.3 ps
   port clocks: 87 port registers more than 40.0 ps after the mean, in 8 groups about (2.9, 125.8)
   port clocks: hub fed from delaynet_8_clk through 4 buffers, moved registers' mean 11.9 ps from the port registers' mean
   port clocks: 292 registers behind axiw_wready on 44 leaf nets, each behind a BUFx4_ASAP7_75t_L
   port clocks after their taps: 791 registers of clk, mean 749.8 / 423.2 ps, farthest 41.9 / 29.2 ps (late / early, u_axi_rd/desc_data\[55\]$_DFF_P_), 0 beyond 53.3 ps
   port clocks: nets held from repair: axir_arready, net53, axiw_wready, net320, axiw_awready, net317, axiw_bvalid, net319

Setup repair ended at -54.9 ps on 261 endpoints (the worst
``u_axi_wr/beat_sent``). Hold repair stopped after its passes at -41.4 ps
(``u_cmd/slot_id[4]`` at its scan input, 11,446 buffers, RSZ-0064); the
further hold repair of commit 596f933 found 388 endpoints under the margin
and ended at +14.3 ps with 338 more buffers. After both::

   port clocks after repair: 791 registers of clk, mean 749.8 / 423.3 ps, farthest 42.0 / 29.1 ps (late / early, u_axi_rd/desc_data\[55\]$_DFF_P_), 0 beyond 53.3 ps

Against the first tree: setup -54.9 ps on 261 endpoints (-76.8 ps on 855),
hold +14.3 ps with 11,784 buffers (+9.5 ps with 11,871), no port register
beyond 53.3 ps (41). The stage took 30:22.

Global route: no overflow on any layer, 23.95% usage, 1,487,390 um of
wire. Setup repair on the global route's estimate started from -105.7 ps
(1,701 endpoints, TNS -39.4 ns) and ended at -8.5 ps on 29 endpoints (TNS
-74.7 ps), the worst on the W port's ``u_axi_wr/u_w/out_data[121]``, after
234 resizes, 39 buffers, 10 buffers removed and 69 pin swaps (494 s).
Against the first pass (top-route-22's figures): from -133.5 ps on 4,898
endpoints to -47.0 ps on 372 (TNS -8,571 ps).

Detailed routing on the present tree
------------------------------------

In a later session on the same machine, by ``make
build/flow/dcmp/final.stamp`` at commit 71d5064, from the global route's
database (the stamps of the tree and the global route held). Fourteen
threads, 13,119 s (3:38:39), peak 26.3 GB. Violations after each
iteration, against top-route-22::

   top-route-24  69045  17458  13625   782  140   77   37
   top-route-22  69071  16928  13142   985  190  102   28

With 77 left after the sixth iteration, the seventh was a guides-tiles
iteration; it peaked at 25 GB and took 6 minutes (top-route-12 and
top-route-13 went past 48 GB in theirs). The lane's sign-off ran beside
the router for part of the time, so the time is not the router's alone.

Of the 37, 22 lie in the spine at x 302 to 305 um, y 135 to 142 um, among
the retire window's nets (``u_window``) and ``done_status[3]``, the spot
of top-route-22's 22; 8 at lane 0's east edge at (147.2, 159.3) um, where
the descriptor queue's nets (``u_desc``) meet the lane's obstruction from
M3 to M7; 6 in the dispatcher at (165, 131) um on M2 and M4; and 1 at
lane 1's edge. By type: 14 metal spacing, 12 end-of-line keep-out, 5
end-of-line spacing, 5 shorts, 1 cut spacing.

ECO
---

On the ECO's extraction of the routed wires, before any change (the flow's
constraints, both corners), against top-route-22's::

   top-route-24  setup WNS -31.2 ps, TNS -5823.5 ps, hold WNS -21.0 ps, slew violations 74, capacitance violations 0
   top-route-22  setup WNS -101.3 ps, TNS -28976.6 ps, hold WNS -16.3 ps, slew violations 38, capacitance violations 0

The slew round inserted 42 buffers in 70 nets and resized 10 cells (74
slew violations to 4 on the old wires); its hold repair, at the 10 ps
margin, found 136 endpoints under it (the worst -21.0 ps at
``u_axi_rd/src_data[43]``) and inserted 221 buffers, hold +10.1 ps. The
273 changed cells were legalised (largest move 63.1 um). The route passes,
each with every other net held::

   ECO route pass 1: 1,583 nets routed, 112,403 held, 2,719 s: 33 violations left, 49 signal nets in them
   ECO route pass 2:    49 nets routed, 113,937 held, 1,681 s:  6 violations left, 12 signal nets in them
   ECO route pass 3:    12 nets routed, 113,974 held,   558 s:  4 violations left,  6 signal nets in them

The 4 left are shorts: 3 at (157.2, 148.8) um on M3 to M5, where an R
queue net (``u_axi_rd``) meets two others of the R queue and the line
arbiter, and 1 at (400.4, 139.7) um on M3 between two line arbiter nets.

On the second extraction, after the routing, and after the swap round::

   routed  setup WNS -67.8 ps, TNS -7116.9 ps, hold WNS 7.0 ps, slew violations 21, capacitance violations 0
   swapped setup WNS -32.9 ps, TNS -4198.1 ps, hold WNS 7.0 ps, slew violations 21, capacitance violations 0, 158 cells swapped

The routing of the touched nets cost 36.6 ps of setup on the worst path,
and the swap round won it back; hold stayed at +7.0 ps, and no endpoint was
under the hold swaps' 5 ps margin. The stage took 1:47.

Sign-off
--------

Both levels were signed off, the lane at commit 71d5064 while the top was
routed and the top after its final stages at commit 03562f7 (records only
since 71d5064) (``signoff run
signoff/dcmp_lane.toml -j 4`` and ``signoff run signoff/dcmp.toml -j 12
--record``), with the project's netlist checks beside the top's run and
flat timing beside its layout checks.

The lane (lane-route-10's lane, rebuilt in top-cts-23): SIGNOFF OPEN, 28
passed, open gatesim (the workload run from seed 2, 999 against 1000, as
in lane-route-10); setup +15.0 ps and hold +11.7 ps, the figures of
runs/signoff.csv. A first run at ``-j 1``, beside the top's detailed
routing, failed its rtl check, 7,968 s into the run (655 of 3,376
registers' next states and 89 of 617 macro inputs not matched to the
RTL); the run at ``-j 4``, on the same netlist, passed it (7 of 7 items,
61 of 11,208 compare points on random cycles, as before).

The top: SIGNOFF FAIL, 21 passed; failed drc, slack, clocks and record,
open gatesim, routing, lvs, electrical and levels. The failed checks
failed on pending rows with nothing left under them (setup at TT, the
port-register skew, the two record rows) and on 4 DRC markers of M4.S.1,
a rule no row listed. The run took 6,179 s at ``-j 12``, most of it in
drc (354 of 1,770 windows) and routing. Its figures, every mode alike
unless named:

- slack: setup -14.2 ps at SS in func and lanes_off (139 endpoints,
  0.69 ns in all), all five worst ``axiw_wready`` into the W port's output
  registers (``u_axi_wr/u_w/out_data[96]`` first); +67.5 ps at TT,
  +108.4 ps at FF; shift +3,277.2 ps at SS. Hold met: +17.5 ps SS,
  +11.0 ps TT, +1.8 ps FF (``cpl_ready`` into ``u_cpl.cpl_data[45]``).
- clocks: port-register skew 45.7 ps at SS (``u_axi_rd/desc_data[32]``,
  early), 31.7 ps TT, 33.9 ps FF, 0 of 790 over 53.3 ps; clock slew
  43.7 ps at TT.
- electrical: 21 pins over the slew limit at SS, 13 at TT and FF, worst
  1.104 ns at ``wire33022/A``, behind the ECO slew round's BUFx2 buffers.
- routing: 42 violations (9 shorts), 37 of them detailed routing's, which
  the ECO's route passes did not reach; lvs 7 shorts at them; drc 4
  markers (M4.S.1) at them.
- ir: VDD 1.496%, VDDL 1.164%, VSS 1.043%; record: cell area 16,107 um2,
  power 260.6 mW, written to runs/signoff.csv by ``--record``.

Beside it, the project's checks: power-off 163 of 163, reset 38 of 38,
scan 20 chains, check-targets 0 failed (IR at 1.25 times with the lane's
drop: VDD 1.870%, VDDL 1.806%, VSS 1.496%). Flat timing fails on 4
problems: setup -19.8 ps at SS in func (191 endpoints) and -14.2 ps in
lanes_off (139), on the same input, and hold -3.7 ps at FF in func and
shift on 2 input endpoints (``cpl_ready`` into ``u_cpl.cpl_data[45]``,
``axir_rdata[165]``), where the flat netlist's input budget starts 5.6 ps
earlier (389.2 ps at FF against sign-off's 394.8 ps).
