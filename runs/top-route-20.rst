top-route-20
============

The top with the design repairs, rebuilt on a new machine from an empty
build folder on lane-route-10's views, by ``make -j2 signoff
SIGNOFF_ARGS=--record`` in a checkout at commit fb7e280 (the top's part of
the run). Against top-route-18 the top routes and runs its ECO at fourteen
threads in place of ten, the ECO runs its slew round ahead of the swap
round (commit 6048bdf), and the clock tree scripts hold the shared procs
(fb7e280). The run stopped in the ECO's second route pass on an error of
the ECO script; it has no final database, sign-off, own checks or hand-off.

Through global route
--------------------

Synthesis, placement, the clock tree and global route repeat top-route-18
figure for figure: the north strip's tree tapped from ``delaynet_11_clk``
(mean 12.7 ps from the main mean), the same two far registers moved to a
nearer leaf, 9,745 hold buffers, and a global route with no overflow at
23.13% usage whose repair ends at +0.1 ps (flow's estimate)::

   Total          9217968       2132215           23.13%             0 /  0 /  0
   final |  3 | 151 | 105 | 4 | 38 | +0.0% | 0.099 | -135835.6 | 0.0 | 0 | u_window/dst\[65\]$_DFF_P_/D

Stage times: synthesis 2:46, placement about 12 minutes, clock tree 10:46,
global route with its repair 35:27.

Detailed routing
----------------

Detailed routing took 1:40:45 at fourteen threads, peak 27.1 GB, and ended
after its 6th iteration with 564 violations (127 in top-route-15). Its first
iteration left 78,468, the same count as top-route-19 at ten threads::

   top-route-20  78468  22997  18956  3369  1387  867  564
   top-route-15  61614  15596  12177  1330   247  154  127

Of the 564, 540 lie in the spine west of its centre, x 160 to 260 um and
y 120 to 160 um, in two clusters (``runs/dcmp_route_markers.png``): 258
end-of-line keep-out, 145 shorts, 73 metal spacing, 64 end-of-line spacing,
16 cut spacing, 5 cut shorts and 3 rechecks; 293 on M2, 137 on M3, 100 on
M4. Their nets are the dispatcher's (``u_dispatch``, named 560 times in the
report), the read master's (``u_axi_rd``, 230) and the line arbiter's
(``u_line_arb``, 180). The cells there fill 35% to 60% of each 10 um square
of the placed spine, no more than elsewhere in it (up to 66%), so the
crowding is in the wiring that meets there, not in cell area. In
top-route-15 the same place held 25 violations (66 in the probe
top-route-16).

ECO
---

On the extracted wires before the ECO (flow's constraints, slow and fast
corners)::

   before  setup WNS -114.6 ps, TNS -78167.3 ps, hold WNS -26.9 ps, slew violations 349, capacitance violations 0

The worst path runs inside the R queue, from
``u_axi_rd/g_entry[4].next[256]`` to ``u_axi_rd/g_entry[0].next[247]``
(-114.6 ps at SS on OpenRCX parasitics, read in a scratch session). The
launching register hangs on the main register tree (leaf
``clkbuf_leaf_212_clk_regs``, clock at 676.9 ps) and the capturing one on
the north strip's tree (``clkbuf_leaf_196_clknet_north``, 526.6 ps), so
the clock arrives 150.3 ps later at the start than at the end, less 24.7 ps
of reconvergence pessimism; the entry's select then fans out to 44 loads
through a BUFx2 (162.2 ps) and a BUFx5 (124.7 ps) in the crowded spine.
The other worst endpoints are R queue entries as well.

The slew round found 284 nets over the slew limit with its 10% margin,
inserted 136 buffers in 261 nets and resized 64 cells (69 pins left over
on the old wires), legalised 200 changed cells, and routed 1,238 nets with
108,503 held in 1,941 s; 584 violations were left. The second pass stopped
at once::

   top ECO: net src_valid[3] of .../5_eco_drc_1.rpt not found

The report names the port's net ``src_valid\[3\]``, and the script read the
line as a Tcl list, which drops the backslashes; commit 9f6bf31 splits the
line on white space.

Second pass, by hand
--------------------

The second pass was then run outside ``make`` on the first pass's
database, with the fixed script's net list (370 nets, ``src_valid\[3\]``
among them) and the ECO's route script at fourteen threads, every other net
held::

   ECO route: 370 nets routed, 109371 held
   violations after each iteration: 7258  3907  3623  2735  2443  2307

The six iterations took about 30 minutes; the pass left 2,307 violations
against the 584 it started from, and was stopped in its post-processing,
before its wires were written.

Ripping up the nets of the crowded spot and routing them among held wires
does not clear it, so more route passes are not the mend. The next run has
to give the spine's west part more room for its wires at placement, and to
keep the R queue's registers on one clock tree or balance the two trees
there; both change the top from placement on.

=========================  ================  ================
figure                     top-route-15      top-route-20
=========================  ================  ================
violations, iteration 0    61,614            78,468
violations, last           127               564
detailed routing           1:47:17 (10 thr)  1:40:45 (14 thr)
setup before the ECO       -103.7 ps         -114.6 ps
slew pins before the ECO   330               349
=========================  ================  ================
